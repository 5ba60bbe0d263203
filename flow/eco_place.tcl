# ------------------------------------------------------------------------------
# eco_place.tcl   Cone patch placed on the released routed layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] eco_legalize.tcl]

set reports       $::env(REPORTS_DIR)
set block         [ord::get_db_block]
set fanout_limit  8
set scenes        {slow fast shift_slow shift_fast}

# Settings of the tool's own, such as the source of its wire estimates, come
# from the tool layer.
if {[info exists ::env(PNR_STAGE_SETUP)]} {
    eval $::env(PNR_STAGE_SETUP)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc repeater_output {inst} {
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
        return [$inst findITerm X]
    }
    return ""
}

proc is_flop {inst} {
    return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

# Input pins on a net, antenna diodes left out, and output ports
proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# The scan_en tree and a few clock cells are dont_touch, which also refuses
# new connections, so the flag is lifted around each one.
proc join_net {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc timing_line {label} {
    set lines {}
    foreach scene $::scenes {
        lappend lines [format "%-8s %-10s setup %7.3f  hold %7.3f" $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
    return $lines
}

# ------------------------------------------------------------------------------
# Released layout
# ------------------------------------------------------------------------------

set released [eco_snapshot]

proc net_terms {net} {
    set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend terms {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    lsort $terms
}
set terms_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set terms_before [$net getName] [net_terms $net]
    }
}

estimate_parasitics -placement
set timing_before [timing_line 1.0]

# ------------------------------------------------------------------------------
# Cone patch
# ------------------------------------------------------------------------------

source $::env(ECO_CONE_PATCH)

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend new_cells $inst
    }
}
set removed_cells {}
dict for {name state} $released {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_cells $name
    }
}

# The patch's own lists must name exactly the cells that it changed.
if {[lsort $::eco_cells_added] ne [lsort [lmap inst $new_cells { $inst getName }]]} {
    error "eco_place: the patch created other cells than it lists"
}
if {[lsort $::eco_cells_removed] ne [lsort $removed_cells]} {
    error "eco_place: the patch removed other cells than it lists"
}

# A cell and a net of one name cannot both stand in the final netlist.
set clashes [lmap inst $new_cells { expr {[$block findNet [$inst getName]] ne "NULL" ? [$inst getName] : [continue]} }]
if {[llength $clashes]} {
    error "eco_place: new cells named as nets: [join [lrange $clashes 0 4] {, }]"
}

# Clock domain and clock net of each new flip-flop's synthesis twin
set flop_clocks {}
foreach {name domain clock_net reset_net} $::eco_flip_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_flop $inst] || [dict exists $released $name]} {
        error "eco_place: the patch lists $name, which is no new scan flip-flop"
    }
    dict set flop_clocks $name [list $domain $clock_net]
}
set new_flops [lmap inst $new_cells { expr {[is_flop $inst] ? $inst : [continue]} }]
if {[llength $new_flops] != [dict size $flop_clocks]} {
    error "eco_place: [llength $new_flops] new flip-flops, [dict size $flop_clocks] listed by the patch"
}
puts "eco_place: patch adds [llength $new_cells] cells ([llength $new_flops] flip-flops), removes [llength $removed_cells]"

# ------------------------------------------------------------------------------
# Centroid placement
# ------------------------------------------------------------------------------

# Each new cell goes to the centroid of the released pins that it shares nets
# with. Clock, scan and reset pins are left out, as their nets are chosen
# below. Cells that meet only other new cells follow their placed neighbours.
set tree_pins {CLK SCE SCD RESET_B}
set anchors  {}
set links    {}
foreach inst $new_cells {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in $tree_pins} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            if {[dict exists $released [$cell getName]]} {
                lappend points [center $cell]
            } else {
                lappend others $cell
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set anchors $inst $points
    dict set links $inst [lsort -unique $others]
}

set placed {}
foreach inst $new_cells {
    set points [dict get $anchors $inst]
    if {[llength $points]} {
        place_at $inst [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}] \
                       [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]
        dict set placed $inst 1
    }
}
while {[dict size $placed] < [llength $new_cells]} {
    set grown 0
    foreach inst $new_cells {
        if {[dict exists $placed $inst]} {
            continue
        }
        set points [lmap cell [dict get $links $inst] { expr {[dict exists $placed $cell] ? [center $cell] : [continue]} }]
        if {[llength $points]} {
            place_at $inst [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}] \
                           [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]
            dict set placed $inst 1
            incr grown
        }
    }
    if {!$grown} {
        error "eco_place: [expr {[llength $new_cells] - [dict size $placed]}] new cells reach no placed pin"
    }
}

