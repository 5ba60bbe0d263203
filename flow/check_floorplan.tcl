# ------------------------------------------------------------------------------
# check_floorplan.tcl   Placed layout against the floorplan and scan targets
# ------------------------------------------------------------------------------

set failures 0

proc result {name passed detail {problems {}}} {
    if {[llength $problems]} {
        append detail " ([join [lrange $problems 0 3] {, }][expr {[llength $problems] > 4 ? ", ..." : ""}])"
    }
    puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Nets are followed through the buffers, delay cells and inverters that
# repairs add or rebuild. Each load comes with the inversions on its way.
proc repeater {inst} {
    if {![regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv)_} [[$inst getMaster] getName] -> kind]} {
        return ""
    }
    return [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
}

proc loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set output [repeater [$iterm getInst]]
            if {$output ne ""} {
                set step [expr {[[$output getMTerm] getName] eq "Y"}]
                lappend found {*}[loads [$output getNet] [expr {$inversions + $step}]]
            } else {
                lappend found [list $iterm $inversions]
            }
        }
    }
    return $found
}

proc ports {net} {
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        set output [repeater [$iterm getInst]]
        if {[$iterm isInputSignal] && $output ne ""} {
            lappend found {*}[ports [$output getNet]]
        }
    }
    return $found
}

# A clock or reset is traced back through repeaters and clock gates.
proc driver_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv|s?lgcp)_} $master]} {
            foreach input {A CLK} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    return [driver_port [$pin getNet]]
                }
            }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The released plan, or the plan file of MACRO_PLAN that the floorplan also
# reads, with its exact x positions. A number in place of the row is the
# macro's south edge above the core's.
set plan {
    u_dec0  RM_IHPSG13_1P_256x32_c2_bm_bist  north  R0
    u_err0  RM_IHPSG13_2P_512x32_c2_bm_bist  north  R0
    u_smp0  RM_IHPSG13_1P_512x32_c2_bm_bist  north  R0
    u_dec1  RM_IHPSG13_1P_256x32_c2_bm_bist  south  MX
    u_err1  RM_IHPSG13_2P_512x32_c2_bm_bist  south  MX
    u_smp1  RM_IHPSG13_1P_512x32_c2_bm_bist  south  MX
    u_tap   RM_IHPSG13_1P_256x16_c2_bm_bist  south  MX
}
set planned_x {}

# A missing or unreadable input ends the check with status 2.
set settings {
    CHECK_DEF TECH_LEF CELL_LEF SRAM_LEFS CELL_LIB_SLOW SRAM_LIBS_SLOW
    CORE_WIDTH CORE_HEIGHT UTILIZATION_PLAN UTILIZATION_SPAN MACRO_PLACE_HALO
    MACRO_CHANNEL PASS_CORRIDOR PASS_STAGE_REACH SCAN_CHAINS
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER
}
if {[catch {
    foreach name $settings {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    if {![file readable $::env(CHECK_DEF)]} {
        error "no layout $::env(CHECK_DEF)"
    }
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
        read_liberty $lib
    }
    read_def $::env(CHECK_DEF)
    if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} {
        set file [open $::env(MACRO_PLAN)]
        set lines [split [read $file] \n]
        close $file
        set plan {}
        foreach line $lines {
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
            if {[catch {lassign $line wrapper master x row orient}] || [llength $line] != 5 ||
                ![string is double -strict $x] || ($row ni {north south} && ![string is double -strict $row]) ||
                $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
                error "$::env(MACRO_PLAN): unreadable line '$line'"
            }
            lappend plan $wrapper $master $row $orient
            dict set planned_x $wrapper $x
        }
        if {![llength $plan]} {
            error "$::env(MACRO_PLAN): no macros"
        }
    }
} message]} {
    puts "ERROR inputs: $message"
    exit 2
}

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [expr {double([$block getDbUnitsPerMicron])}]
set grid    [$tech getManufacturingGrid]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set middle  [expr {([$core yMin] + [$core yMax]) / 2.0}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set width   [expr {[$core dx] / $dbu}]
set height  [expr {[$core dy] / $dbu}]
result outline [expr {
    $width  >= $::env(CORE_WIDTH)  && $width  < $::env(CORE_WIDTH)  + 0.48 &&
    $height >= $::env(CORE_HEIGHT) && $height < $::env(CORE_HEIGHT) + 3.78 &&
    abs($width / $height - 1.6) < 0.02
}] [format "core %.2f x %.2f um, %.3f:1, planned %s x %s" \
    $width $height [expr {$width / $height}] $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]

set macros  {}
set cells   {}
set area    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        continue
    } else {
        lappend cells $inst
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - $::env(UTILIZATION_PLAN)) <= $::env(UTILIZATION_SPAN)}] \
    [format "%.1f%% of the core in cells and macros, plan %s%% within %s" \
        $utilization $::env(UTILIZATION_PLAN) $::env(UTILIZATION_SPAN)]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The usual orientation of each row, and the macros that differ from it
