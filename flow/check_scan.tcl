# ------------------------------------------------------------------------------
# check_scan.tcl   Scan chains and scan enable tree of a layout
# ------------------------------------------------------------------------------

set failures 0

proc result {name passed detail {problems {}}} {
    if {[llength $problems]} {
        set shown [join [lrange $problems 0 3] ", "]
        if {[llength $problems] > 4} {
            append shown ", and [expr {[llength $problems] - 4}] more"
        }
        append detail " ($shown)"
    }
    puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Hold and timing repair may put buffers, delay cells and inverters on any of
# these nets, so every trace walks through them and counts the inversions.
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

proc loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [repeater_output [$iterm getInst]]
        if {$output eq ""} {
            lappend found [list $iterm $inversions]
        } elseif {[$output getNet] ne "NULL"} {
            set step [expr {[[$output getMTerm] getName] eq "Y"}]
            lappend found {*}[loads [$output getNet] [expr {$inversions + $step}]]
        }
    }
    return $found
}

proc output_ports {net {inversions 0}} {
    set found [lmap bterm [$net getBTerms] { list [$bterm getName] $inversions }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [repeater_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set step [expr {[[$output getMTerm] getName] eq "Y"}]
            lappend found {*}[output_ports [$output getNet] [expr {$inversions + $step}]]
        }
    }
    return $found
}

# A clock is traced back through repeaters and clock gates to its port.
proc source_port {net {through_gates 0}} {
    set key "[$net getName] $through_gates"
    if {[info exists ::source_of($key)]} {
        return $::source_of($key)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$port ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input ""
        if {[repeater_output $inst] ne ""} {
            set input [$inst findITerm A]
        } elseif {$through_gates && [[$iterm getMTerm] getName] eq "GCLK"} {
            set input [$inst findITerm CLK]
        }
        if {$input ne "" && [$input getNet] ne "NULL"} {
            set port [source_port [$input getNet] $through_gates]
        }
    }
    set ::source_of($key) $port
    return $port
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The layout comes as a DEF or as a Verilog netlist. A missing or unreadable
# input ends the check with status 2.
set settings {TECH_LEF CELL_LEF SRAM_LEFS CELL_LIB_SLOW SRAM_LIBS_SLOW SCAN_CHAINS SCAN_ENABLE_DEPTH}
if {[catch {
    foreach name $settings {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    if {![string is integer -strict $::env(SCAN_ENABLE_DEPTH)] || $::env(SCAN_ENABLE_DEPTH) < 1} {
        error "SCAN_ENABLE_DEPTH is not a positive whole number"
    }
    set def      [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
    set netlist  [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]
    if {($def eq "") == ($netlist eq "")} {
        error "set exactly one of CHECK_DEF and CHECK_NETLIST"
    }
    set layout [expr {$def ne "" ? $def : $netlist}]
    if {![file readable $layout]} {
        error "no layout $layout"
    }
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
        read_liberty $lib
    }
    if {$def ne ""} {
        read_def $def
    } else {
        read_verilog $netlist
        link_design $::env(TOP)
    }
} message]} {
    puts "ERROR inputs: $message"
    exit 2
}

set block   [ord::get_db_block]
set chains  $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------

set registers  {}
set plain      {}
foreach cell [get_cells -quiet [all_registers -edge_triggered -cells]] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lappend registers $inst
    set is_register($inst) 1
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        lappend plain "[$inst getName] [$master getName]"
    }
}
result scan_registers [expr {[llength $registers] > 0 && ![llength $plain]}] \
    "[llength $registers] flip-flops, [llength $plain] without scan" $plain

set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName] -> direction]} {
        dict incr ports $direction
    }
}
set inputs   [expr {[dict exists $ports in]  ? [dict get $ports in]  : 0}]
set outputs  [expr {[dict exists $ports out] ? [dict get $ports out] : 0}]
result scan_ports [expr {$inputs == $chains && $outputs == $chains}] \
    "$inputs scan_in and $outputs scan_out bits, $chains chains planned"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# A chain is followed from its scan_in one scan data pin at a time, and must
# end at the scan_out of the same index.
set broken  {}
set order   {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "$chain: no scan_in"
        dict set order $chain {}
        continue
    }
    set net      [$bterm getNet]
    set members  {}
    set ended    0
    while 1 {
        set next {}
        foreach load [loads $net] {
            if {[[[lindex $load 0] getMTerm] getName] eq "SCD"} {
                lappend next $load
            }
        }
        if {[llength $next] == 0} {
            set ended 1
            break
        }
        if {[llength $next] > 1} {
            lappend broken "$chain: forks at [$net getName]"
            break
        }
        lassign [lindex $next 0] iterm inversions
        set inst [$iterm getInst]
        if {$inversions % 2} {
            lappend broken "$chain: inverted into [$inst getName]"
        }
        if {[info exists chain_of($inst)]} {
            lappend broken "$chain: meets chain $chain_of($inst) at [$inst getName]"
            break
        }
        set chain_of($inst) $chain
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend broken "$chain: [$inst getName] has no Q net"
            break
        }
    }
    dict set order $chain $members
    if {!$ended} {
        continue
    }
    set reached [output_ports $net]
    set target  [lsearch -inline -index 0 -exact $reached "scan_out\[$chain\]"]
    set last    [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in"}]
    if {$target eq ""} {
        lappend broken "$chain: ends at $last after [llength $members], not at its scan_out"
    } elseif {![llength $members]} {
        lappend broken "$chain: holds no flip-flop"
    } elseif {[lindex $target 1] % 2} {
        lappend broken "$chain: inverted into scan_out"
    }
}
result chain_links [expr {![llength $broken]}] \
    "each chain from scan_in to scan_out of its index, links neither forked nor inverted" $broken

