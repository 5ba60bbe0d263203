# ------------------------------------------------------------------------------
# scan_enable.tcl   Balanced buffer tree from scan_en
# ------------------------------------------------------------------------------

set block         [ord::get_db_block]
set fanout_limit  8
set buffer_sizes  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} {
        return [$inst findITerm X]
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return [$inst findITerm Y]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts {pin x y} items into the fewest clusters of at most size items, each
# cut across the longer side of the items' bounding box.
proc clusters {items size} {
    set count  [llength $items]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set first  [expr {$groups / 2}]
    set cut    [expr {round($count * $first / double($groups))}]
    concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] \
           [clusters [lrange $sorted $cut end] $size]
}

# ------------------------------------------------------------------------------
# Enables
# ------------------------------------------------------------------------------

# Every input behind scan_en is collected through the repeaters that earlier
# steps left, and those repeaters go.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_enable: no scan_en net"
}
set root_net  [$port getNet]
set front     [list [list $root_net 0]]
set enables   {}
set repeaters {}
while {[llength $front]} {
    set next {}
    foreach item $front {
        lassign $item net inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set output [repeater_output $inst]
            if {$output eq ""} {
                if {$inversions % 2} {
                    error "scan_enable: [$inst getName] takes scan_en inverted"
                }
                lappend enables $iterm
            } else {
                lappend repeaters $inst
                if {[$output getNet] ne "NULL"} {
                    set step [expr {[[$output getMTerm] getName] eq "Y"}]
                    lappend next [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    set front $next
}
if {![llength $enables]} {
    error "scan_enable: scan_en reaches no enable"
}

foreach inst $repeaters {
    set net [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
foreach iterm $enables {
    $iterm disconnect
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The levels are counted first, so that names give the level from the pin.
set depth 1
set count [llength $enables]
while {$count > $fanout_limit} {
    set count [expr {($count + $fanout_limit - 1) / $fanout_limit}]
    incr depth
}

set smallest [[ord::get_db] findMaster [lindex $buffer_sizes 0]]
set core     [$block getCoreArea]
set inside   [expr {10 * [$block getDbUnitsPerMicron]}]
set items    [lmap iterm $enables { concat $iterm [center [$iterm getInst]] }]
set tree     {}

# Each level puts a buffer at the centroid of each cluster of the level below,
# from the enables up to the root buffer at the pin.
for {set level $depth} {$level >= 1} {incr level -1} {
    if {$level == 1} {
        set groups [list $items]
    } else {
        set groups [clusters $items $fanout_limit]
    }
    set above  {}
    set index  0
    foreach group $groups {
        if {$level == 1} {
            set box [[lindex [$port getBPins] 0] getBBox]
            set x   [expr {([$box xMin] + [$box xMax]) / 2}]
            set y   [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $inside)}]
        } else {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        }
        set name   "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $smallest "${name}_buffer"]
        set net    [odb::dbNet_create $block $name]
        $buffer setLocation [expr {$x - [$smallest getWidth] / 2}] [expr {$y - [$smallest getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend above [list [$buffer findITerm A] $x $y]
        lappend tree $buffer $net
        incr index
    }
    set items $above
}
[lindex $items 0 0] connect $root_net

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

# Each buffer grows until the slowest edge at its loads is under 0.3 ns by the
# placement's wire estimate, and a larger load upstream is seen in the next
# round. Routed leaf nets came out up to a fifth slower than that estimate, so
# the target stays well under the kit's limit of 2.51 ns. The long nets near the
# root miss the target by the estimate even with the largest buffer, but came
# out faster once routed.
set slew_target 0.3
estimate_parasitics -placement
for {set round 0} {$round < [llength $buffer_sizes]} {incr round} {
    set grown 0
    foreach {buffer net} $tree {
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        set slew  [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
        set size  [lsearch -exact $buffer_sizes [[$buffer getMaster] getName]]
        if {$slew > $slew_target && $size < [llength $buffer_sizes] - 1} {
            replace_cell [$buffer getName] [lindex $buffer_sizes [expr {$size + 1}]]
            incr grown
        }
    }
    if {!$grown} {
        break
    }
    estimate_parasitics -placement
}

# Later repairs would buffer these nets into chains again, so the tree is
# kept as built from here to the final layout.
set worst   0.0
set masters {}
foreach {buffer net} $tree {
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]])}]
    dict incr masters [[$buffer getMaster] getName]
    set_dont_touch [$buffer getName]
    set_dont_touch [$net getName]
}
set_dont_touch [$root_net getName]

puts [format "scan_enable: %d enables, %d repeaters removed, %d buffers in %d levels (%s), worst slew %.3f ns" \
    [llength $enables] [llength $repeaters] [expr {[llength $tree] / 2}] $depth \
    [join [lmap {master count} $masters { string cat $count " " $master }] ", "] $worst]