set usual {}
foreach row {north south} {
    set counts {}
    foreach {wrapper master side orient} $plan {
        if {$side eq $row} {
            dict incr counts $orient
        }
    }
    if {[dict size $counts]} {
        dict set usual $row [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
}
set orientations [lmap {row orient} $usual { string cat "$row row " $orient }]
foreach {wrapper master row orient} $plan {
    if {![dict exists $usual $row] || $orient ne [dict get $usual $row]} {
        lappend orientations "$wrapper $orient"
    }
}

set missing  {}
set turned   {}
set astray   {}
foreach {wrapper master row orient} $plan {
    set found {}
    foreach inst $macros {
        if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        lappend missing $wrapper
        continue
    }
    set inst    [lindex $found 0]
    set box     [$inst getBBox]
    set macro($wrapper) $inst
    if {[$inst getOrient] ne $orient} {
        lappend turned "$wrapper [$inst getOrient]"
    }
    set flush [expr {
        $row eq "north" ? [$core yMax] - [$box yMax] :
        $row eq "south" ? [$box yMin] - [$core yMin] : abs([$box yMin] - [$core yMin] - $row * $dbu)
    }]
    set west  [expr {[dict exists $planned_x $wrapper] ?
                     [$box xMin] - [$core xMin] - [dict get $planned_x $wrapper] * $dbu : 0}]
    if {$flush < 0 || $flush >= $grid * 2 || abs($west) >= $grid * 2 ||
        [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box xMin] % $grid || [$box yMin] % $grid ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend astray $wrapper
    }
}
set expected [expr {[llength $plan] / 4}]
result macros [expr {![llength $missing] && [llength $macros] == $expected}] \
    "[llength $macros] macros, [expr {$expected - [llength $missing]}] of $expected by wrapper and master" $missing
result macro_orientation [expr {![llength $turned]}] [join $orientations {, }] $turned
set where "flush with the core edges"
if {[dict size $planned_x]} {
    set where "flush with the core edges at the planned x"
}
foreach {wrapper master row orient} $plan {
    if {$row ni {north south}} {
        set where "at the planned x and y, rows flush with the core edges"
    }
}
result macro_rows [expr {![llength $astray]}] "$where, fixed, on the manufacturing grid" $astray

# Channels between macros whose sides face each other.
set narrowest 1e9
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            set narrowest [expr {min($narrowest, max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]))}]
        }
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
            set narrowest [expr {min($narrowest, max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]))}]
        }
    }
}
result macro_channels [expr {$narrowest >= $::env(MACRO_CHANNEL) * $dbu}] \
    [format "narrowest %.2f um, at least %s" [expr {$narrowest / $dbu}] $::env(MACRO_CHANNEL)]

