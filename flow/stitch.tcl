# ------------------------------------------------------------------------------
# stitch.tcl   Scan chains ordered by placement
# ------------------------------------------------------------------------------

set block   [ord::get_db_block]
set chains  $::env(SCAN_CHAINS)

proc clock_root {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            if {[[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                return [clock_root [$input getNet]]
            }
        }
    }
    return ""
}

proc from_port {net ports} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $ports} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return [from_port [[$inst findITerm A] getNet] $ports]
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Registers by clock
# ------------------------------------------------------------------------------

# The chains never mix the two clocks, and each clock gets chains in
# proportion to its registers.
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk aclk}} {
        error "stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
}

set total 0
dict for {root registers} $domains {
    incr total [llength $registers]
}
set shares {}
dict for {root registers} $domains {
    dict set shares $root [expr {max(1, round($chains * [llength $registers] / double($total)))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $chains - [tcl::mathop::+ {*}[dict values $shares]]}]

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# The registers of a clock are cut into vertical strips of equal count, one a
# chain. Each chain runs down the west half of its strip and up the east half,
# so that it starts and ends near the scan ports on the north edge.
set order {}
dict for {root registers} $domains {
    set strips  [dict get $shares $root]
    set byx     [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $registers]
    set count   [llength $byx]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members  [lrange $byx [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        set half     [expr {[llength $members] / 2}]
        set down     [lsort -command {apply {{a b} {
            expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
        }}} [lrange $members 0 [expr {$half - 1}]]]
        set up       [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
        }}} [lrange $members $half end]]
        set chain    [concat $down $up]

        # A chain that ends on the first stage of a reset synchronizer fails the
        # crossing check, so such a register is moved to the start of the chain.
        set last [lindex $chain end]
        if {[from_port [[$last findITerm D] getNet] {rst_n aresetn}]} {
            set chain [linsert [lrange $chain 0 end-1] 0 $last]
        }
        lappend order $chain
    }
}

# ------------------------------------------------------------------------------
# Connect
# ------------------------------------------------------------------------------

set buffer_cell [[ord::get_db] findMaster sg13g2_buf_2]
set index 0
foreach chain $order {
    set scan_in   [$block findBTerm "scan_in\[$index\]"]
    set scan_out  [$block findBTerm "scan_out\[$index\]"]
    set previous  [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The scan output is tied low in the netlist, through a buffer or a tie
    # cell. Its buffer is taken over, or one is put in place of the tie.
    set out_net  [$scan_out getNet]
    set driver   "NULL"
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_cell "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        set box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
        $buffer setLocation [$box xMin] [expr {[$box yMin] - 20000}]
        $buffer setPlacementStatus PLACED
    }
    puts "stitch: chain $index has [llength $chain] registers on [clock_root [[[lindex $chain 0] findITerm CLK] getNet]]"
    incr index
}

# Tie cells left with no load are removed.
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
        }
        break
    }
}
