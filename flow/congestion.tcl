# ------------------------------------------------------------------------------
# congestion.tcl   Global routing congestion of a clock-tree layout
# ------------------------------------------------------------------------------

if {![file readable $::env(DB_IN)]} {
    error "congestion: no database $::env(DB_IN)"
}

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] congestion_figures.tcl]

set folder $::env(CONGESTION_DIR)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
file mkdir $folder

# Settings of the tool's own, such as the source of its wire estimates, come
# from the tool layer.
if {[info exists ::env(PNR_STAGE_SETUP)]} {
    eval $::env(PNR_STAGE_SETUP)
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The layers, their derating and the first global route's options are read
# from the route stage's script, so that the baseline is the route that stage
# starts from. Overflow is accepted here, where that stage would stop, so that
# it can be measured.
set bottom  $::env(MIN_ROUTING_LAYER)
set top     $::env(MAX_ROUTING_LAYER)
set reports $folder

set channel [open [file join [file dirname [info script]] route.tcl]]
set route_lines [split [read $channel] \n]
close $channel

set layer_settings {}
set route_command  {}
foreach line $route_lines {
    if {[regexp {^(set_routing_layers|set_global_routing_layer_adjustment) } $line]} {
        eval $line
        lappend layer_settings $line
    } elseif {[regexp {^global_route } $line] && $route_command eq ""} {
        set route_command [subst -nocommands $line]
    }
}
if {[llength [lsearch -all -regexp $layer_settings {^set_routing_layers }]] != 1
        || [llength [lsearch -all -regexp $layer_settings {^set_global_routing_layer_adjustment }]] == 0
        || $route_command eq ""} {
    error "congestion: the route stage's layers, derating or global route not found in route.tcl"
}

file delete -force $folder/congestion.rpt
tee -file $folder/global_route.log [concat $route_command -allow_congestion -verbose]

# Routing layers from the bottom to the top one
set low    [[$tech findLayer $bottom] getRoutingLevel]
set high   [[$tech findLayer $top] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low
            && [$layer getRoutingLevel] <= $high} {
        lappend layers [$layer getName]
    }
}

set channel [open $folder/global_route.log]
set figures [congestion_figures [read $channel] $layers]
close $channel

# The router writes its congestion report only where overflow is left.
set overflow [dict get $figures layer Total overflow]
if {$overflow > 0 && ![file exists $folder/congestion.rpt]} {
    error "congestion: $overflow overflow but no congestion report"
}
set congestion_report [expr {[file exists $folder/congestion.rpt] ? "$folder/congestion.rpt" : "none, no overflow"}]

# ------------------------------------------------------------------------------
# Timing on the global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set slacks {}
foreach scene {slow fast shift_slow shift_fast} {
    set setup [sta::worst_slack -max -scene $scene]
    set hold  [sta::worst_slack -min -scene $scene]
    foreach value [list $setup $hold] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "congestion: no worst slack in scene $scene"
        }
    }
    lappend slacks [list $scene $setup $hold]
    puts [format "congestion: %-10s setup %7.3f  hold %7.3f" $scene $setup $hold]
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 > $folder/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 \
    -scenes {slow fast shift_slow shift_fast} > $folder/hold.rpt

write_def $folder/$::env(TOP).def
write_guides $folder/$::env(TOP).guide

# ------------------------------------------------------------------------------
# Gcell figures
# ------------------------------------------------------------------------------

set grid    [$block getGCellGrid]
set edges_x [$grid getGridX]
set edges_y [$grid getGridY]
set columns [llength $edges_x]
set rows    [llength $edges_y]
set step_x  [expr {[lindex $edges_x 1] - [lindex $edges_x 0]}]
set step_y  [expr {[lindex $edges_y 1] - [lindex $edges_y 0]}]
if {[lindex $edges_x 0] != 0 || [lindex $edges_y 0] != 0
        || [lindex $edges_x end] != ($columns - 1) * $step_x || [lindex $edges_y end] != ($rows - 1) * $step_y} {
    error "congestion: the gcell grid is not uniform from the origin"
}
lappend edges_x [[$block getDieArea] xMax]
lappend edges_y [[$block getDieArea] yMax]

