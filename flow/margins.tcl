# ------------------------------------------------------------------------------
# margins.tcl   Repair margins of the flow on top of both modes
# ------------------------------------------------------------------------------

# Mode func keeps the scan controls free here. Held at 0, they would let the
# repairs treat every scan input and test mux arm as unused, and the shift
# paths would get no hold repair.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]

# The router's timer credits the spread of aclk's source latency as common
# clock path on paths that start and end on aclk, and sign-off does not. Hold
# on those paths, the AXI ports included, is therefore repaired with that
# spread as extra uncertainty.
with_output_to_variable text {
    report_arrival -scene slow -digits 5 [get_ports aclk]
}
if {![regexp {\(aclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> source_early source_late]} {
    error "margins: no source latency of aclk"
}
set aclk_spread [expr {$source_late - $source_early}]

# The SRAMs ask for more hold at their inputs than their views show, so their
# clock pins carry extra hold uncertainty. The other registers keep the
# constraints' 0.05 ns.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {_CLK$} [[$iterm getMTerm] getName]]} {
                lappend sram_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}

foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $aclk_spread}] -from [get_clocks aclk] -to [get_clocks aclk]
    set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_SLACK_MARGIN)}] [get_pins $sram_clock_pins]
}
set_mode func
