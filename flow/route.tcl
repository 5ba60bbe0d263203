# ------------------------------------------------------------------------------
# route.tcl   Global and detailed routing, antennas, fill cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] margins.tcl]

set reports  $::env(REPORTS_DIR)
set bottom   $::env(MIN_ROUTING_LAYER)
set top      $::env(MAX_ROUTING_LAYER)

# Settings of the tool's own, such as the source of its wire estimates, come
# from the tool layer.
if {[info exists ::env(PNR_STAGE_SETUP)]} {
    eval $::env(PNR_STAGE_SETUP)
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Nothing goes above TopMetal1, which the chip's TopMetal2 grid sits on.
# Metal2 carries most pin escapes and is derated hardest, which more than
# halves the detailed routing time against one flat derating.
set_routing_layers -signal $bottom-$top
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold
detailed_placement
global_route -end_incremental

# Diodes go on the nets whose global routes already break the antenna rules,
# such as a long wire from a port, which has no driver diffusion. The margin
# keeps them clear of the limit once the detailed routes come, and the
# detailed router cures the rest with jumpers.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

source [file join [file dirname [info script]] antennas.tcl]

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

# Fill cells alone, as the kit's decap cells break rule M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# Timing sees the extracted wires only once they are read back as SPEF.
set spef [file rootname $::env(DB_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef
read_spef $spef
foreach scene {slow fast shift_slow shift_fast} {
    puts [format "route: %-10s setup %7.3f  hold %7.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 \
    -scenes {slow fast shift_slow shift_fast} > $reports/route_hold.rpt