foreach name $layers {
    set layer [$tech findLayer $name]
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set capacity($name,$x,$y) [expr {int([$grid getCapacity $layer $x $y])}]
            set usage($name,$x,$y)    [expr {int([$grid getUsage $layer $x $y])}]
        }
    }
}

# The router's gcell usage counts the tracks lost to blockages and derating
# as used. A second route with every net left out leaves that share alone.
# The map and the hot spots take it off usage and capacity alike, so that they
# show the nets' own demand against the tracks left to them.
tee -quiet -file $folder/blocked.log [list global_route -skip_large_fanout_nets 0 -allow_congestion -verbose \
    -congestion_iterations 1 -congestion_report_file $folder/blocked.rpt]
file delete -force $folder/blocked.rpt
set channel [open $folder/blocked.log]
set blocked_text [read $channel]
close $channel
if {![regexp {Routed nets:\s+0\s} $blocked_text]} {
    error "congestion: the route without nets routed some"
}
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {
    error "congestion: the route without nets has another gcell grid"
}

for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
        set demand($x,$y)    0
        set available($x,$y) 0
    }
}
set channel [open $folder/gcells.txt w]
puts $channel "# layer column row capacity usage blocked (tracks)"
foreach name $layers {
    set layer [$tech findLayer $name]
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            if {$capacity($name,$x,$y) == 0} {
                continue
            }
            set blocked [expr {int([$grid getUsage $layer $x $y])}]
            puts $channel "$name $x $y $capacity($name,$x,$y) $usage($name,$x,$y) $blocked"
            set demand($x,$y)    [expr {$demand($x,$y) + max(0, $usage($name,$x,$y) - $blocked)}]
            set available($x,$y) [expr {$available($x,$y) + max(0, $capacity($name,$x,$y) - $blocked)}]
        }
    }
}
close $channel

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# Synthesis keeps the unit's name on registers and clock gates alone. Every
# other cell takes the unit of the nearest register or gate that it feeds,
# clock nets aside, and cells that feed none, such as the clock trees'
# buffers, count as other.
set owner [dict create]
set wave  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} {
        dict set owner [$inst getName] $unit
        lappend wave $inst
    }
}
while {[llength $wave] > 0} {
    set next {}
    foreach inst $wave {
        set unit [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {![$driver isOutputSignal] || [dict exists $owner [$source getName]]
                        || [[$source getMaster] isBlock] || [[$source getMaster] isSequential]} {
                    continue
                }
                dict set owner [$source getName] $unit
                lappend next $source
            }
        }
    }
    set wave $next
}

# Each cell with its unit, center and tile of 4 by 4 gcells
set span 4
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set unit [expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : "other"}]
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set tile [expr {min($x / $step_x, $columns - 1) / $span}],[expr {min($y / $step_y, $rows - 1) / $span}]
    set cell [list $unit $x $y $box]
    lappend cells $cell
    lappend tile_cells($tile) $cell
}

# ------------------------------------------------------------------------------
# Hot spots
# ------------------------------------------------------------------------------

# Windows of 4 by 4 gcells are ranked by the nets' demand over the available
# tracks of all routing layers. The sums run over the gcells below and left
# of each corner.
for {set x 0} {$x <= $columns} {incr x} {
    set sum_demand($x,0)    0
    set sum_available($x,0) 0
}
for {set y 0} {$y <= $rows} {incr y} {
    set sum_demand(0,$y)    0
    set sum_available(0,$y) 0
}
for {set x 1} {$x <= $columns} {incr x} {
    for {set y 1} {$y <= $rows} {incr y} {
        set left  [expr {$x - 1}]
        set below [expr {$y - 1}]
        set sum_demand($x,$y) [expr {$demand($left,$below) + $sum_demand($left,$y)
            + $sum_demand($x,$below) - $sum_demand($left,$below)}]
        set sum_available($x,$y) [expr {$available($left,$below) + $sum_available($left,$y)
            + $sum_available($x,$below) - $sum_available($left,$below)}]
    }
}

