# ------------------------------------------------------------------------------
# skew.tcl   Planned clock skew at the SRAM read paths
# ------------------------------------------------------------------------------

# SKEW_PLAN holds the items below, in any order. Each measures its paths on the
# built tree, derives its amount and applies it before timing repair.
#   sram_read_early    read-port clock pins of the two-port SRAMs ahead of the tree
#   sample_read_late   sample read registers behind the single-port SRAMs
set skew_items {sram_read_early sample_read_late}
foreach item $::env(SKEW_PLAN) {
    if {$item ni $skew_items} {
        error "skew: SKEW_PLAN names $item, not one of $skew_items"
    }
}

set block [ord::get_db_block]

# The read paths end on a register at the macro pins and have no logic that
# repair could speed up, so they are given a fixed setup margin at the slow
# corner. The far side of each moved clock pin keeps the same margin for
# setup, and the constraints' hold uncertainty again for hold at the fast corner.
set read_margin  0.25
set hold_margin  0.05

# Early read clocks stay within the plan's 0.15 to 0.25 ns, and late registers
# within 0.25 ns.
set early_range  {0.15 0.25}
set late_limit   0.25

# The kit's fanout limit binds the tree too
set fanout_limit 8

# One clock buffer is added in front of each leaf's share of a late register
# group. It has the drive of the tree's own leaves and keeps their slew.
set late_cell    sg13g2_buf_4

# ------------------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------------------

# Worst slack of the paths that the options select, in ns. A group without a
# path stops the stage, since its bound would be unknown.
proc path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "skew: no path for $args"
    }
    get_property [lindex $paths 0] slack
}

