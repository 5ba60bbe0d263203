# ------------------------------------------------------------------------------
# check_views.tcl   Layout arrivals and input endpoints, model port slacks
# ------------------------------------------------------------------------------

set step   $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_OUT)

switch $corner {
    slow    { set cell_lib $::env(CELL_LIB_SLOW); set sram_libs $::env(SRAM_LIBS_SLOW) }
    fast    { set cell_lib $::env(CELL_LIB_FAST); set sram_libs $::env(SRAM_LIBS_FAST) }
    default { error "check_views: no corner named $corner" }
}

# The timer's own capture, because OpenROAD's capture to a variable loses the
# reports of ports.
proc report_text {args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} result]
    set text [sta::redirect_string_end]
    if {$status} {
        error $result
    }
    return $text
}

proc rising_arrival {clock pin} {
    set text [report_text report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "check_views: no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

switch $step {
    arrival {
        # ----------------------------------------------------------------------
        # Reference arrivals on the layout
        # ----------------------------------------------------------------------

        # The port budgets count from the clock's arrival at the register that
        # the sign-off helper picks, so each clock's reference register and
        # its early and late arrival are written out, with those at the port.
        foreach lib [concat $cell_lib $sram_libs] {
            read_liberty $lib
        }
        foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
            read_lef $lef
        }
        read_def $::env(VIEWS_DEF)
        read_spef $::env(VIEWS_SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(VIEWS_SDC)

        set channel [open $out w]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set words [at_mean_arrival $name]
            if {[lindex $words end-1] ne "-reference_pin"} {
                error "check_views: $name has no reference register"
            }
            set pin [lindex $words end]
            puts $channel [join [concat $name [get_property $clock period] \
                [rising_arrival $name [get_ports $name]] [rising_arrival $name $pin] \
                [list [get_full_name $pin]]] "\t"]
        }
        close $channel

        # Sign-off lists the worst path of each endpoint alone, so the check
        # needs the endpoint of each input's own worst path to tell whether
        # sign-off's figure for that input is its worst path.
        set channel [open $::env(VIEWS_ENDS) w]
        foreach port [all_inputs -no_clocks] {
            foreach side {max min} {
                set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
                if {[llength $ends] == 0} {
                    continue
                }
                set end [lindex $ends 0]
                puts $channel [join [list [get_full_name $port] $side [get_full_name [$end pin]] \
                    [sta::format_time [$end slack] 6]] "\t"]
            }
        }
        close $channel
    }
    top {
        # ----------------------------------------------------------------------
        # Model in a top of its own
        # ----------------------------------------------------------------------

        read_liberty $cell_lib
        read_liberty $::env(VIEWS_LIB)
        read_verilog $::env(VIEWS_TOP)
        link_design $::env(VIEWS_TOP_NAME)

        # Each budget moves from the reference register to a virtual clock
        # that carries its arrival. Inputs launch from it at the arrival of
        # the path's own side. A capture at the register takes the network
        # arrival of the path's side but the source arrival of the capture's
        # side, so outputs get a clock of their own.
        set channel [open $::env(VIEWS_ARRIVAL)]
        while {[gets $channel line] >= 0} {
            lassign [split $line "\t"] clock period source_early source_late early late
            set spread [expr {$source_late - $source_early}]
            create_clock -name ${clock}_in -period $period
            set_clock_latency -source -early $early [get_clocks ${clock}_in]
            set_clock_latency -source -late  $late  [get_clocks ${clock}_in]
            create_clock -name ${clock}_out -period $period
            set_clock_latency -source -early [expr {$late - $spread}]  [get_clocks ${clock}_out]
            set_clock_latency -source -late  [expr {$early + $spread}] [get_clocks ${clock}_out]
        }
        close $channel

        proc at_mean_arrival {clock} {
            list -clock ${clock}_in
        }
        rename set_output_delay layout_set_output_delay
        proc set_output_delay {args} {
            set at [lsearch -exact $args -clock]
            if {$at >= 0} {
                lset args $at+1 [regsub {_in$} [lindex $args $at+1] _out]
            }
            layout_set_output_delay {*}$args
        }
        set ::clock_tree_built 1
        read_sdc $::env(VIEWS_SDC)

        set channel [open $out w]
        foreach port [get_ports *] {
            puts $channel [join [list [get_full_name $port] [get_property $port direction] \
                [get_property $port slack_max] [get_property $port slack_min]] "\t"]
        }
        close $channel
    }
    default {
        error "check_views: no step named $step"
    }
}
puts "check_views: $step at the $corner corner written to $out"
