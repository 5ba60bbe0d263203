# ------------------------------------------------------------------------------
# eco.tcl   Last timing and antenna repairs on the routed layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] margins.tcl]

set reports  $::env(REPORTS_DIR)
set block    [ord::get_db_block]
set bottom   $::env(MIN_ROUTING_LAYER)
set top      $::env(MAX_ROUTING_LAYER)
set rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef     [file rootname $::env(DB_OUT)].spef
set scenes   {slow fast shift_slow shift_fast}

# Settings of the tool's own, such as the source of its wire estimates, come
# from the tool layer.
if {[info exists ::env(PNR_STAGE_SETUP)]} {
    eval $::env(PNR_STAGE_SETUP)
}

set_routing_layers -signal $bottom-$top
define_process_corner -ext_model_index 0 X

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

# Timing sees the extracted wires only once they are read back as SPEF.
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
set failing {}
foreach scene $scenes {
    foreach side {max min} {
        set slack [sta::worst_slack -$side -scene $scene]
        if {$slack < 0} {
            lappend failing [format "%s %s %.3f" $scene $side $slack]
        }
    }
}
set antennas [check_antennas]

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

if {![llength $failing] && !$antennas && ![info exists ::env(ECO_EDITS)]} {
    puts "eco: timing met in every scene and antennas clean, so the layout stays as routed"
} else {
    if {[info exists ::env(ECO_EDITS)]} {
        puts "eco: applying $::env(ECO_EDITS)"
    } else {
        puts "eco: repairing [join $failing {, }] and $antennas antenna violations"
    }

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
    detailed_route -output_drc $reports/drc.rpt \
        -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    source [file join [file dirname [info script]] antennas.tcl]

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
foreach scene $scenes {
    puts [format "eco: %-10s setup %7.3f  hold %7.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -scenes $scenes > $reports/eco_hold.rpt