proc mean_latency {pins corner} {
    mean [latencies $pins clk $corner]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Net at the input of the buffer that drives a tree net, or "" at the root
proc tree_input {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    $input getNet
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A change at the slow corner is carried to the fast one by the ratio of the
# tree's mean latencies, to bound the hold cost before anything moves.
set flops      [dict get [clock_sinks clk] flops]
set fast_ratio [expr {[mean_latency $flops fast] / [mean_latency $flops slow]}]

# Budgeted data ports of clk, as the clock report counts them. Nothing that
# moves may lie on a path from or to them.
set budget_ports {}
foreach port [get_ports {smp_* dec_* est_ready pt_in* est_valid est_first est_last est_data* pt_out*}] {
    dict set budget_ports [get_full_name $port] 1
}

proc check_port_paths {label inputs outputs} {
    global budget_ports
    set ends [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]]
    foreach end $ends {
        if {[dict exists $budget_ports [get_full_name $end]]} {
            error "skew: $label lies on a path of port [get_full_name $end]"
        }
    }
}

set rows {}
proc log_row {item read far_setup far_hold next amount limit slow fast} {
    global rows
    lappend rows [format "%-24s %8.3f %9.3f %9.3f %9.3f %8.3f %8.3f %+8.3f %+8.3f" \
        $item $read $far_setup $far_hold $next $amount $limit $slow $fast]
}

set checks {}
proc log_check {item read far_setup far_hold next} {
    global checks
    lappend checks [format "%-24s %8.3f %9.3f %9.3f %9.3f" $item $read $far_setup $far_hold $next]
}

# ------------------------------------------------------------------------------
# Early read clocks of the two-port SRAMs
# ------------------------------------------------------------------------------

# Port A of each two-port SRAM reads and port B writes, so the read port is
# found as the one whose data output drives loads. Only its clock pin moves.
# Its leaf buffer is fed from a net higher in the tree, which keeps the pin's
# slew and the fanout of every tree net.
proc read_port {inst} {
    foreach port {A B} {
        set dout [$inst findITerm ${port}_DOUT\[0\]]
        if {$dout ne "NULL" && [$dout getNet] ne "NULL" && [sink_count [$dout getNet]] > 0} {
            return $port
        }
    }
    error "skew: [$inst getName] has no read port with loads"
}

proc early_read_clock {inst} {
    global block read_margin hold_margin early_range fast_ratio fanout_limit
    set port  [read_port $inst]
    set name  [$inst getName]
    set clock [$inst findITerm ${port}_CLK]
    set pin   [sta_pin $clock]

    check_port_paths $name/${port}_CLK [get_pins $name/${port}_* -filter "direction == input"] \
        [get_pins $name/${port}_DOUT*]

    set loads [get_fanout -from [get_pins $name/${port}_DOUT*] -endpoints_only]
    set registers [get_cells -of_objects $loads]
    set read      [path_slack -from $pin -to $registers -path_delay max -scenes slow]
    set far_setup [path_slack -to [get_pins $name/${port}_* -filter "direction == input"] -path_delay max -scenes slow]
    set far_hold  [path_slack -from $pin -path_delay min -scenes fast]
    set next      [path_slack -from $registers -path_delay max -scenes slow]

    set wanted [expr {min(max($read_margin - $read, [lindex $early_range 0]), [lindex $early_range 1])}]
    set limit  [expr {min([lindex $early_range 1], $far_setup - $read_margin,
                          ($far_hold - $hold_margin) / $fast_ratio)}]

    set leaf [$clock getNet]
    if {[sink_count $leaf] != 1} {
        error "skew: the leaf net [$leaf getName] of $name/${port}_CLK has other sinks"
    }
    set buffer [[driver_of $leaf] getInst]
    set input  [$buffer findITerm A]
    set here   [pin_latency [sta_pin $input] clk slow]

    # Nets above the leaf buffer, with the arrival that each would give
    set choices {}
    set net [tree_input [$input getNet]]
    while {$net ne "" && [driver_of $net] ne ""} {
        set gain [expr {$here - [pin_latency [sta_pin [driver_of $net]] clk slow]}]
        lappend choices [list $gain $net]
        set net [tree_input $net]
    }

    # The smallest step that reaches the wanted amount, else the largest
    # within the limit
    set chosen ""
    foreach choice [lsort -real -index 0 $choices] {
        lassign $choice gain net
        if {$gain > $limit} {
            break
        }
        if {[sink_count $net] >= $fanout_limit} {
            continue
        }
        set chosen $choice
        if {$gain >= $wanted} {
            break
        }
    }
    if {$chosen eq ""} {
        error "skew: no tree net above [$buffer getName] within [format %.3f $limit] ns"
    }

    set before_slow [pin_latency $pin clk slow]
    set before_fast [pin_latency $pin clk fast]
    $input disconnect
    $input connect [lindex $chosen 1]
    estimate_parasitics -placement
    set slow [expr {[pin_latency $pin clk slow] - $before_slow}]
    set fast [expr {[pin_latency $pin clk fast] - $before_fast}]

    puts [format "skew: %s now fed from %s, %d level(s) higher" [$buffer getName] [[lindex $chosen 1] getName] \
        [expr {[lsearch -exact [lmap choice $choices { lindex $choice 1 }] [lindex $chosen 1]] + 1}]]
    log_row "$name/${port}_CLK" $read $far_setup $far_hold $next $wanted $limit $slow $fast
    return [list $name/${port}_CLK $pin $registers]
}

# ------------------------------------------------------------------------------
# Late sample read registers
# ------------------------------------------------------------------------------

# The registers are grouped by the SRAM that drives their data pins. Each leaf
# net gets its own buffer in front of the group's pins on it, so no net gains
# a sink and the fanout limit holds.
proc late_registers {macro registers} {
    global block read_margin hold_margin late_limit late_cell fast_ratio
    set name [$macro getName]
    set pins [lmap register $registers { get_pins [get_full_name $register]/CLK }]
    check_port_paths "the registers of $name" \
        [get_pins -of_objects $registers -filter "direction == input"] \
        [get_pins -of_objects $registers -filter "direction == output"]

    set source    [get_pins $name/A_CLK]
    set read      [path_slack -from $source -to $registers -path_delay max -scenes slow]
    set far_setup [path_slack -from $registers -path_delay max -scenes slow]
    set far_hold  [path_slack -to $registers -path_delay min -scenes fast]

    set wanted [expr {$read_margin - $read}]
    set limit  [expr {min($late_limit, $far_setup - $read_margin, ($far_hold - $hold_margin) / $fast_ratio)}]
    set before_slow [mean_latency $pins slow]
    set before_fast [mean_latency $pins fast]
    set group [lindex [split [get_full_name [lindex $registers 0]] {[}] 0]
    if {$wanted <= 0} {
        puts [format "skew: %s keeps its clock, read slack %.3f ns" $group $read]
        log_row $group $read $far_setup $far_hold $far_setup 0.0 $limit 0.0 0.0
        return
    }

    set leaves {}
    foreach pin $pins {
        dict lappend leaves [[[$block findITerm [get_full_name $pin]] getNet] getName] $pin
    }

    # One stage of buffers; a second only where the first fell short and
    # another of the same size stays within the limit
    set buffers {}
    set slow 0.0
    while {$slow < $wanted} {
        set stage [expr {[llength $buffers] / [dict size $leaves] + 1}]
        if {$stage > 1 && $slow + $slow / ($stage - 1) > $limit} {
            break
        }
        foreach {leaf group_pins} $leaves {
            lappend buffers [insert_buffer -buffer_cell $late_cell -load_pins $group_pins \
                -buffer_name skew_[string map {. _} $group] -net_name skew_[string map {. _} $group]]
        }
        estimate_parasitics -placement
        set slow [expr {[mean_latency $pins slow] - $before_slow}]
    }
    if {$slow > $limit} {
        error [format "skew: one stage delays %s by %.3f ns, over the limit of %.3f ns" $group $slow $limit]
    }
    set_dont_touch $buffers
    set fast [expr {[mean_latency $pins fast] - $before_fast}]

    puts [format "skew: %s behind %d cells of %s on %d leaf nets" $group [llength $buffers] $late_cell [dict size $leaves]]
    log_row $group $read $far_setup $far_hold $far_setup $wanted $limit $slow $fast
    return $buffers
}

# ------------------------------------------------------------------------------
# Apply
# ------------------------------------------------------------------------------

set moved_clocks {}
if {"sram_read_early" in $::env(SKEW_PLAN)} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master findMTerm A_CLK] ne "NULL" && [$master findMTerm B_CLK] ne "NULL"} {
            lappend moved_clocks [early_read_clock $inst]
        }
    }
}

