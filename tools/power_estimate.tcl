# ------------------------------------------------------------------------------
# power_estimate.tcl   Workload power of a layout before routing
# ------------------------------------------------------------------------------

set flow [file join [file dirname [info script]] .. flow]
set out  $::env(ESTIMATE_DIR)

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------

# setup.tcl defines the flow's two corners and reads their libraries in one
# go, and no corner can be added once a library is read. The typical corner
# is therefore appended to its define_corners and read there.
rename define_corners flow_define_corners
proc define_corners {args} {
    flow_define_corners {*}$args typical
    foreach lib [concat $::env(CELL_LIB_TYPICAL) $::env(SRAM_LIBS_TYPICAL)] {
        read_liberty -corner typical $lib
    }
}
source [file join $flow setup.tcl]
rename define_corners {}
rename flow_define_corners define_corners

# ------------------------------------------------------------------------------
# Clocks and wires
# ------------------------------------------------------------------------------

# Before the tree the clk port drives thousands of sinks and the clocks stay
# ideal. Once the tree stands, the constraints are read again with propagated
# clocks, as the flow's stages do.
set block [ord::get_db_block]
set clock_pins [llength [[[$block findBTerm clk] getNet] getITerms]]
set tree_built [expr {$clock_pins < 100}]
if {$tree_built} {
    source [file join $flow modes.tcl]
}
puts [format "power_estimate: %d pins on the clk port's net, clocks %s" $clock_pins \
    [expr {$tree_built ? "propagated" : "ideal"}]]

if {[info exists ::env(PNR_STAGE_SETUP)]} {
    eval $::env(PNR_STAGE_SETUP)
}

# On the routed 1.1 layout the placement estimate gave the clock and logic
# power within 2% of extracted wires, so no global route is run.
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# Sign-off's activity comes from a simulation of the netlist without delays,
# so glitches and the input ports' own nets are left out here as well.
if {![file isfile $::env(WORKLOAD_VCD)]} {
    error "power_estimate: no workload dump $::env(WORKLOAD_VCD)"
}
report_power_profile -input_vcd $::env(WORKLOAD_VCD) -scope cir_tracker_tb/dut -scene typical

with_output_to_variable annotation {
    report_activity_annotation
}
puts $annotation
if {![regexp {unannotated\s+0\s*$} [string trim $annotation]]} {
    error "power_estimate: pins are left without a simulated activity"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_power -scene typical -digits 4
report_power -scene typical -digits 4 > $out/power.rpt

set scene [sta::find_scene typical]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
write_verilog $out/[file rootname [file tail $::env(DB_IN)]].v

# Totals in mW, by group as in sign-off's figures
with_output_to_variable text {
    report_power -scene typical -digits 6
}
set figures {}
foreach {group key} {Sequential sequential Combinational combinational Clock clock Macro macro Pad pad Total ""} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "power_estimate: no $group line in report_power"
    }
    if {$key eq ""} {
        lappend figures power_mw [expr {$total * 1e3}] internal_power_mw [expr {$internal * 1e3}] \
            switching_power_mw [expr {$switching * 1e3}] leakage_power_mw [expr {$leakage * 1e3}]
    } else {
        lappend figures ${key}_power_mw [expr {$total * 1e3}]
    }
}

set summary [open $out/summary.txt w]
set json [open $out/figures.json w]
puts $summary [format "power_estimate: %s, placement parasitics, typical corner, workload %s" \
    $::env(DB_IN) $::env(WORKLOAD_VCD)]
set items {}
foreach {key value} $figures {
    puts $summary [format "  %-26s %8.3f" $key $value]
    lappend items [format "  \"%s\": %.6f" $key $value]
}
puts $json "{\n \"source\": \"power estimate of $::env(DB_IN)\",\n \"figures\": {\n[join $items ",\n"]\n }\n}"
close $summary
close $json