# Demand over available tracks, in percent, of the gcells from column x0 and
# row y0 up to column x1 and row y1, which are left out
proc window_share {x0 y0 x1 y1} {
    global sum_demand sum_available
    set demand    [expr {$sum_demand($x1,$y1) - $sum_demand($x0,$y1) - $sum_demand($x1,$y0) + $sum_demand($x0,$y0)}]
    set available [expr {$sum_available($x1,$y1) - $sum_available($x0,$y1) - $sum_available($x1,$y0) + $sum_available($x0,$y0)}]
    return [expr {$available > 0 ? 100.0 * $demand / $available : 0.0}]
}

set windows {}
for {set x 0} {$x + $span <= $columns} {incr x} {
    for {set y 0} {$y + $span <= $rows} {incr y} {
        lappend windows [list [window_share $x $y [expr {$x + $span}] [expr {$y + $span}]] $x $y]
    }
}
if {[llength $windows] == 0} {
    error "congestion: the gcell grid is smaller than one window"
}

# The five hottest windows that do not overlap, with the three units that
# hold most of their cells
set hot_spots {}
foreach window [lsort -real -decreasing -index 0 $windows] {
    lassign $window share x y
    set apart 1
    foreach spot $hot_spots {
        if {abs([lindex $spot 1] - $x) < $span && abs([lindex $spot 2] - $y) < $span} {
            set apart 0
            break
        }
    }
    if {!$apart} {
        continue
    }
    set x0 [lindex $edges_x $x]
    set y0 [lindex $edges_y $y]
    set x1 [lindex $edges_x [expr {$x + $span}]]
    set y1 [lindex $edges_y [expr {$y + $span}]]
    set count [dict create]
    set total 0
    foreach cell $cells {
        lassign $cell unit cell_x cell_y
        if {$cell_x >= $x0 && $cell_x < $x1 && $cell_y >= $y0 && $cell_y < $y1} {
            dict incr count $unit
            incr total
        }
    }
    set units {}
    foreach {unit number} [lsort -stride 2 -index 1 -integer -decreasing $count] {
        lappend units [format "%s %.0f%%" $unit [expr {100.0 * $number / $total}]]
    }
    lappend hot_spots [list $share $x $y $x0 $y0 $x1 $y1 [join [lrange $units 0 2] ", "]]
    if {[llength $hot_spots] == 5} {
        break
    }
}

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------

