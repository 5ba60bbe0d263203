# ------------------------------------------------------------------------------
# eco_repair.tcl   Setup repair of the ECO's own cells after routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] eco_legalize.tcl]

set reports  $::env(REPORTS_DIR)
set block    [ord::get_db_block]
set bottom   $::env(MIN_ROUTING_LAYER)
set top      $::env(MAX_ROUTING_LAYER)
set margin   $::env(ECO_SETUP_MARGIN)
set scenes   {slow fast shift_slow shift_fast}

# Settings of the tool's own, such as the source of its wire estimates, come
# from the tool layer.
if {[info exists ::env(PNR_STAGE_SETUP)]} {
    eval $::env(PNR_STAGE_SETUP)
}

# Global routing settings of the released routing stage
set_routing_layers -signal $bottom-$top
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

proc timing_lines {label} {
    lmap scene $::scenes {
        format "%-8s %-10s setup %7.3f  hold %7.3f" $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]
    }
}

proc violations {file} {
    if {![file exists $file]} {
        error "eco_repair: the router wrote no report $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type:} $text]
    if {!$count && [string trim $text] ne ""} {
        error "eco_repair: $file holds no violation the stage can count"
    }
    return $count
}

# ------------------------------------------------------------------------------
# Cells of the ECO
# ------------------------------------------------------------------------------

# Every cell of the base's final layout is released, so the ECO's own are the
# logic cells that its DEF lacks.
set base {}
set channel [open $::env(ECO_BASE_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
    if {!$inside} {
        set inside [string match "COMPONENTS *" $line]
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {[regexp {^\s*- (\S+) } $line -> name]} {
        dict set base $name 1
    }
}
close $channel
if {![dict size $base]} {
    error "eco_repair: $::env(ECO_BASE_DEF) lists no components"
}

proc own_cell {inst} {
    expr {![dict exists $::base [$inst getName]]
          && [[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL}}
}

set own {}
foreach inst [$block getInsts] {
    if {[own_cell $inst]} {
        lappend own $inst
    }
}

# Worst setup slack at the outputs of the ECO's cells, in both modes
proc own_slack {} {
    set pins {}
    foreach inst $::own {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set slack 1e9
    foreach mode {func shift} {
        set_mode $mode
        foreach pin $pins {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
    }
    set_mode func
    return $slack
}

proc net_terms {net} {
    set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend terms {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    lsort $terms
}

# ------------------------------------------------------------------------------
# Timing of the routed ECO
# ------------------------------------------------------------------------------

# Parasitics of the routed layout at both corners, extracted in a session of
# their own as for the hand-off views, so that the layout is read unchanged.
# Each mode's scene of a corner takes that corner's file.
foreach scene $scenes {
    read_spef -corner $scene [expr {[string match *slow $scene] ? $::env(ECO_SPEF_SLOW) : $::env(ECO_SPEF_FAST)}]
}
set timing_before [timing_lines routed]
set slack_before  [own_slack]
puts [format "eco_repair: %d cells of the ECO, worst setup slack through them %.3f ns, margin %s ns" \
    [llength $own] $slack_before $margin]

set resized           {}
set added             {}
set touched           {}
set moved             {}
set slack_repaired    $slack_before
set router_violations 0
set round             0
set diodes            0
set fillers           0

if {$slack_before >= $margin} {
    puts "eco_repair: the ECO's paths meet the margin, so the layout stays as routed"
    write_db $::env(DB_OUT)
    write_def $::env(DEF_OUT)
    set timing_after {}
} else {

    # --------------------------------------------------------------------------
    # Repair
    # --------------------------------------------------------------------------

    set before [eco_snapshot]
    set terms_before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set terms_before [$net getName] [net_terms $net]
        }
    }

    # Only the ECO's cells, and the nets that they drive, may change. Every
    # other cell and net is dont_touch meanwhile, and the flags are restored
    # after the repair.
    set own_names {}
    foreach inst $own {
        dict set own_names [$inst getName] 1
    }
    set flags_insts {}
    foreach inst [$block getInsts] {
        dict set flags_insts [$inst getName] [$inst isDoNotTouch]
        $inst setDoNotTouch [expr {![dict exists $own_names [$inst getName]]}]
    }
    set flags_nets {}
    foreach net [$block getNets] {
        dict set flags_nets [$net getName] [$net isDoNotTouch]
        set free 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $own_names [[$iterm getInst] getName]]} {
                set free 1
            }
        }
        if {!$free && ![$net isSpecial]} {
            $net setDoNotTouch 1
        }
    }

    global_route -start_incremental

    # The released cells and the clock tree stay as they are, and no cell is
    # moved or copied.
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again -skip_last_gasp \
        -skip_gate_cloning

    # New cells and nets are named by kind, since the resizer's own names
    # follow those of the released repair buffers.
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        while {[$block findInst "eco_setup_$count"] ne "NULL"} {
            incr count
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $terms_before [$net getName]]} {
                $net rename "eco_setup_net_$count"
            }
        }
        $inst rename "eco_setup_$count"
        lappend added "eco_setup_$count"
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        $inst setDoNotTouch [expr {[dict exists $flags_insts $name] ? [dict get $flags_insts $name] : 0}]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        $net setDoNotTouch [expr {[dict exists $flags_nets $name] ? [dict get $flags_nets $name] : 0}]
    }
    puts "eco_repair: [llength $resized] cells resized, [llength $added] added"

    # The repair's own timing, with the extracted wires of the nets that it
    # left and estimates of those it changed
    set slack_repaired [own_slack]
    if {$slack_repaired < 0} {
        error [format "eco_repair: the ECO's paths still miss setup by %.3f ns after the repair" $slack_repaired]
    }

    # --------------------------------------------------------------------------
    # Legalization
    # --------------------------------------------------------------------------

    set released [dict remove $before {*}[dict keys $own_names]]
    eco_legalize $released
    global_connect

    set moved [eco_moved_cells $released]
    if {[llength $moved]} {
        error "eco_repair: [llength $moved] released cells moved or resized: [join [lrange $moved 0 9] {, }]"
    }

    # --------------------------------------------------------------------------
    # Routing
    # --------------------------------------------------------------------------

    # Nets whose pins changed, and those of every ECO cell that moved or was
    # resized, lose their wires. The repair has already taken the wires off
    # some nets that it changed and then changed back, and those are routed
    # again as well.
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $own_names $name] && [dict get $before $name] ne
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed_cells $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]
            || ([$net getWire] eq "NULL" && [llength [net_terms $net]] > 1)} {
            dict set touched $name 1
        }
    }
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "eco_repair: [dict size $touched] nets to route again"

    set placed [eco_snapshot]
    file delete -force $reports/drc.rpt
    detailed_route -output_drc $reports/drc.rpt \
        -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

    # Diodes are legalized around the locked cells, as in the routing stage.
    while {[set antennas [check_antennas -report_file $reports/antenna.rpt]] > 0} {
        if {[incr round] > 3} {
            error "eco_repair: $antennas antenna violations after three rounds of repair"
        }
        repair_antennas sg13g2_antennanp -diode_only
        eco_legalize $placed
        global_connect
        file delete -force $reports/drc.rpt
        detailed_route -output_drc $reports/drc.rpt \
            -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    }
    set router_violations [violations $reports/drc.rpt]
    if {$router_violations} {
        error "eco_repair: $router_violations violations left by the router"
    }
    foreach inst [$block getInsts] {
        if {![dict exists $placed [$inst getName]] && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        }
    }

    # Fill cells alone in the gaps, as the kit's decap cells break rule M1.b
    filler_placement -prefix ECO_REPAIR_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    foreach inst [$block getInsts] {
        if {[string match ECO_REPAIR_FILLER_* [$inst getName]]} {
            incr fillers
        }
    }
    set moved [eco_moved_cells $placed]
    if {[llength $moved]} {
        error "eco_repair: [llength $moved] placed cells moved or resized: [join [lrange $moved 0 9] {, }]"
    }

    # Extraction drops the router's patches, so the layout is written first.
    # The stages' own extraction then times the whole layout again.
    write_db $::env(DB_OUT)
    write_def $::env(DEF_OUT)

    set spef [file rootname $::env(DB_OUT)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set timing_after [timing_lines repaired]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set summary [open $reports/eco_repair_summary.txt w]
puts $summary [format "Setup margin of the ECO's paths (ns)  %7.3f" $margin]
puts $summary [format "Worst slack through the ECO, routed   %7.3f" $slack_before]
puts $summary [format "Worst slack through the ECO, repaired %7.3f" $slack_repaired]
puts $summary [format "ECO cells resized                     %5d" [llength $resized]]
puts $summary [format "Cells added                           %5d" [llength $added]]
puts $summary [format "Nets routed again                     %5d" [dict size $touched]]
puts $summary [format "Router violations                     %5d" $router_violations]
puts $summary [format "Antenna repair rounds                 %5d" $round]
puts $summary [format "Diodes added                          %5d" $diodes]
puts $summary [format "Fill cells added in the gaps          %5d" $fillers]
puts $summary [format "Placed cells moved or resized         %5d" [llength $moved]]
puts $summary "\nThe ECO's paths are timed with the hand-off extraction and, once repaired, with"
puts $summary "the repair's estimates of the nets that it changed. The repaired layout's lines"
puts $summary "below come from the stages' own extraction.\n"
puts $summary "Worst slack on extracted wires (ns)\n"
foreach line [concat $timing_before $timing_after] {
    puts $summary "  $line"
}
close $summary

set channel [open $reports/eco_repair_summary.txt]
foreach line [split [read -nonewline $channel] \n] {
    puts "eco_repair: $line"
}
close $channel
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -scenes $scenes > $reports/eco_repair_hold.rpt
