# ------------------------------------------------------------------------------
# eco_route.tcl   Incremental routing, antennas and fill of the ECO
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] eco_legalize.tcl]

set reports  $::env(REPORTS_DIR)
set block    [ord::get_db_block]
set bottom   $::env(MIN_ROUTING_LAYER)
set top      $::env(MAX_ROUTING_LAYER)
set scenes   {slow fast shift_slow shift_fast}

# Settings of the tool's own, such as the source of its wire estimates, come
# from the tool layer.
if {[info exists ::env(PNR_STAGE_SETUP)]} {
    eval $::env(PNR_STAGE_SETUP)
}

# Global routing settings of the released routing stage
set_routing_layers -signal $bottom-$top
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Every cell placed so far stays where it is, so only diodes move from here on.
set placed [eco_snapshot]

proc violations {file} {
    if {![file exists $file]} {
        error "eco_route: the router wrote no report $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type:} $text]
    if {!$count && [string trim $text] ne ""} {
        error "eco_route: $file holds no violation the stage can count"
    }
    return $count
}

# ------------------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------------------

# The nets whose pins changed lose their wires, and the global router gives
# them new guides around the wiring that stays.
set channel [open $::env(ECO_NETS_IN)]
set names [split [string trim [read $channel]] \n]
close $channel

global_route -start_incremental
set cleared 0
set missing 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr missing
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
global_route -end_incremental
puts "eco_route: [llength $names] nets to route, $cleared with wires taken off, $missing removed by the patch"

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

# A report left by an earlier run must not stand for this one.
file delete -force $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Each round places diodes where the router's bridges did not cure a net,
# legalizes them around the locked cells and routes again.
set round 0
set diodes 0
while {[set antennas [check_antennas -report_file $reports/antenna.rpt]] > 0} {
    if {[incr round] > 3} {
        error "eco_route: $antennas antenna violations after three rounds of repair"
    }
    repair_antennas sg13g2_antennanp -diode_only
    eco_legalize $placed
    global_connect
    file delete -force $reports/drc.rpt
    detailed_route -output_drc $reports/drc.rpt \
        -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
set router_violations [violations $reports/drc.rpt]
if {$router_violations} {
    error "eco_route: $router_violations violations left by the router"
}
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]] && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
    }
}
puts "eco_route: router clean, antennas clean after $round rounds with $diodes diodes"

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

# The gaps that the new cells left go to new fill cells of the released
# masters. Fill cells alone, as the kit's decap cells break rule M1.b.
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set moved [eco_moved_cells $placed]
if {[llength $moved]} {
    error "eco_route: [llength $moved] placed cells moved or resized: [join [lrange $moved 0 9] {, }]"
}
set fillers 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
        incr fillers
    }
}
puts "eco_route: $fillers fill cells added in the gaps"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

set spef [file rootname $::env(DB_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef
read_spef $spef
set summary [open $reports/eco_route_summary.txt w]
puts $summary [format "Nets routed again                   %5d" [llength $names]]
puts $summary [format "  with released wires taken off     %5d" $cleared]
puts $summary [format "  removed by the patch              %5d" $missing]
puts $summary [format "Router violations                   %5d" $router_violations]
puts $summary [format "Antenna repair rounds               %5d" $round]
puts $summary [format "Diodes added                        %5d" $diodes]
puts $summary [format "Fill cells added in the gaps        %5d" $fillers]
puts $summary [format "Placed cells moved or resized       %5d" [llength $moved]]
puts $summary "\nWorst slack on extracted wires (ns)\n"
foreach scene $scenes {
    set line [format "%-10s setup %7.3f  hold %7.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    puts $summary "  $line"
    puts "eco_route: $line"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_route_electrical.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -scenes $scenes > $reports/eco_route_hold.rpt