# The pin edge of a macro is the one that most of its signal pins touch.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set counts {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        foreach {edge touches} [list \
                west  [expr {[$pin xMin] == [$box xMin]}] east  [expr {[$pin xMax] == [$box xMax]}] \
                south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] {
            if {$touches} {
                dict incr counts $edge
            }
        }
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Cells keep the second halo value from a macro's pin edge and the first from
# its other sides.
lassign $::env(MACRO_PLACE_HALO) halo_side halo_pin
set intruders 0
set close     {}
set unclear   {}
set sideways  {}
foreach inst $macros {
    set wrapper [regsub {[./]u_macro$} [$inst getName] ""]
    set edge    [pin_edge $inst]
    if {$edge eq ""} {
        lappend unclear "$wrapper without a pin edge"
        continue
    }
    if {$edge in {west east}} {
        lappend sideways "$wrapper pins $edge"
    }
    set reach [dict create west $halo_side east $halo_side south $halo_side north $halo_side]
    dict set reach $edge $halo_pin
    set box  [$inst getBBox]
    set x1   [expr {[$box xMin] - [dict get $reach west]  * $dbu}]
    set x2   [expr {[$box xMax] + [dict get $reach east]  * $dbu}]
    set y1   [expr {[$box yMin] - [dict get $reach south] * $dbu}]
    set y2   [expr {[$box yMax] + [dict get $reach north] * $dbu}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
            incr intruders
            lappend close "[$cell getName] at $wrapper"
        }
    }
}
set detail "$intruders cells within $halo_side um (sides) and $halo_pin um (pin edge) of a macro"
result macro_keepout [expr {$intruders == 0 && ![llength $unclear]}] \
    [join [linsert $sideways 0 $detail] {, }] [concat $unclear $close]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set edges {
    west   {^(smp_|dec_|pt_in\[)}
    east   {^(est_|pt_out\[)}
    north  {^(axi_|clk$|aclk$|rst_n$|aresetn$|scan_|test_mode$)}
}
set gap       [expr {[info exists macro(u_smp0)] ? [[$macro(u_smp0) getBBox] xMax] : [$core xMax]}]
set wrong     {}
set supplies  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr supplies [[$box getTechLayer] getName]
            }
        }
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [expr {
        [$box xMin] <= [$die xMin] ? "west" :
        [$box xMax] >= [$die xMax] ? "east" :
        [$box yMax] >= [$die yMax] ? "north" :
        [$box yMin] <= [$die yMin] ? "south" : "inside"
    }]
    set expected none
    foreach {side pattern} $edges {
        if {[regexp $pattern $name]} {
            set expected $side
        }
    }
    if {$edge ne $expected} {
        lappend wrong "$name $edge"
    } elseif {$edge eq "north" && [$box xMin] < $gap} {
        lappend wrong "$name west of the pin gap"
    }
    if {[regexp {^pt_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
        set pass($direction,$bit) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
result pin_edges [expr {![llength $wrong]}] \
    "samples, decisions, pt_in west; estimate, pt_out east; others north of the pin gap" $wrong

# The pass-through pins stand one track apart in bit order, centred on the
# core's mid-height, and fill no more than the corridor.
set pitch    [expr {0.42 * $dbu}]
set ordered  1
foreach direction {in out} {
    for {set bit 0} {$bit < 72} {incr bit} {
        if {![info exists pass($direction,$bit)] ||
            $bit > 0 && abs($pass($direction,$bit) - $pass($direction,[expr {$bit - 1}]) - $pitch) > 1} {
            set ordered 0
        }
    }
    if {$ordered && (abs(($pass($direction,0) + $pass($direction,71)) / 2.0 - $middle) > $pitch ||
                     $pass($direction,71) - $pass($direction,0) + $pitch > $::env(PASS_CORRIDOR) * $dbu + 1)} {
        set ordered 0
    }
}
result pass_pins $ordered \
    "pt_in and pt_out, bit 0 south to bit 71 north, one track apart in the $::env(PASS_CORRIDOR) um corridor"

result supply_pins [expr {[dict keys $supplies] eq "TopMetal1"}] "supply pin shapes by layer: $supplies"

# Each pass-through stage stands near its own edge.
set far 0
set reach [expr {$::env(PASS_STAGE_REACH) * $dbu}]
for {set bit 0} {$bit < 72} {incr bit} {
    foreach load [loads [[$block findBTerm "pt_in\[$bit\]"] getNet]] {
        set iterm [lindex $load 0]
        if {[lindex [[$iterm getInst] getLocation] 0] - [$core xMin] > $reach} {
            incr far
        }
    }
    set net [[$block findBTerm "pt_out\[$bit\]"] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        while {[repeater $inst] ne ""} {
            foreach driver [[[$inst findITerm A] getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    set inst [$driver getInst]
                }
            }
        }
        if {[$core xMax] - [lindex [$inst getLocation] 0] - [[$inst getMaster] getWidth] > $reach} {
            incr far
        }
        break
    }
}
result pass_stages [expr {$far == 0}] \
    "$far pass-through registers beyond $::env(PASS_STAGE_REACH) um of their edge"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set bottom  [[$tech findLayer Metal1] getRoutingLevel]
set top     [[$tech findLayer TopMetal1] getRoutingLevel]
set levels  {}
foreach name [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] {
    set layer [$tech findLayer $name]
    lappend levels [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}
lassign $levels low high
set above {}
foreach grid_tracks [$block getTrackGrids] {
    if {[[$grid_tracks getTechLayer] getRoutingLevel] > $top} {
        lappend above "tracks on [[$grid_tracks getTechLayer] getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top} {
                lappend above "[$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getRoutingLevel] > $top} {
        lappend above "fill on [[$fill getTechLayer] getName]"
    }
}
result routing_layers [expr {$low >= $bottom && $high <= $top && $low <= $high && ![llength $above]}] \
    "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit Metal1 to TopMetal1" \
    [lsort -unique $above]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set memories [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]]
set registers {}
foreach register [get_cells -quiet [all_registers -edge_triggered -cells]] {
    if {[get_name [get_lib_cells -of_objects $register]] ni $memories} {
        lappend registers $register
    }
}
set plain {}
foreach register $registers {
    set cell [get_name [get_lib_cells -of_objects $register]]
    if {![regexp {^sg13g2_sdf} $cell]} {
        lappend plain "[get_full_name $register] $cell"
    }
}
result scan_registers [expr {[llength $registers] > 0 && ![llength $plain]}] \
    "[llength $registers] registers, [llength $plain] without scan" $plain

set visited  0
set broken   {}
set longest  0
set clocks   {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "$chain: no scan_in"
        continue
    }
    set net     [$bterm getNet]
    set length  0
    set roots   {}
    set last    ""
    while 1 {
        set next {}
        foreach load [loads $net] {
            lassign $load iterm inversions
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
                if {$inversions % 2} {
                    lappend broken "$chain: inverted into [[$iterm getInst] getName]"
                }
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set last [lindex $next 0]
        if {[info exists seen($last)]} {
            lappend broken "$chain: loops at [$last getName]"
            break
        }
        set seen($last) $chain
        incr length
        dict set roots [driver_port [[$last findITerm CLK] getNet]] 1
        set net [[$last findITerm Q] getNet]
    }
    incr visited $length
    set longest [expr {max($longest, $length)}]
    if {"scan_out\[$chain\]" ni [ports $net]} {
        lappend broken "$chain: ends at [expr {$last eq "" ? "scan_in" : [$last getName]}] after $length, not at scan_out"
    } elseif {[dict size $roots] != 1} {
        lappend broken "$chain: mixes clocks [dict keys $roots]"
    } elseif {[driver_port [[$last findITerm D] getNet]] in {rst_n aresetn}} {
        lappend broken "$chain: ends on a reset synchronizer"
    }
}
result scan_chains [expr {![llength $broken] && $visited == [llength $registers]}] \
    "$::env(SCAN_CHAINS) chains over $visited of [llength $registers] registers, longest $longest" $broken

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
