# ------------------------------------------------------------------------------
# gating_report.tcl   Flip-flops behind clock gates, by unit
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A missing or unreadable input ends the report with status 2.
if {[catch {
    foreach name {GATING_DEF TECH_LEF CELL_LEF SRAM_LEFS CELL_LIB_SLOW SRAM_LIBS_SLOW} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    set def $::env(GATING_DEF)
    if {![file readable $def]} {
        error "no layout $def"
    }
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
        read_liberty $lib
    }
    read_def $def
} message]} {
    puts "ERROR inputs: $message"
    exit 2
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------

# A clock pin is followed back through buffers, delay cells and inverters. The
# first clock gate on the way marks the flip-flop as gated, and the trace goes
# on through the gate's clock input to the port.
proc repeater_input {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc trace_clock {net} {
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        set inst  [$driver getInst]
        set input [repeater_input $inst]
        if {$input eq "" && [[$driver getMTerm] getName] eq "GCLK"} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set input [$inst findITerm CLK]
        }
        if {$input eq ""} {
            error "net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]),\
                   which is neither a repeater nor a clock gate"
        }
        if {[$input getNet] eq "NULL"} {
            error "[$inst getName] has no net on its input"
        }
        set net [$input getNet]
    }
    error "clock trace from net [$net getName] does not end at a port"
}

proc unit_of {name} {
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return "(top)"
}

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

set problems   {}
set registers  0
set total      {}
set gated      {}
set bank       {}
set by_port    {}
set gate_count {}
foreach cell [get_cells -quiet [all_registers -edge_triggered -cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr registers
    set unit [unit_of [$inst getName]]
    dict incr total $unit
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        lappend problems "[$inst getName] has no clock net"
        continue
    }
    if {[catch {trace_clock [$clock getNet]} found]} {
        lappend problems "[$inst getName]: $found"
        continue
    }
    lassign $found port gate
    dict incr by_port $port
    if {$gate ne ""} {
        dict incr gated $unit
        dict incr bank $gate
    }
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates [$inst getName]
        dict incr gate_count [unit_of [$inst getName]]
        if {![dict exists $bank [$inst getName]]} {
            lappend problems "clock gate [$inst getName] drives no flip-flop"
        }
    }
}

if {$registers == 0} {
    lappend problems "no flip-flop found in $def"
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
        puts "ERROR trace: $problem"
    }
    if {[llength $problems] > 10} {
        puts "ERROR trace: and [expr {[llength $problems] - 10}] more"
    }
    puts "gating report: failed on [llength $problems] of the traces, no figures"
    exit 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc count {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc row {label flops gated gates} {
    set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
    puts [format "%-16s %10d %8d %8.1f%% %6d" $label $flops $gated $share $gates]
}

puts "layout $def"
puts [format "%-16s %10s %8s %9s %6s" unit flip-flops gated share gates]
set units [lsort [dict keys $total]]
foreach unit [dict keys $gate_count] {
    if {$unit ni $units} {
        lappend units $unit
    }
}
foreach unit $units {
    row $unit [count $total $unit] [count $gated $unit] [count $gate_count $unit]
}
set all_gated [tcl::mathop::+ 0 {*}[dict values $gated]]
row total $registers $all_gated [llength $gates]

dict for {port flops} $by_port {
    puts [format "clock %-10s %10d flip-flops" $port $flops]
}

if {[dict size $bank]} {
    set sizes [lsort -integer -stride 2 -index 1 $bank]
    lassign [lrange $sizes 0 1] smallest smallest_size
    lassign [lrange $sizes end-1 end] largest largest_size
    puts "smallest bank $smallest_size flip-flops behind $smallest"
    puts "largest bank  $largest_size flip-flops behind $largest"
}
