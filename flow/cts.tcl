# ------------------------------------------------------------------------------
# cts.tcl   Clock trees, then setup and hold repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set reports  $::env(REPORTS_DIR)
set block    [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the trees too, so leaf clusters hold at
# most 8 sinks. A set distance between buffers only made the tree deeper here
# (24 levels against 9), so the builder chooses it.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets count from the mean arrival at the registers, which is known
# only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]

report_clock_skew > $reports/cts_skew.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# The SRAMs ask for more hold at their inputs than their views show, so their
# clock pins carry extra hold uncertainty. The other registers keep the
# constraints' 0.05 ns.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {_CLK$} [[$iterm getMTerm] getName]]} {
                set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_SLACK_MARGIN)}] \
                    [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold.rpt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