set outside {}
foreach inst $registers {
    if {![info exists chain_of($inst)]} {
        lappend outside [$inst getName]
    }
}
set stitched [array size chain_of]
result chain_cover [expr {![llength $outside] && $stitched == [llength $registers]}] \
    "$stitched of [llength $registers] flip-flops on a chain, [llength $outside] on none" $outside

# ------------------------------------------------------------------------------
# Clocks and chain ends
# ------------------------------------------------------------------------------

set mixed  {}
set lost   {}
set clock_of {}
dict for {chain members} $order {
    set roots {}
    foreach inst $members {
        set clock [$inst findITerm CLK]
        set root  [expr {[$clock getNet] eq "NULL" ? "" : [source_port [$clock getNet] 1]}]
        if {$root eq ""} {
            lappend lost [$inst getName]
        } else {
            dict incr roots $root
        }
    }
    dict set clock_of $chain [join [dict keys $roots] +]
    if {[dict size $roots] > 1} {
        lappend mixed "$chain: $roots"
    }
}
result chain_clocks [expr {![llength $mixed] && ![llength $lost]}] \
    "every chain on one clock, every flip-flop clocked from a port" [concat $mixed $lost]

# The first stage of a reset synchronizer samples its reset port as data.
set reset_ports {rst_n aresetn}
set synchronizers 0
set wrong_ends {}
dict for {chain members} $order {
    foreach inst $members {
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL" && [source_port $data] in $reset_ports} {
            incr synchronizers
            if {$inst eq [lindex $members end]} {
                lappend wrong_ends "$chain: [$inst getName]"
            }
        }
    }
}
result chain_ends [expr {$synchronizers > 0 && ![llength $wrong_ends]}] \
    "no chain ends on one of the $synchronizers synchronizer first stages" $wrong_ends

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Every scan enable and clock gate test enable hangs on a tree of repeaters
# from scan_en. The kit's Liberty limits fanout to 8, also on this tree, and
# antenna diodes do not count. An enable's depth is the number of repeaters
# between it and the pin.
set fanout_limit 8
set depth_bound  $::env(SCAN_ENABLE_DEPTH)
set bterm [$block findBTerm scan_en]
set tree {}
if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set tree [list [list [$bterm getNet] 0 0]]
}
set enabled   {}
set others    0
set crowded   {}
set inverted  {}
set too_deep  {}
set widest    0
set deepest   0
set repeaters 0
for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] net inversions level
    set fanout 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        incr fanout
        set output [repeater_output $inst]
        if {$output ne ""} {
            incr repeaters
            if {[$output getNet] ne "NULL"} {
                set step [expr {[[$output getMTerm] getName] eq "Y"}]
                lappend tree [list [$output getNet] [expr {$inversions + $step}] [expr {$level + 1}]]
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            dict set enabled $inst 1
            if {$inversions % 2} {
                lappend inverted [$inst getName]
            }
            set deepest [expr {max($deepest, $level)}]
            if {$level > $depth_bound} {
                lappend too_deep "[$inst getName] at $level"
            }
        } else {
            incr others
        }
    }
    set widest [expr {max($widest, $fanout)}]
    if {$fanout > $fanout_limit} {
        lappend crowded "[$net getName] $fanout"
    }
}

set gates    0
set missing  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
    incr gates $gate
    if {($gate || [info exists is_register($inst)]) && ![dict exists $enabled $inst]} {
        lappend missing [$inst getName]
    }
}
result scan_enable [expr {[llength $tree] > 0 && ![llength $missing] && ![llength $inverted]}] \
    "scan_en reaches [dict size $enabled] enables ([llength $registers] flip-flops, $gates clock gates) through $repeaters repeaters, $others other loads" \
    [concat $missing [lmap name $inverted { string cat "inverted at " $name }]]
result scan_en_fanout [expr {[llength $tree] > 0 && ![llength $crowded]}] \
    "[llength $tree] nets in the scan_en tree, largest fanout $widest, limit $fanout_limit" $crowded
result scan_en_depth [expr {[dict size $enabled] > 0 && ![llength $too_deep]}] \
    "$deepest repeaters from scan_en to the farthest enable, bound $depth_bound" $too_deep

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

dict for {chain members} $order {
    puts [format "chain %-2d %-6s %5d" $chain [dict get $clock_of $chain] [llength $members]]
}

puts [expr {$failures ? "scan check: $failures failed" : "scan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
