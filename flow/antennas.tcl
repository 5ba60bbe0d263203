# ------------------------------------------------------------------------------
# antennas.tcl   Antenna repair on detailed routes until the check is clean
# ------------------------------------------------------------------------------

# Each round places diodes where bridges did not cure a net and routes again.
# The stage stops if three rounds leave a violation.
set round 0
while {[set violations [check_antennas -report_file $reports/antenna.rpt]] > 0} {
    if {[incr round] > 3} {
        error "antennas: $violations violations after three rounds of repair"
    }
    repair_antennas sg13g2_antennanp
    detailed_placement
    global_connect
    detailed_route -output_drc $reports/drc.rpt \
        -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
puts "antennas: clean after $round rounds of repair"
