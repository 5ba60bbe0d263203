# ------------------------------------------------------------------------------
# modes.tcl   Both timing modes on the built clock tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so each SDC is
# read again once the tree stands. Mode shift adds the scan ports, which only
# it budgets.
set ::clock_tree_built 1

# Only the notes that a second mode brings are expected here (the first mode
# starts anew, a mode has two scenes), so any other warning stops the stage.
# The capture also swallows an error, which the flag at its end catches.
set ::modes_read 0
with_output_to_variable messages {
    set_mode func
    read_sdc $::env(SDC_FILE)

    set_mode shift
    define_scene shift_slow -mode shift -liberty [lmap lib [get_libs *_slow_*] { get_name $lib }]
    define_scene shift_fast -mode shift -liberty [lmap lib [get_libs *_fast_*] { get_name $lib }]
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_mode func
    set ::modes_read 1
}
puts -nonewline $messages
if {!$::modes_read} {
    error "modes: the constraints stopped with an error"
}
foreach line [split $messages \n] {
    if {[regexp -nocase {warning} $line] && ![regexp {STA-(1556|3451)} $line]} {
        error "modes: the constraints read with warnings"
    }
}
