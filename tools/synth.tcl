# ------------------------------------------------------------------------------
# synth.tcl   Synthesis of the CIR tracker with gatesyn
# ------------------------------------------------------------------------------

# Words after the script name are key=value settings and then the RTL files in
# order. Liberty files come as lib=FILE, standard cells first and macros last,
# since the first library sets the units.
set top      cir_tracker
set lanes    32
set threads  8
set out      build/synth
set sdc      constraints/func.sdc
set sdc_dir  /opt/signoff
set libs     {}
set lefs     {}
set files    {}
foreach word $argv {
    if {[regexp {^(lib|lef)=(.+)$} $word -> key value]} {
        lappend ${key}s $value
    } elseif {[regexp {^(top|lanes|threads|out|sdc|sdc_dir)=(.+)$} $word -> key value]} {
        set $key $value
    } else {
        lappend files $word
    }
}
if {![llength $files] || ![llength $libs]} {
    error "synth.tcl needs lib=FILE words and the RTL files"
}
file mkdir $out

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lib $libs {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}

# Every flip-flop is a sg13g2_dfrbpq_1, so that the scan swap after the
# floorplan is one for one onto sg13g2_sdfrbpq_1. Physical-only cells, delay
# cells, latches, three-state drivers and the clock gate without a test
# enable are never chosen here.
set_dont_use {
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
    sg13g2_dlygate4sd*
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count, because the sign-off RTL
# check pairs them one to one with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top -parameter LANES=$lanes {*}$files
link_design

# Clock gates that the RTL places stay as placed, also where always enabled.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir $sdc_dir $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results                > $out/results.txt
report_cell_usage             > $out/cell_usage.txt
report_estimate               > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set count [dict create cells 0 buffers 0 ties 0 flip_flops 0 clock_gates 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count cells
    if {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr count ties
    } elseif {[string match sg13g2_dfrbpq* $master]} {
        dict incr count flip_flops
    } elseif {$master eq "sg13g2_slgcp_1"} {
        dict incr count clock_gates
    }
}
dict set count logic_cells [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]

set report [open $out/counts.txt w]
puts $report [format "%-14s %7d" lanes $lanes]
foreach key {cells buffers ties logic_cells flip_flops clock_gates} {
    puts $report [format "%-14s %7d" $key [dict get $count $key]]
}
close $report