# ------------------------------------------------------------------------------
# Trees for clocks, scan enable and resets
# ------------------------------------------------------------------------------

# The leaves of a tree are the nets under its root, through buffers alone, that
# reach the given pin of released flip-flops. Each leaf is listed with its
# driver and its parent net, and each released sink with its leaf.
proc tree_leaves {root pin} {
    set leaves {}
    set sinks  {}
    set front  [list [list $root "NULL" "NULL"]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net driver parent
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set output [repeater_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] $inst $net]
                } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq $pin
                          && [dict exists $::released [$inst getName]]} {
                    dict set leaves $net [list $driver $parent]
                    lappend sinks [list $inst $net]
                }
            }
        }
        set front $next
    }
    list $leaves $sinks
}

# Cuts {pin x y} items into the fewest clusters of at most size items, each
# cut across the longer side of the items' bounding box.
proc clusters {items size} {
    set count  [llength $items]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups == 0} {
        return {}
    }
    if {$groups == 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set cut    [expr {round($count * ($groups / 2) / double($groups))}]
    concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] \
           [clusters [lrange $sorted $cut end] $size]
}

# One level of new buffers of a master, each driving a cluster of at most
# the limit of {pin x y} items from its centroid. Returns their inputs as
# items for the level above.
set added_buffers {}
proc add_level {items master prefix} {
    global added_buffers
    set block  [ord::get_db_block]
    set inputs {}
    foreach group [clusters $items $::fanout_limit] {
        set index  [llength $added_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$index"]
        set net    [odb::dbNet_create $block "${prefix}_net_$index"]
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        place_at $buffer $x $y
        lappend added_buffers [list $prefix [$buffer getName] $master [llength $group]]
        lappend inputs [list [$buffer findITerm A] $x $y]
    }
    return $inputs
}

# Items {pin x y net} join their net of a tree while it has room. The rest
# are clustered by place alone, and each cluster gets a buffer of the master
# that drives its most frequent net, hung on that net's parent the same way.
# Every new sink thus sits as deep in the tree as its neighbours.
proc hang {items prefix} {
    set pools {}
    foreach item $items {
        dict lappend pools [lindex $item 3] $item
    }
    set rest {}
    dict for {net pool} $pools {
        if {[fanout $net] + [llength $pool] <= $::fanout_limit} {
            foreach item $pool {
                join_net [lindex $item 0] $net
            }
        } else {
            lappend rest {*}$pool
        }
    }
    if {![llength $rest]} {
        return
    }
    set above {}
    foreach group [clusters $rest $::fanout_limit] {
        set counts {}
        foreach item $group {
            dict incr counts [lindex $item 3]
        }
        set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [repeater_output [$iterm getInst]] ne ""} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver findITerm A] getNet] eq "NULL"} {
            error "eco_place: [$net getName] has no room and no driving buffer to copy"
        }
        set parent [[$driver findITerm A] getNet]
        foreach input [add_level $group [[$driver getMaster] getName] $prefix] {
            lappend above [list {*}$input $parent]
        }
    }
    hang $above $prefix
}

# Each new pin joins the leaf of its nearest released sink while that leaf
# has room. The others get new leaf buffers, of the neighbour leaf's master,
# on that leaf's parent net and at the centroid of their loads.
proc distribute {pins root pin prefix} {
    set block [ord::get_db_block]
    lassign [tree_leaves $root $pin] leaves sinks
    if {![llength $sinks]} {
        error "eco_place: [$root getName] reaches no released $pin pin"
    }

    set ranked {}
    foreach iterm $pins {
        lassign [center [$iterm getInst]] x y
        set best ""
        set distance 0
        foreach sink $sinks {
            lassign [center [lindex $sink 0]] sx sy
            set d [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $d < $distance} {
                set best [lindex $sink 1]
                set distance $d
            }
        }
        lappend ranked [list $iterm $best $distance $x $y]
    }

    set joined 0
    set overflow {}
    foreach item [lsort -integer -index 2 $ranked] {
        lassign $item iterm leaf distance x y
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        if {[fanout $leaf] < $::fanout_limit} {
            join_net $iterm $leaf
            incr joined
        } else {
            lappend overflow [list $iterm $x $y $leaf]
        }
    }

    set before [llength $::added_buffers]
    hang $overflow $prefix
    puts "eco_place: [llength $pins] $pin pins under [$root getName], $joined on released leaves,\
        [expr {[llength $::added_buffers] - $before}] new buffers"
}