# Sample read registers, such as u_capture.s0_q[12]
set late_buffers {}
set late_groups  {}
if {"sample_read_late" in $::env(SKEW_PLAN)} {
    set groups {}
    foreach register [get_cells u_capture.s*_q*] {
        if {![regexp {^u_capture\.s[0-9]+_q\[} [get_full_name $register]]} {
            continue
        }
        set driver [driver_of [[$block findITerm "[get_full_name $register]/D"] getNet]]
        if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
            error "skew: [get_full_name $register] is not loaded from an SRAM"
        }
        dict lappend groups [[$driver getInst] getName] $register
    }
    if {![dict size $groups]} {
        error "skew: no sample read registers"
    }
    dict for {macro registers} $groups {
        lappend late_groups [list $macro $registers]
        lappend late_buffers {*}[late_registers [$block findInst $macro] $registers]
    }
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Log
# ------------------------------------------------------------------------------

# Slacks in ns: the read path, the far side of the moved pin at setup (slow)
# and hold (fast), and the stage after the read registers
puts "skew: planned skew, before"
puts [format "skew: %-24s %8s %9s %9s %9s %8s %8s %8s %8s" item read "far setup" "far hold" next amount limit slow fast]
foreach row $rows {
    puts "skew: $row"
}

foreach moved $moved_clocks {
    lassign $moved label pin registers
    set name [lindex [split $label /] 0]
    set port [string index [lindex [split $label /] 1] 0]
    log_check $label \
        [path_slack -from $pin -to $registers -path_delay max -scenes slow] \
        [path_slack -to [get_pins $name/${port}_* -filter "direction == input"] -path_delay max -scenes slow] \
        [path_slack -from $pin -path_delay min -scenes fast] \
        [path_slack -from $registers -path_delay max -scenes slow]
}
foreach group $late_groups {
    lassign $group macro registers
    log_check [lindex [split [get_full_name [lindex $registers 0]] {[}] 0] \
        [path_slack -from [get_pins $macro/A_CLK] -to $registers -path_delay max -scenes slow] \
        [path_slack -from $registers -path_delay max -scenes slow] \
        [path_slack -to $registers -path_delay min -scenes fast] \
        [path_slack -from $registers -path_delay max -scenes slow]
}
puts "skew: planned skew, after"
foreach check $checks {
    puts "skew: $check"
}
puts [format "skew: %d buffers added, design setup %.3f ns slow, hold %.3f ns fast before repair" \
    [llength $late_buffers] [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
