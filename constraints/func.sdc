# ------------------------------------------------------------------------------
# func.sdc   Functional mode of the CIR tracker
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The block has two speed grades, one set of constraints: SPEED_GRADE, an
# environment variable, selects 115 (the default, releases 1.0 and 1.1) or 133
# (release 1.2). aclk is clk divided by two, and the port budgets keep their
# share of the core period, rounded up to 10 ps.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 115}]
set grades {
    115 {clk 8.695 aclk 17.39 smp 3.50 est 4.35 pt 4.70 axi 7.80}
    133 {clk 7.5   aclk 15.0  smp 3.02 est 3.76 pt 4.06 axi 6.73}
}
if {![dict exists $grades $speed_grade]} {
    error "func.sdc: no speed grade $speed_grade"
}
set grade [dict get $grades $speed_grade]

create_clock -name clk  -period [dict get $grade clk]  [get_ports clk]
create_clock -name aclk -period [dict get $grade aclk] [get_ports aclk]

# aclk is clk divided by two outside the block, and the divider puts every aclk
# edge 0.14 to 0.45 ns after its clk edge. Paths between the domains are timed
# as synchronous paths against this offset.
set_clock_latency -source -early 0.14 [get_clocks aclk]
set_clock_latency -source -late  0.45 [get_clocks aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation holds the test controls low, which selects the reset
# synchronizers, opens the SRAM enables and leaves clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every flip-flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set axi  [at_mean_arrival aclk]

# samples and decisions
set_input_delay  {*}$core -max [dict get $grade smp] [get_ports {smp_* dec_*}]
set_input_delay  {*}$core -min 0.00 [get_ports {smp_* dec_*}]

# estimate stream
set_input_delay  {*}$core -max [dict get $grade est] [get_ports est_ready]
set_input_delay  {*}$core -min 0.00 [get_ports est_ready]
set_output_delay {*}$core -max [dict get $grade est] [get_ports {est_valid est_first est_last est_data}]
set_output_delay {*}$core -min 0.00 [get_ports {est_valid est_first est_last est_data}]

# pass-through
set_input_delay  {*}$core -max [dict get $grade pt] [get_ports pt_in]
set_input_delay  {*}$core -min 0.00 [get_ports pt_in]
set_output_delay {*}$core -max [dict get $grade pt] [get_ports pt_out]
set_output_delay {*}$core -min 0.00 [get_ports pt_out]

# AXI4-Lite
set_input_delay  {*}$axi  -max [dict get $grade axi] [get_ports -filter "direction == input" axi_*]
set_input_delay  {*}$axi  -min 0.00 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$axi  -max [dict get $grade axi] [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi  -min 0.00 [get_ports -filter "direction == output" axi_*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the first stage of the core reset
# synchronizer, so the wire there is bounded to one core period.
set_max_delay -ignore_clock_latency [dict get $grade clk] -from [get_ports rst_n]
# The synchronizer may sample rst_n in any cycle, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# aresetn is asynchronous and reaches only the first stage of the AXI reset
# synchronizer, so the wire there is bounded to one aclk period.
set_max_delay -ignore_clock_latency [dict get $grade aclk] -from [get_ports aresetn]
# The synchronizer may sample aresetn in any cycle, so it has no hold check.
set_false_path -hold -from [get_ports aresetn]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# scan_in carries no data in this mode and has no budget here, so its wire to
# the first flip-flop of each chain is only bounded to one core period.
set_max_delay -ignore_clock_latency [dict get $grade clk] -from [get_ports scan_in]
# With scan_en low no flip-flop loads scan_in, so it has no hold check.
set_false_path -hold -from [get_ports scan_in]

# scan_out carries no data in this mode and has no budget here, so the wire
# from the last flip-flop of each chain is only bounded to one core period.
set_max_delay -ignore_clock_latency [dict get $grade clk] -to [get_ports scan_out]
# Nothing outside samples scan_out in this mode, so it has no hold check.
set_false_path -hold -to [get_ports scan_out]