# A unit named in CONGESTION_UNITS holds a tile where it has two cells or more
# and at least a quarter of the tile's cells. Touching tiles form a region,
# which is kept when it holds 3% of the unit's cells or more, and the box of
# those cells is its outline.
set regions {}
foreach unit $::env(CONGESTION_UNITS) {
    set unit_total [llength [lsearch -all -index 0 -exact $cells $unit]]
    if {$unit_total == 0} {
        error "congestion: no cells of unit $unit"
    }
    array unset unit_cells
    foreach tile [array names tile_cells] {
        set mine [lsearch -all -inline -index 0 -exact $tile_cells($tile) $unit]
        if {[llength $mine] >= 2 && [llength $mine] >= 0.25 * [llength $tile_cells($tile)]} {
            set unit_cells($tile) $mine
        }
    }

    set open  [array names unit_cells]
    set found 0
    while {[llength $open] > 0} {
        set members [list [lindex $open 0]]
        set open    [lrange $open 1 end]
        for {set index 0} {$index < [llength $members]} {incr index} {
            lassign [split [lindex $members $index] ,] tile_x tile_y
            set rest {}
            foreach tile $open {
                lassign [split $tile ,] other_x other_y
                if {abs($other_x - $tile_x) <= 1 && abs($other_y - $tile_y) <= 1} {
                    lappend members $tile
                } else {
                    lappend rest $tile
                }
            }
            set open $rest
        }
        set region_cells {}
        foreach tile $members {
            lappend region_cells {*}$unit_cells($tile)
        }
        if {[llength $region_cells] < 0.03 * $unit_total} {
            continue
        }

        set x0 Inf
        set y0 Inf
        set x1 -Inf
        set y1 -Inf
        foreach cell $region_cells {
            set box [lindex $cell 3]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set column0 [expr {$x0 / $step_x}]
        set row0    [expr {$y0 / $step_y}]
        set column1 [expr {min($x1 / $step_x + 1, $columns)}]
        set row1    [expr {min($y1 / $step_y + 1, $rows)}]
        set peak 0.0
        for {set x $column0} {$x + $span <= $column1} {incr x} {
            for {set y $row0} {$y + $span <= $row1} {incr y} {
                set peak [expr {max($peak, [window_share $x $y [expr {$x + $span}] [expr {$y + $span}]])}]
            }
        }
        lappend regions [list $unit [llength $region_cells] $x0 $y0 $x1 $y1 \
            [window_share $column0 $row0 $column1 $row1] $peak]
        incr found
    }
    if {$found == 0} {
        error "congestion: the cells of unit $unit form no region"
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc microns {value} {
    global dbu
    format %.1f [expr {double($value) / $dbu}]
}

set channel [open $folder/summary.txt w]
puts $channel "database           $::env(DB_IN)"
puts $channel "global route       [join $route_command { }] -allow_congestion -verbose"
puts $channel "congestion report  $congestion_report"
puts $channel ""
puts $channel [format "%-10s %10s %10s %8s %8s %8s %9s" layer capacity demand usage% max_h max_v overflow]
foreach name [concat $layers Total] {
    set row [dict get $figures layer $name]
    puts $channel [format "%-10s %10d %10d %8.2f %8d %8d %9d" $name \
        [dict get $row capacity] [dict get $row demand] [dict get $row usage] \
        [dict get $row max_h] [dict get $row max_v] [dict get $row overflow]]
}
puts $channel ""
puts $channel [format "%-18s %s" "wire length (um)" [dict get $figures wire_length]]
puts $channel [format "%-18s %s" vias [dict get $figures vias]]
puts $channel ""
puts $channel [format "%-10s %8s %8s" scene setup hold]
foreach slack $slacks {
    puts $channel [format "%-10s %8.3f %8.3f" {*}$slack]
}
puts $channel ""
puts $channel "hot spots: windows of 4 x 4 gcells, demand over available tracks"
puts $channel [format "%-4s %8s %8s %8s %8s %7s  %s" rank x0 y0 x1 y1 share% units]
set rank 0
foreach spot $hot_spots {
    lassign $spot share x y x0 y0 x1 y1 units
    puts $channel [format "%-4d %8s %8s %8s %8s %7.1f  %s" [incr rank] \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1] $share $units]
}
puts $channel ""
puts $channel "unit regions: demand over available tracks in the box and in its hottest window"
puts $channel [format "%-12s %6s %8s %8s %8s %8s %7s %7s" unit cells x0 y0 x1 y1 mean% peak%]
foreach region $regions {
    lassign $region unit count x0 y0 x1 y1 mean peak
    puts $channel [format "%-12s %6d %8s %8s %8s %8s %7.1f %7.1f" $unit $count \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1] $mean $peak]
}
close $channel

# Outlines for the picture, in microns
set channel [open $folder/marks.txt w]
set rank 0
foreach spot $hot_spots {
    lassign $spot share x y x0 y0 x1 y1
    puts $channel "hot_spot [incr rank] [microns $x0] [microns $y0] [microns $x1] [microns $y1]"
}
foreach region $regions {
    lassign $region unit count x0 y0 x1 y1
    puts $channel "region $unit [microns $x0] [microns $y0] [microns $x1] [microns $y1]"
}
close $channel

puts "congestion: overflow $overflow, wire length [dict get $figures wire_length] um,\
    [dict get $figures vias] vias"
