# ------------------------------------------------------------------------------
# place.tcl   Placement, scan stitching, repair and reports
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set reports  $::env(REPORTS_DIR)
set density  $::env(PLACE_DENSITY)
set block    [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

# A placement by wire length alone orders the chains. They are stitched before
# the ports get their buffers, so that each chain meets its scan ports directly.
global_placement -density $density
source [file join [file dirname [info script]] stitch.tcl]
buffer_ports

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

if {$::env(GPL_TIMING_DRIVEN)} {
    global_placement -skip_initial_place -timing_driven -density $density
} else {
    global_placement -skip_initial_place -density $density
}

# The scan_en tree is built on the final global placement and before any
# repair, which leaves its buffers and nets alone.
source [file join [file dirname [info script]] scan_enable.tcl]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The placement, the supplies and the constraints are held here, so that a
# broken layout or a gap in the constraints stops the flow before routing.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "place: $unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "place: the grid of $net is broken"
    }
}

with_output_to_variable findings {
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
    puts $findings
    error "place: the constraints leave clocks or loops unresolved"
}

# An endpoint that only a set_max_delay bounds counts as constrained, as the
# reset synchronizers' first stages are. Scan inputs and outputs are timed in
# scan shift, so the functional mode may leave them free.
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints
}
set untimed {}
foreach line [split $findings \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && ![regexp {^scan_out\[|/SCD$} $name]} {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        if {$object eq "" || [get_property $object slack_max] eq "INF"} {
            lappend untimed $name
        }
    }
}
if {[llength $untimed]} {
    error "place: [llength $untimed] endpoints are unconstrained, such as [lrange $untimed 0 4]"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    foreach {kind pattern} {
        registers    {^sg13g2_s?df}
        clock_gates  {^sg13g2_s?lgcp}
        buffers      {^sg13g2_(buf|dlygate)}
        ties         {^sg13g2_tie}
    } {
        if {[regexp $pattern $name]} {
            dict incr counts $kind
        }
    }
}

set summary [open $reports/place_summary.txt w]
foreach kind {cells registers clock_gates buffers ties macros} {
    puts $summary [format "%-12s %8d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $summary [format "%-12s %8.3f" setup_wns [sta::worst_slack -max]]
puts $summary [format "%-12s %8.3f" setup_tns [sta::total_negative_slack -max]]
close $summary

report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