# First net above a net, through buffers alone, that no buffer drives
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [repeater_output [$iterm getInst]] ne ""} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver findITerm A] getNet] eq "NULL"} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Clock source of a twin's clock net: a clock port or a clock gate's output
proc clock_root {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_place: no clock net $name"
    }
    set root  [tree_root $net]
    set ports [lmap bterm [$root getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]
    set gates [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK" ? $iterm : [continue]} }]
    if {![llength $ports] && ![llength $gates]} {
        error "eco_place: clock net $name leads to neither a clock port nor a clock gate"
    }
    return $root
}

# Clocks
set by_root {}
foreach inst $new_flops {
    lassign [dict get $flop_clocks [$inst getName]] domain clock_net
    dict lappend by_root [[clock_root $clock_net] getName] [$inst findITerm CLK]
}
dict for {root pins} $by_root {
    distribute $pins [$block findNet $root] CLK eco_clock_leaf
}

# Scan enable
set scan_en [[$block findBTerm scan_en] getNet]
distribute [lmap inst $new_flops { $inst findITerm SCE }] $scan_en SCE eco_scan_enable
foreach item $added_buffers {
    if {[lindex $item 0] eq "eco_scan_enable"} {
        set buffer [$block findInst [lindex $item 1]]
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
}

# Resets: the new pins on a reset net past the limit go back to the tree of
# that net's root, the first net above it not driven by a buffer.
set reset_pins {}
foreach inst $new_flops {
    set iterm [$inst findITerm RESET_B]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco_place: [$inst getName] has no reset net"
    }
    if {[fanout $net] > $fanout_limit} {
        set root [tree_root $net]
        dict lappend reset_pins [$root getName] $iterm
    }
}
dict for {root pins} $reset_pins {
    distribute $pins [$block findNet $root] RESET_B eco_reset
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan paths may hold inverter pairs from repair, besides buffers.
proc path_output {inst} {
    if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
        return [$inst findITerm Y]
    }
    return [repeater_output $inst]
}

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [path_output [$iterm getInst]]
        if {$output eq ""} {
            lappend found $iterm
        } elseif {[$output getNet] ne "NULL"} {
            lappend found {*}[scan_loads [$output getNet]]
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set output [path_output [$iterm getInst]]
        if {[$iterm isInputSignal] && $output ne "" && [$output getNet] ne "NULL"
            && [reaches_port [$output getNet] $port]} {
            return 1
        }
    }
    return 0
}

# Clock port of a flip-flop, through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [expr {[repeater_output $driver] ne "" ? [$driver findITerm A] : [$driver findITerm CLK]}]
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

proc trace_chains {} {
    set block  [ord::get_db_block]
    set chains {}
    for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set members {}
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set next [lmap iterm [scan_loads $net] {
                expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
            }]
            if {[llength $next] != 1} {
                break
            }
            set inst [[lindex $next 0] getInst]
            lappend members $inst
            set net [[$inst findITerm Q] getNet]
        }
        if {![reaches_port $net "scan_out\[$index\]"]} {
            error "eco_place: chain $index does not reach scan_out\[$index\]"
        }
        lappend chains $members
    }
    return $chains
}

set chains_before [trace_chains]

