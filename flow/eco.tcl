# ------------------------------------------------------------------------------
# eco.tcl   Change on a routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set reports  $::env(REPORTS_DIR)
set block    [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Sign-off's parasitics, where given, time the change as sign-off does.
if {[info exists ::env(ECO_SPEF)]} {
    foreach {corner spef} $::env(ECO_SPEF) {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# The change itself is a script of the ECO, or else a timing repair.
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
} else {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold
}

# Unchanged cells stay where they are, so only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Wires of every net that touches a new, moved or resized cell are rerouted.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

read_sdc $::env(SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/eco_hold.rpt
