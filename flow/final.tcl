# ------------------------------------------------------------------------------
# final.tcl   Hand-off views and final reports
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set reports  $::env(REPORTS_DIR)
set out      [file rootname $::env(DB_OUT)]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Fill is drawn into the merged GDS (flow/fill.py), where the real shapes of
# the cells and SRAMs set its keep-outs, so the database and the DEF carry none.
# The netlist holds the logic alone, without fill cells and antenna diodes,
# for simulation and equivalence. Each mode's constraints are written with the
# tree's reference pins in place.
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} \
    $::env(NETLIST_OUT)
foreach mode {func shift} {
    set_mode $mode
    write_sdc $out.$mode.sdc
}
set_mode func

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Timing sees the extracted wires only once they are read back as SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

set scenes {slow fast shift_slow shift_fast}
set summary [open $reports/final_summary.txt w]
foreach scene $scenes {
    set line [format "%-10s setup %7.3f  hold %7.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    puts $summary $line
    puts "final: $line"
}
close $summary

report_tns -digits 3
report_design_area
write_clock_report $reports/clock_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 -scenes $scenes > $reports/final_hold.rpt
check_antennas -report_file $reports/antenna.rpt
