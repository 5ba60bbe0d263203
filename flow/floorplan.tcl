# ------------------------------------------------------------------------------
# floorplan.tcl   Outline, macro rows, pins and placement blockages
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set grid   [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core comes from the placed area at RTL freeze, cells with scan and
# macros at 46% utilization and 1.6:1. Sites and rows are rounded up.
# Rows start at whole row heights from the die's corner, so the margins are
# whole sites and rows, and the tracks below stay in step with the cells.
set site_width   0.48
set row_height   3.78
set margin_x     [expr {20 * $site_width}]
set margin_y     [expr {3 * $row_height}]
set sites        [expr {int(ceil($::env(CORE_WIDTH) / $site_width - 1e-6))}]
set rows         [expr {int(ceil($::env(CORE_HEIGHT) / $row_height - 1e-6))}]
set core_width   [expr {$sites * $site_width}]
set core_height  [expr {$rows * $row_height}]
set core_llx     $margin_x
set core_lly     $margin_y
set core_urx     [expr {$core_llx + $core_width}]
set core_ury     [expr {$core_lly + $core_height}]
set die_urx      [expr {$core_urx + $margin_x}]
set die_ury      [expr {$core_ury + $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# The cells' pins sit on a 0.48 um grid across the rows and on 0.42 um along
# them, which the kit's own layer pitches miss on Metal1 to Metal5. TopMetal1
# keeps its own pitch, and TopMetal2 gets no tracks, so nothing is routed on it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Two rows along the north and south edges. The macros' pins are on one long
# edge, so the north row stays R0 and the south row is mirrored (MX), and both
# face the centre band. Planned x positions are for a 1,945 um core and scale
# with its width. MACRO_PLAN may name a plan of the same columns whose x
# positions are exact.
set macro_plan {
    u_dec0  RM_IHPSG13_1P_256x32_c2_bm_bist  north     0.0  R0
    u_err0  RM_IHPSG13_2P_512x32_c2_bm_bist  north   457.0  R0
    u_smp0  RM_IHPSG13_1P_512x32_c2_bm_bist  north  1183.0  R0
    u_dec1  RM_IHPSG13_1P_256x32_c2_bm_bist  south     0.0  MX
    u_err1  RM_IHPSG13_2P_512x32_c2_bm_bist  south   457.0  MX
    u_smp1  RM_IHPSG13_1P_512x32_c2_bm_bist  south  1183.0  MX
    u_tap   RM_IHPSG13_1P_256x16_c2_bm_bist  south  1640.0  MX
}
set scale  [expr {$core_width / 1945.0}]

if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} {
    set file [open $::env(MACRO_PLAN)]
    set macro_plan {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 5 || ![string is double [lindex $line 2]]} {
            error "floorplan: $::env(MACRO_PLAN): unreadable line '$line'"
        }
        lassign $line wrapper master x row orient
        lappend macro_plan $wrapper $master $row $x $orient
    }
    close $file
    set scale 1.0
}

set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
if {[llength $blocks] != [llength $macro_plan] / 5} {
    error "floorplan: [llength $blocks] macros in the netlist, [expr {[llength $macro_plan] / 5}] planned"
}

foreach {wrapper master row x_plan orient} $macro_plan {
    set found {}
    foreach inst $blocks {
        if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne $master} {
        error "floorplan: no single $master found as $wrapper/u_macro"
    }
    set inst    [lindex $found 0]
    $inst setOrient $orient
    set height  [expr {[[$inst getBBox] dy] / double($dbu)}]
    set x       [expr {ceil(($core_llx + $x_plan * $scale) / $grid - 1e-6) * $grid}]
    if {$row eq "north"} {
        set y       [expr {floor(($core_ury - $height) / $grid + 1e-6) * $grid}]
    } elseif {$row eq "south"} {
        set y       $core_lly
    } else {
        set y       [expr {ceil(($core_lly + $row) / $grid - 1e-6) * $grid}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set placed($wrapper) $inst
}

# Keep-out around each macro, wider at the pin edge for the pin escapes.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The halo is narrower at the sides, so a turned macro whose pins face east or
# west gets the pin edge's keep-out as a hard blockage, which reaches as far
# past its corners as the side halo does. The pin edge is the one that the
# signal pins lie along.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x1 [$box xMax]; set y1 [$box yMax]; set x2 [$box xMin]; set y2 [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x1 [expr {min($x1, [$pin xMin])}]; set x2 [expr {max($x2, [$pin xMax])}]
        set y1 [expr {min($y1, [$pin yMin])}]; set y2 [expr {max($y2, [$pin yMax])}]
    }
    set depth [dict create \
        west  [expr {$x1 == [$box xMin] ? $x2 - $x1 : 1e18}] \
        east  [expr {$x2 == [$box xMax] ? $x2 - $x1 : 1e18}] \
        south [expr {$y1 == [$box yMin] ? $y2 - $y1 : 1e18}] \
        north [expr {$y2 == [$box yMax] ? $y2 - $y1 : 1e18}]]
    return [lindex [lsort -stride 2 -index 1 -real $depth] 0]
}

foreach wrapper [lsort [array names placed]] {
    set inst $placed($wrapper)
    set edge [pin_edge $inst]
    set box  [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
        x1 y1 x2 y2
    set y1 [expr {max($y1 - $halo_x, $core_lly)}]
    set y2 [expr {min($y2 + $halo_x, $core_ury)}]
    if {$edge eq "west"} {
        create_blockage -region [list [expr {$x1 - $halo_y}] $y1 $x1 $y2]
    } elseif {$edge eq "east"} {
        create_blockage -region [list $x2 $y1 [expr {$x2 + $halo_y}] $y2]
    }
    if {$edge in {west east}} {
        puts "floorplan: $wrapper has its pins on the $edge edge, kept clear for $halo_y um"
    }
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# Soft blockages keep global placement out of the channels between macros of
# one row, so that their mouths stay free for the wires to the pins.
foreach {west east} {u_dec0 u_err0  u_err0 u_smp0  u_dec1 u_err1  u_err1 u_smp1  u_smp1 u_tap} {
    set left   [$placed($west) getBBox]
    set right  [$placed($east) getBBox]
    set y1     [expr {min([$left yMin], [$right yMin])}]
    set y2     [expr {max([$left yMax], [$right yMax])}]
    create_blockage -soft -region [list \
        [expr {[$left xMax] / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {[$right xMin] / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Pass-through corridor
# ------------------------------------------------------------------------------

# The 72-bit bus crosses from west to east at mid-height in a corridor of one
# 0.42 um track per bit, about 30 um. The stage next to each edge is held
# within reach of its pins, so the long hop between them takes the full cycle,
# and the corridor between the stages is kept at low density for the wires.
set middle          [expr {($core_lly + $core_ury) / 2.0}]
set pitch           0.42
set first           [expr {round(($middle - 35.5 * $pitch) / $pitch) * $pitch}]
set corridor_low    [expr {$first - $pitch / 2}]
set corridor_high   [expr {$corridor_low + $::env(PASS_CORRIDOR)}]
set stage_reach     $::env(PASS_STAGE_REACH)
set stage_height    90.0

create_blockage -max_density 25 -region [list \
    [expr {$core_llx + $stage_reach}] $corridor_low \
    [expr {$core_urx - $stage_reach}] $corridor_high]

proc buffered_ends {net side} {
    set ends {}
    foreach iterm [$net getITerms] {
        set inst    [$iterm getInst]
        set master  [[$inst getMaster] getName]
        if {$side eq "load" && [$iterm isInputSignal] || $side eq "driver" && [$iterm isOutputSignal]} {
            if {[regexp {^sg13g2_buf_} $master]} {
                set pin   [expr {$side eq "load" ? "X" : "A"}]
                lappend ends {*}[buffered_ends [[$inst findITerm $pin] getNet] $side]
            } else {
                lappend ends $inst
            }
        }
    }
    return $ends
}

set stage_box(west)  [list $core_llx [expr {$middle - $stage_height / 2}] \
                           [expr {$core_llx + $stage_reach}] [expr {$middle + $stage_height / 2}]]
set stage_box(east)  [list [expr {$core_urx - $stage_reach}] [expr {$middle - $stage_height / 2}] \
                           $core_urx [expr {$middle + $stage_height / 2}]]
foreach {side port direction} {west pt_in load  east pt_out driver} {
    set region [odb::dbRegion_create $block pass_$side]
    $region setRegionType INCLUSIVE
    lassign $stage_box($side) x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                              [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set count 0
    for {set bit 0} {$bit < 72} {incr bit} {
        set ends [buffered_ends [[$block findBTerm "$port\[$bit\]"] getNet] $direction]
        if {[llength $ends] != 1} {
            error "floorplan: $port\[$bit\] reaches [llength $ends] cells, not one register"
        }
        $region addInst [lindex $ends 0]
        incr count
    }
    puts "floorplan: $count pass-through registers held at the $side edge"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# copy_pins LEF gives each signal port the pin shape and layer that it has in
# LEF, a released block's view, and fails unless the view holds one rectangle
# for every signal port of the block and names no other.
proc copy_pins {lef} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set dbu    [$block getDbUnitsPerMicron]
    set file   [open $lef]
    set text   [read $file]
    close $file
    set copied 0
    foreach {-> name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
        if {[regexp {USE (POWER|GROUND) ;} $body]} {
            continue
        }
        if {[regexp -all {PORT} $body] != 1 || [regexp -all {RECT } $body] != 1
            || ![regexp {PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s+END} $body -> layer x1 y1 x2 y2]} {
            error "floorplan: the pin of $name in $lef is not one rectangle"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]]} {
            error "floorplan: $lef has a pin $name, which is no port here or has a pin already"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        $bpin setPlacementStatus FIRM
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "floorplan: $lef has no pin for port [$bterm getName]"
        }
    }
    puts "floorplan: $copied pins copied from $lef"
}

# order_pins LEF places the pins of a released view along the same edges in
# the same order. West and east pins keep their offsets from the pass-through
# corridor. North pins stand two Metal2 tracks apart in the middle of the pin
# gap, between setbacks of the channel width from S0 and from the east core
# edge.
proc order_pins {lef first gap_west gap_east} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set file   [open $lef]
    set text   [read $file]
    close $file
    regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> old_width old_height
    set pins {}
    foreach {-> name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
        if {[regexp {USE (POWER|GROUND) ;} $body]} {
            continue
        }
        if {![regexp {PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s+END} $body -> layer x1 y1 x2 y2]} {
            error "floorplan: the pin of $name in $lef is not one rectangle"
        }
        set edge [expr {$x1 <= 0 ? "west" : $x2 >= $old_width ? "east" : $y2 >= $old_height ? "north" : "south"}]
        lappend pins [list $name $edge $layer $x1 $y1 $x2 $y2]
        if {$name eq "pt_in\[0\]"} {
            set old_first [expr {($y1 + $y2) / 2}]
        }
    }
    set shift   [expr {$first - $old_first}]
    set north   [lsort -real -index 3 [lsearch -all -inline -exact -index 1 $pins north]]
    set pitch   0.96
    set span    [expr {([llength $north] - 1) * $pitch}]
    set start   [expr {ceil(($gap_west + ($gap_east - $gap_west - $span) / 2) / 0.48) * 0.48}]
    set index   0
    set placed  0
    foreach pin $pins {
        lassign $pin name edge layer x1 y1 x2 y2
        set width   [expr {$x2 - $x1}]
        set height  [expr {$y2 - $y1}]
        switch $edge {
            west  { set y1 [expr {$y1 + $shift}] }
            east  { set y1 [expr {$y1 + $shift}]; set x1 [expr {[$die xMax] / double($dbu) - $width}] }
            north {
                set centre [expr {$start + [lsearch -exact -index 0 $north $name] * $pitch}]
                set x1 [expr {$centre - $width / 2}]
                set y1 [expr {[$die yMax] / double($dbu) - $height}]
                if {$x1 < $gap_west || $x1 + $width > $gap_east} {
                    error "floorplan: the north pins do not fit between $gap_west and $gap_east um"
                }
            }
            default { error "floorplan: $lef has pin $name on the $edge edge" }
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]]} {
            error "floorplan: $lef has a pin $name, which is no port here or has a pin already"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round(($x1 + $width) * $dbu)}] [expr {round(($y1 + $height) * $dbu)}]
        $bpin setPlacementStatus FIRM
        incr placed
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "floorplan: $lef has no pin for port [$bterm getName]"
        }
    }
    puts "floorplan: $placed pins placed in the order of $lef, north pins from [format %.2f $start] um"
}

# PIN_LEF, where given, is the view of a released layout. A speed grade takes
# its pins shape for shape, so that either grade fits the same place in the
# chip. Without it the pins are placed here.
if {[info exists ::env(PIN_LEF)] && $::env(PIN_LEF) ne ""} {
    copy_pins $::env(PIN_LEF)
} elseif {[info exists ::env(PIN_ORDER_LEF)] && $::env(PIN_ORDER_LEF) ne ""} {
    set gap_west [expr {[[$placed(u_smp0) getBBox] xMax] / double($dbu) + $::env(MACRO_CHANNEL) / 2.0}]
    order_pins $::env(PIN_ORDER_LEF) $first $gap_west [expr {$core_urx - $::env(MACRO_CHANNEL) / 2.0}]
} else {
    # Pass-through bits run from south to north on both edges, one track apart and
    # alternating between Metal3 and Metal5, so that each layer keeps a free track
    # between two pins.
    for {set bit 0} {$bit < 72} {incr bit} {
        set y      [expr {$first + $bit * $pitch}]
        set layer  [expr {$bit % 2 ? "Metal5" : "Metal3"}]
        place_pin -pin_name "pt_in\[$bit\]"  -layer $layer -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name "pt_out\[$bit\]" -layer $layer -location [list $die_urx $y] -force_to_die_boundary
    }

    # Samples and decisions enter west of capture, the estimate leaves east of the
    # update unit, and the register file, clocks, resets and test ports use the
    # north pin gap east of S0.
    set gap_west  [expr {[[$placed(u_smp0) getBBox] xMax] / double($dbu) + 20}]
    set west   {}
    set east   {}
    set north  {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        switch -regexp -- $name {
            {^pt_(in|out)\[}                                        {}
            {^(smp|dec)_}                                           { lappend west $name }
            {^est_}                                                 { lappend east $name }
            {^(axi_|clk$|aclk$|rst_n$|aresetn$|scan_|test_mode$)}  { lappend north $name }
            default  { error "floorplan: port $name has no edge" }
        }
    }
    set_io_pin_constraint -pin_names $west \
        -region left:[expr {$corridor_high + 20}]-[expr {$corridor_high + 140}]
    set_io_pin_constraint -pin_names $east \
        -region right:[expr {$corridor_high + 20}]-[expr {$corridor_high + 240}]
    set_io_pin_constraint -pin_names $north \
        -region top:$gap_west-[expr {$core_urx - 20}]
    place_pins -hor_layers Metal3 -ver_layers Metal2
}

puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, $sites sites, $rows rows"

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