# New flip-flops go at the end of a chain of their own clock, the one whose
# last flip-flop lies nearest to them, in nearest-neighbour order from there.
set by_domain {}
foreach inst $new_flops {
    set domain [lindex [dict get $flop_clocks [$inst getName]] 0]
    if {[clock_port $inst] ne $domain} {
        error "eco_place: [$inst getName] is clocked from '[clock_port $inst]', not $domain"
    }
    dict lappend by_domain $domain $inst
}
dict for {domain flops} $by_domain {
    set xs [lmap inst $flops { lindex [center $inst] 0 }]
    set ys [lmap inst $flops { lindex [center $inst] 1 }]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set chosen -1
    set distance 0
    for {set index 0} {$index < [llength $chains_before]} {incr index} {
        set last [lindex $chains_before $index end]
        if {[clock_port $last] ne $domain} {
            continue
        }
        lassign [center $last] lx ly
        set d [expr {abs($lx - $cx) + abs($ly - $cy)}]
        if {$chosen < 0 || $d < $distance} {
            set chosen $index
            set distance $d
        }
    }
    if {$chosen < 0} {
        error "eco_place: no chain on $domain"
    }

    set last    [lindex $chains_before $chosen end]
    set order   {}
    set left    $flops
    set current $last
    while {[llength $left]} {
        lassign [center $current] x y
        set best [lindex [lsort -real -index 1 [lmap inst $left {
            lassign [center $inst] fx fy
            list $inst [expr {abs($fx - $x) + abs($fy - $y)}]
        }]] 0 0]
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set current $best
    }

    # The scan output leaves the old last flip-flop for the new one.
    set tail [[$last findITerm Q] getNet]
    set exit ""
    foreach iterm [$tail getITerms] {
        set output [path_output [$iterm getInst]]
        if {[$iterm isInputSignal] && $output ne "" && [$output getNet] ne "NULL"
            && [reaches_port [$output getNet] "scan_out\[$chosen\]"]} {
            set exit $iterm
        }
    }
    if {$exit eq ""} {
        error "eco_place: chain $chosen reaches its scan output through no buffer"
    }
    set previous $tail
    foreach inst $order {
        join_net [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
    }
    join_net $exit $previous
}

set chains_after [trace_chains]
set chain_lines {}
for {set index 0} {$index < [llength $chains_after]} {incr index} {
    lappend chain_lines [format "chain %d  %-5s %5d -> %5d" $index [clock_port [lindex $chains_after $index 0]] \
        [llength [lindex $chains_before $index]] [llength [lindex $chains_after $index]]]
}

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# Nets whose pins differ from the release, new and removed ones included
proc touched_nets {} {
    set block [ord::get_db_block]
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::terms_before $name] || [dict get $::terms_before $name] ne [net_terms $net]} {
            dict set touched $name 1
        }
    }
    dict for {name terms} $::terms_before {
        if {[$block findNet $name] eq "NULL"} {
            dict set touched $name 1
        }
    }
    dict keys $touched
}

# Every net that the ECO touches must keep to the kit's limit. New nets past
# it, and released ones that the patch loads past it, are left to the slew
# repair below, which alone may buffer them.
set crowded {}
foreach name [touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [fanout $net] > $fanout_limit} {
        dict set crowded $name [fanout $net]
    }
}
puts "eco_place: [dict size $crowded] nets past the fanout limit before repair: $crowded"

# ------------------------------------------------------------------------------
# Legalization and repair
# ------------------------------------------------------------------------------

eco_legalize $released

estimate_parasitics -placement
set timing_patched [timing_line patched]

# Slew and hold are repaired on the new cells alone: every cell and every
# released net is dont_touch meanwhile, and the flags are restored after it.
# The repairs' cells are renamed by kind, since the resizer's own names follow
# those of the released hold buffers.
set flags_insts {}
foreach inst [$block getInsts] {
    dict set flags_insts [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
}
set flags_nets {}
foreach net [$block getNets] {
    dict set flags_nets [$net getName] [$net isDoNotTouch]
    if {![$net isSpecial] && [dict exists $terms_before [$net getName]] && ![dict exists $crowded [$net getName]]} {
        $net setDoNotTouch 1
    }
}

proc rename_new {known prefix} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} {
            continue
        }
        while {[$block findInst "${prefix}_$count"] ne "NULL"} {
            incr count
        }
        set output [repeater_output $inst]
        $inst rename "${prefix}_$count"
        if {$output ne "" && [$output getNet] ne "NULL" && ![dict exists $::flags_nets [[$output getNet] getName]]} {
            [$output getNet] rename "${prefix}_net_$count"
        }
        dict set known "${prefix}_$count" 0
    }
    return $known
}

repair_design
set flags_insts [rename_new $flags_insts eco_slew]
repair_timing -hold -skip_cell_moves
set flags_insts [rename_new $flags_insts eco_hold]

foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict get $flags_insts [$inst getName]]
}
foreach net [$block getNets] {
    set name [$net getName]
    $net setDoNotTouch [expr {[dict exists $flags_nets $name] ? [dict get $flags_nets $name] : 0}]
}

