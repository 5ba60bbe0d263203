# ------------------------------------------------------------------------------
# route.tcl   Global and detailed routing, antennas, fill
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set reports  $::env(REPORTS_DIR)
set block    [ord::get_db_block]
set rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Metal1 to TopMetal1 only, as TopMetal2 belongs to the chip. Metal2 carries
# most pin escapes and is derated hardest, which more than halves the
# detailed routing time against one flat derating.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -ratio_margin 30 -iterations 5
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

check_antennas -report_file $reports/antenna.rpt

# Fill cells alone, as the kit's decap cells break rule M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# The fill rules cover TopMetal2 too, which belongs to the chip, so the fill
# put there is taken out again.
density_fill -rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
        odb::dbFill_destroy $fill
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

read_sdc $::env(SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/route_hold.rpt
