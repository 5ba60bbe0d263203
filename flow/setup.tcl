# ------------------------------------------------------------------------------
# setup.tcl   Libraries, design, constraints and wire models
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The SRAMs' views come after the cells' in each corner.
define_corners slow fast

foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIBS_FAST)] {
    read_liberty -corner fast $lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[info exists ::env(DB_IN)] && $::env(DB_IN) ne ""} {
    read_db $::env(DB_IN)
} else {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# A constraint that names nothing only warns, so any warning here stops the
# stage.
with_output_to_variable messages {
    read_sdc $::env(SDC_FILE)
}
puts -nonewline $messages
if {[regexp -nocase {warning} $messages]} {
    error "setup: $::env(SDC_FILE) reads with warnings"
}

# The scan controls stay free through the flow. Held at 0, they would let the
# repairs treat every scan input and test mux arm as unused and move or drop
# it, and the shift paths would get no hold repair. Reports hold them again.
unset_case_analysis [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Wire models
# ------------------------------------------------------------------------------

# Metal1 to Metal5 and the default wires take the values correlated against
# the kit's extraction rules. TopMetal1 is not in that set, so its values come
# from the technology LEF (0.021 ohm/sq at 1.64 um, plate and edge capacitance).
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# Clock gates come only from the netlist, and the antenna, fill and decap cells
# are placed by their own steps.
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}