# The repair cannot buffer a released net, so a new flip-flop fed straight
# from a port or a released register can be left short. Each data, scan and
# reset pin of the new flip-flops, and of released ones on a changed net,
# gets delay cells in front of it until it meets hold in both modes.
proc hold_slack {pin} {
    set slack 1e9
    foreach mode {func shift} {
        set_mode $mode
        set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
    set_mode func
    return $slack
}

set touched {}
foreach name [touched_nets] {
    dict set touched $name 1
}
set microns [$block getDbUnitsPerMicron]
set round 0
while 1 {
    estimate_parasitics -placement
    set short {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        foreach name {D SCD RESET_B} {
            set net [[$inst findITerm $name] getNet]
            if {$net eq "NULL" || ([dict exists $released [$inst getName]] && ![dict exists $touched [$net getName]])} {
                continue
            }
            set pin [get_pins [$inst getName]/$name]
            if {[hold_slack $pin] < 0} {
                lappend short $pin
            }
        }
    }
    if {![llength $short]} {
        break
    }
    if {[incr round] > 6} {
        error "eco_place: [llength $short] pins miss hold after six rounds of delay cells"
    }
    foreach pin $short {
        set location [lmap value [center [[sta::sta_to_db_pin $pin] getInst]] { expr {$value / double($microns)} }]
        insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
            -buffer_name eco_hold -net_name eco_hold_net
    }
    puts "eco_place: hold round $round, [llength $short] pins get a delay cell"
}
set flags_insts [rename_new $flags_insts eco_hold]

eco_legalize $released
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# No released cell may have moved or changed its master.
set moved [eco_moved_cells [dict remove $released {*}$removed_cells]]
if {[llength $moved]} {
    error "eco_place: [llength $moved] released cells moved or resized: [join [lrange $moved 0 9] {, }]"
}

set over {}
set touched [touched_nets]
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [fanout $net] > $fanout_limit} {
        lappend over "$name [fanout $net]"
    }
}
if {[llength $over]} {
    error "eco_place: nets past the fanout limit after repair: [join $over {, }]"
}

set unconnected {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] || [eco_is_filler $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "eco_place: new inputs without a net: [join [lrange $unconnected 0 9] {, }]"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# The routing stage takes the wires off these nets and routes them again.
set channel [open $::env(ECO_NETS_OUT) w]
puts $channel [join [lsort $touched] \n]
close $channel

estimate_parasitics -placement
set timing_after [timing_line eco]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set kinds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(eco_clock_leaf|eco_scan_enable|eco_reset|eco_slew|eco_hold)_[0-9]+$} $name -> kind]} {
    } elseif {[is_flop $inst]} {
        set kind flip-flops
    } elseif {[regexp {^sg13g2_tie} $master]} {
        set kind tie
    } else {
        set kind logic
    }
    dict incr kinds $kind
}

set summary [open $reports/eco_place_summary.txt w]
puts $summary "Cells added by kind\n"
foreach kind {logic flip-flops tie eco_clock_leaf eco_scan_enable eco_reset eco_slew eco_hold} {
    puts $summary [format "  %-18s %5d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts $summary [format "  %-18s %5d" total [tcl::mathop::+ 0 {*}[dict values $kinds]]]
puts $summary "\nNew tree buffers (prefix, name, master, loads)\n"
foreach item $added_buffers {
    puts $summary [format "  %-16s %-22s %-14s %2d" {*}$item]
}
puts $summary [format "\nReleased cells removed by the patch %5d" [llength $removed_cells]]
puts $summary [format "Fill cells displaced                %5d" [llength $::eco_displaced_fillers]]
puts $summary [format "Released cells moved or resized     %5d" [llength $moved]]
puts $summary [format "Nets to route again                 %5d" [llength $touched]]
puts $summary "\nScan chains (flip-flops before -> after)\n"
foreach line $chain_lines {
    puts $summary "  $line"
}
puts $summary "\nWorst slack by placement estimate (ns)\n"
foreach line [concat $timing_before $timing_patched $timing_after] {
    puts $summary "  $line"
}
close $summary

set channel [open $reports/displaced_fillers.txt w]
puts $channel [join [lsort $::eco_displaced_fillers] \n]
close $channel
set channel [open $reports/removed_cells.txt w]
puts $channel [join [lsort $removed_cells] \n]
close $channel

set channel [open $reports/eco_place_summary.txt]
foreach line [split [read -nonewline $channel] \n] {
    puts "eco_place: $line"
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_place_electrical.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -scenes $scenes > $reports/eco_place_hold.rpt
