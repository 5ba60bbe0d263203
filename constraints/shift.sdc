# ------------------------------------------------------------------------------
# shift.sdc   Scan shift mode of the CIR tracker
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]

# aclk keeps the offset of the divider outside the block, 0.14 to 0.45 ns
# after clk, which matters to hold between the domains.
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

# Test mode bypasses the reset synchronizers and blocks the SRAM enables.
set_case_analysis 1 [get_ports test_mode]
# Every flip-flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# scan chains
set_input_delay  {*}$core -max 16.0 [get_ports scan_in]
set_input_delay  {*}$core -min 0.00 [get_ports scan_in]
set_output_delay {*}$core -max 16.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.00 [get_ports scan_out]

# samples, decisions, estimate and pass-through
set_input_delay  {*}$core -max 16.0 [get_ports {smp_* dec_* est_ready pt_in}]
set_input_delay  {*}$core -min 0.00 [get_ports {smp_* dec_* est_ready pt_in}]
set_output_delay {*}$core -max 16.0 [get_ports {est_valid est_first est_last est_data pt_out}]
set_output_delay {*}$core -min 0.00 [get_ports {est_valid est_first est_last est_data pt_out}]

# AXI4-Lite
set_input_delay  {*}$axi  -max 16.0 [get_ports -filter "direction == input" axi_*]
set_input_delay  {*}$axi  -min 0.00 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$axi  -max 16.0 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi  -min 0.00 [get_ports -filter "direction == output" axi_*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In test mode rst_n drives the core flip-flops' resets straight from the port
# and is not clocked, so its tree is bounded to one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
# The tester holds rst_n still while it shifts, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# In test mode aresetn drives the AXI flip-flops' resets straight from the port
# and is not clocked, so its tree is bounded to one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports aresetn]
# The tester holds aresetn still while it shifts, so it has no hold check.
set_false_path -hold -from [get_ports aresetn]
