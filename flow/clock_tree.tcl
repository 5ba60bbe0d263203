# ------------------------------------------------------------------------------
# clock_tree.tcl   Clock latency by register group, and its report
# ------------------------------------------------------------------------------

# Latency at a clock pin is the midpoint of its early and late arrival less
# that of the clock port, so the source latency and the derates drop out.
# Flip-flops set the mean of a clock, as in the port budgets, and the SRAM
# clock pins are measured against it.

set clock_corners {slow fast}

proc rising_arrival {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 5 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_tree: no rising $clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc pin_latency {pin clock corner} {
    lassign [rising_arrival $pin $clock $corner] early late
    lassign [rising_arrival [get_ports $clock] $clock $corner] source_early source_late
    expr {($early + $late - $source_early - $source_late) / 2.0}
}

proc latencies {pins clock corner} {
    lmap pin $pins { pin_latency $pin $clock $corner }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

# {flops {clock pins} macros {clock pins}} of one clock
proc clock_sinks {clock} {
    set block [ord::get_db_block]
    set sinks [dict create flops {} macros {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        dict lappend sinks [expr {[[$inst getMaster] isBlock] ? "macros" : "flops"}] $pin
    }
    return $sinks
}

proc register_clock_pin {pin} {
    return "[get_full_name [get_property $pin instance]]/CLK"
}

# Clock pins of the flip-flops of one clock that exchange data with those of
# the other, either way.
proc boundary_registers {clock other} {
    set own {}
    foreach pin [dict get [clock_sinks $clock] flops] {
        dict set own [get_full_name $pin] $pin
    }
    set found {}
    foreach start [get_fanin -to [all_registers -clock $other -data_pins] -startpoints_only] {
        if {[dict exists $own [get_full_name $start]]} {
            dict set found [get_full_name $start] 1
        }
    }
    foreach end [get_fanout -from [all_registers -clock $other -output_pins] -endpoints_only] {
        if {![get_property $end is_port] && [dict exists $own [register_clock_pin $end]]} {
            dict set found [register_clock_pin $end] 1
        }
    }
    lmap name [dict keys $found] { dict get $own $name }
}

# Clock pins of the flip-flops behind the budgeted data ports of one clock.
proc port_registers {clock inputs outputs} {
    set own {}
    foreach pin [dict get [clock_sinks $clock] flops] {
        dict set own [get_full_name $pin] $pin
    }
    set found {}
    foreach end [get_fanout -from $inputs -endpoints_only] {
        if {![get_property $end is_port] && [dict exists $own [register_clock_pin $end]]} {
            dict set found [register_clock_pin $end] 1
        }
    }
    foreach start [get_fanin -to $outputs -startpoints_only] {
        if {[dict exists $own [get_full_name $start]]} {
            dict set found [get_full_name $start] 1
        }
    }
    lmap name [dict keys $found] { dict get $own $name }
}

# Cells and nets of the tree that a port drives, through the cells that
# match a pattern: the cell count and a list of {net fanout level}.
proc port_tree {port through} {
    set block [ord::get_db_block]
    set nets  {}
    set cells 0
    set front [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net level
            set fanout 0
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    incr fanout
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr fanout
                set inst [$iterm getInst]
                if {![regexp $through [[$inst getMaster] getName]]} {
                    continue
                }
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$level + 1}]]
                    }
                }
            }
            lappend nets [list [$net getName] $fanout $level]
        }
        set front $next
    }
    list $cells $nets
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc write_clock_report {file} {
    global clock_corners
    set report [open $file w]

    set sinks [dict create clk [clock_sinks clk] aclk [clock_sinks aclk]]
    set ports [dict create \
        clk  [port_registers clk [get_ports {smp_* dec_* est_ready pt_in*}] \
                  [get_ports {est_valid est_first est_last est_data* pt_out*}]] \
        aclk [port_registers aclk [get_ports -filter "direction == input" axi_*] \
                  [get_ports -filter "direction == output" axi_*]]]
    set boundary [dict create \
        clk  [boundary_registers clk aclk] \
        aclk [boundary_registers aclk clk]]

    puts $report "Latency and skew at the flip-flops (ns)\n"
    puts $report [format "%-6s %-6s %8s %8s %8s %8s %8s" clock corner flops min mean max skew]
    foreach clock {clk aclk} {
        foreach corner $clock_corners {
            set values [latencies [dict get $sinks $clock flops] $clock $corner]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            dict set means $clock $corner [mean $values]
            puts $report [format "%-6s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner \
                [llength $values] $low [mean $values] $high [expr {$high - $low}]]
        }
    }

    puts $report "\nPort registers against the mean (ns)\n"
    puts $report [format "%-6s %-6s %10s %10s %10s" clock corner registers earliest latest]
    foreach clock {clk aclk} {
        foreach corner $clock_corners {
            set center  [dict get $means $clock $corner]
            set offsets [lmap value [latencies [dict get $ports $clock] $clock $corner] {
                expr {$value - $center}
            }]
            puts $report [format "%-6s %-6s %10d %+10.3f %+10.3f" $clock $corner [llength $offsets] \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }

    puts $report "\nSRAM clock pins against the mean of the flip-flops (ns)\n"
    puts $report [format "%-24s %-6s %8s %8s" pin corner latency offset]
    foreach pin [dict get $sinks clk macros] {
        foreach corner $clock_corners {
            set value [pin_latency $pin clk $corner]
            puts $report [format "%-24s %-6s %8.3f %+8.3f" [get_full_name $pin] $corner \
                $value [expr {$value - [dict get $means clk $corner]}]]
        }
    }

    puts $report "\nBoundary registers between clk and aclk (ns)\n"
    puts $report [format "%-6s %-6s %10s %8s %8s %8s" clock corner registers min mean max]
    foreach corner $clock_corners {
        foreach clock {clk aclk} {
            set values [latencies [dict get $boundary $clock] $clock $corner]
            dict set inner $clock $corner [mean $values]
            puts $report [format "%-6s %-6s %10d %8.3f %8.3f %8.3f" $clock $corner [llength $values] \
                [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
        }
    }

    # The source latency of aclk is its offset from clk at the ports, so equal
    # insertion delays leave the boundary registers the same window.
    puts $report "\nOffset of aclk after clk at the boundary registers (ns)\n"
    puts $report [format "%-6s %10s %10s %10s" corner insertion earliest latest]
    foreach corner $clock_corners {
        lassign [rising_arrival [get_ports aclk] aclk $corner] source_early source_late
        set gap [expr {[dict get $inner aclk $corner] - [dict get $inner clk $corner]}]
        puts $report [format "%-6s %+10.3f %10.3f %10.3f" $corner $gap \
            [expr {$source_early + $gap}] [expr {$source_late + $gap}]]
    }

    puts $report "\nWorst clock-pin slew over the corners (ns)\n"
    foreach clock {clk aclk} {
        set pins [concat [dict get $sinks $clock flops] [dict get $sinks $clock macros]]
        set slews [lmap pin $pins { get_property $pin slew_max }]
        puts $report [format "%-6s %8.3f" $clock [tcl::mathfunc::max {*}$slews]]
    }

    puts $report "\nTrees from the clock and scan control ports\n"
    puts $report [format "%-10s %8s %8s %8s %10s %8s" port nets cells levels "max fanout" sinks]
    foreach {port through} {
        clk        {^sg13g2_(buf|inv|dlygate|slgcp)}
        aclk       {^sg13g2_(buf|inv|dlygate|slgcp)}
        scan_en    {^sg13g2_(buf|inv|dlygate)}
        test_mode  {^sg13g2_(buf|inv|dlygate)}
    } {
        lassign [port_tree $port $through] cells nets
        set fanouts [lmap net $nets { lindex $net 1 }]
        set levels  [lmap net $nets { lindex $net 2 }]
        puts $report [format "%-10s %8d %8d %8d %10d %8d" $port [llength $nets] $cells \
            [expr {[tcl::mathfunc::max {*}$levels] + 1}] [tcl::mathfunc::max {*}$fanouts] \
            [expr {[tcl::mathop::+ {*}$fanouts] - $cells}]]
    }

    close $report
}
