# ------------------------------------------------------------------------------
# cts.tcl   Clock trees, aclk delay, setup and hold repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set reports  $::env(REPORTS_DIR)
set block    [ord::get_db_block]

# Settings of the tool's own, such as the source of its wire estimates, come
# from the tool layer.
if {[info exists ::env(PNR_STAGE_SETUP)]} {
    eval $::env(PNR_STAGE_SETUP)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the trees too, so leaf clusters hold at
# most 8 sinks. The tool layer adds a skew bound of the builder's own, without
# which the SRAMs were clocked up to 0.5 ns early to lend their read paths time.
set tree_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# aclk against clk
# ------------------------------------------------------------------------------

# The aclk tree reaches 70 registers and is about 1 ns shorter than the clk
# tree. Delay cells at its root hold it back until the registers on the two
# sides of the crossing see the same insertion delay at the slow corner, so
# that they keep the 0.14 to 0.45 ns that the constraints give at the ports.
set clk_side  [boundary_registers clk aclk]
set aclk_side [boundary_registers aclk clk]
proc boundary_gap {corner} {
    global clk_side aclk_side
    expr {[mean [latencies $clk_side clk $corner]] - [mean [latencies $aclk_side aclk $corner]]}
}

set delay_cells {}
set gap  [boundary_gap slow]
set step 0.0
while {$gap > $step / 2} {
    set root [[$block findBTerm aclk] getNet]
    set cell [insert_buffer -net [$root getName] -buffer_cell $::env(CLOCK_DELAY_CELL) \
        -buffer_name aclk_delay -net_name aclk_delay]
    lappend delay_cells $cell
    estimate_parasitics -placement
    set step [expr {$gap - [boundary_gap slow]}]
    set gap  [expr {$gap - $step}]
    if {$step <= 0} {
        error "cts: a delay cell on the aclk root did not delay aclk"
    }
}
set_dont_touch $delay_cells
puts [format "cts: %d cells of %s on the aclk root, boundary gap %+.3f ns slow, %+.3f ns fast" \
    [llength $delay_cells] $::env(CLOCK_DELAY_CELL) $gap [boundary_gap fast]]
detailed_placement

# ------------------------------------------------------------------------------
# Planned skew
# ------------------------------------------------------------------------------

# A grade whose plan clocks some SRAM ports or registers apart from the tree's
# balance names that plan in SKEW_PLAN.
if {[info exists ::env(SKEW_PLAN)] && $::env(SKEW_PLAN) ne ""} {
    source [file join [file dirname [info script]] skew.tcl]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] margins.tcl]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold
detailed_placement

# A revision that trades spare setup slack for power names the slack that
# every path must keep in RECOVER_POWER_MARGIN. It stays above the effect of
# the metal fill, which sign-off's extraction does not see.
if {$::env(RECOVER_POWER_MARGIN) ne ""} {
    repair_timing -recover_power 100 -setup_margin $::env(RECOVER_POWER_MARGIN)
    repair_timing -hold
    detailed_placement
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
    puts [format "cts: %-10s setup %7.3f  hold %7.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_tns -digits 3
write_clock_report $reports/clock_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 \
    -scenes {slow fast shift_slow shift_fast} > $reports/cts_hold.rpt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
