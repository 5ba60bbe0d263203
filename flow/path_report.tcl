# ------------------------------------------------------------------------------
# path_report.tcl   Worst tree and broadcast paths on a routed layout
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set start_time [clock seconds]
set corner     $::env(PATHS_CORNER)
set def_file   $::env(PATHS_DEF)
set spef_file  [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set out_dir    $::env(PATHS_DIR)

switch -- $corner {
    slow {
        set libs       [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)]
        set path_delay max
        set role       setup
    }
    fast {
        set libs       [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIBS_FAST)]
        set path_delay min
        set role       hold
    }
    default {
        error "path_report: no corner named '$corner'"
    }
}

foreach input [concat $def_file $spef_file $::env(SDC_FILE) $::env(TECH_LEF) $::env(CELL_LEF) \
                   $::env(SRAM_LEFS) $libs] {
    if {![file readable $input]} {
        error "path_report: cannot read $input"
    }
}
file mkdir $out_dir

# Runs a report into a file and returns its text. OpenROAD's own capture to a
# variable runs its body outside the caller's scope and swallows any error in
# it, so the timer's redirection is used instead.
proc capture {file body} {
    sta::redirect_file_begin $file
    set status [catch {uplevel 1 $body} result]
    sta::redirect_file_end
    if {$status} {
        error $result
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------

# One corner a session, because with both loaded a fast path can be timed with
# the slow corner's clock-to-output.
define_corners $corner
foreach lib $libs {
    read_liberty -corner $corner $lib
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $def_file

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set messages [capture $out_dir/sdc.log {
    read_sdc $::env(SDC_FILE)
}]
puts -nonewline $messages
if {[regexp -nocase {warning} $messages]} {
    error "path_report: $::env(SDC_FILE) reads with warnings"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction does not annotate the timer by itself, so its result goes
# through a SPEF file like a given one.
if {$spef_file eq ""} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef_file $out_dir/extracted.spef
    write_spef $spef_file
    if {![file exists $spef_file]} {
        error "path_report: nothing extracted from $def_file, which may not be routed"
    }
    set parasitics "extracted $rules"
} else {
    set parasitics "spef $spef_file"
}

read_spef -corner $corner $spef_file

# A net without parasitics is timed as bare pin loads, so its paths look
# faster than they are and can drop out of the lists. Only drivers that load
# nothing may stay without parasitics.
set unannotated [capture $out_dir/unannotated.txt {
    report_parasitic_annotation -report_unannotated
}]
set bare_drivers 0
foreach line [split $unannotated "\n"] {
    if {![string match " *" $line]} {
        continue
    }
    set driver [string trim $line]
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $driver]
    }
    if {$net ni {"" NULL}} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] > 0} {
            error "path_report: $driver drives a loaded net without parasitics"
        }
    }
    incr bare_drivers
}

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

# A group is found by the RTL's names of the registers that launch and capture
# its paths. Synthesis and clock gating append suffixes to the instance names,
# so each pattern ends in a wildcard, and only the registers, clock gates and
# macros among its matches are kept. PATHS_<GROUP>_FROM and PATHS_<GROUP>_TO
# replace a group's patterns.
set groups {
    tree {
        from {u_lanes.g_lane*.u_lane.prod* u_tree.quad_sum* u_tree.root_sum*
              u_tree.e0_q* u_tree.e1_q* u_capture.smp_word*}
        to   {u_tree.quad_sum* u_tree.root_sum* u_tree.err_q*}
    }
    reads {
        from {u_err0.* u_err1.*}
        to   {u_tree.e0_q* u_tree.e1_q*}
    }
    data {
        from {u_tree.e0_q* u_tree.e1_q* u_broadcast.err_root* u_broadcast.err_quad*
              u_broadcast.err_group*}
        to   {u_broadcast.err_root* u_broadcast.err_quad* u_broadcast.err_group* u_lanes.*}
    }
    control {
        from {u_sequencer.lane_ctrl* u_broadcast.ctrl_root* u_broadcast.ctrl_quad*
              u_broadcast.ctrl_group*}
        to   {u_broadcast.ctrl_root* u_broadcast.ctrl_quad* u_broadcast.ctrl_group* u_lanes.*}
    }
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc clocked_cells {patterns} {
    global registers

    set cells {}
    foreach pattern $patterns {
        set found 0
        foreach cell [get_cells -quiet $pattern] {
            if {[dict exists $registers [get_full_name $cell]]
                || [get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
                lappend cells $cell
                incr found
            }
        }
        if {$found == 0} {
            error "path_report: $pattern matches no register, clock gate or macro"
        }
    }
    return $cells
}

sta::set_report_path_format json
set summary [open $out_dir/summary.txt w]
puts $summary "def $def_file"
puts $summary "parasitics $parasitics"
puts $summary "corner $corner"
puts $summary "mode func"
foreach clock [all_clocks] {
    puts $summary "clock [get_full_name $clock] [get_property $clock period]"
}

foreach {group patterns} $groups {
    set key [string toupper $group]
    foreach side {from to} {
        set variable PATHS_${key}_[string toupper $side]
        if {[info exists ::env($variable)]} {
            dict set patterns $side $::env($variable)
        }
    }
    set from [clocked_cells [dict get $patterns from]]
    set to   [clocked_cells [dict get $patterns to]]

    # The worst path to every endpoint is kept, because the longest wires of a
    # group need not lie on its worst paths. Scan data pins carry nothing while
    # scan_en is held low, so paths into them are left out.
    set ends [find_timing_paths -path_delay $path_delay -corner $corner -from $from -to $to \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set kept {}
    foreach path_end $ends {
        set endpoint [get_full_name [$path_end pin]]
        if {[$path_end check_role] eq $role && ![$path_end is_path_delay]
            && ![regexp {/SC[DE]$} $endpoint]} {
            lappend kept $path_end
        }
    }
    if {[llength $kept] == 0} {
        error "path_report: no $role path in group $group"
    }

    # The hold session keeps only the worst path of each group.
    if {$role eq "hold"} {
        set kept [lrange $kept 0 0]
    }
    capture $out_dir/$group.json {
        sta::report_path_ends $kept
    }
    puts $summary "group $group [llength $from] [llength $to] [llength $kept] $group.json"
    puts $summary "from $group [join [dict get $patterns from]]"
    puts $summary "to $group [join [dict get $patterns to]]"
}

# ------------------------------------------------------------------------------
# Routed lengths and loads
# ------------------------------------------------------------------------------

# Only the nets on the listed setup paths need these figures, but listing
# every net takes about three seconds. Unloaded macro outputs have no route and
# are left out of the lengths, and the report fails if it needs one of them.
if {$role eq "setup"} {
    suppress_message GRT 239
    suppress_message GRT 240
    report_wire_length -net [get_nets *] -detailed_route -file $out_dir/nets.txt

    set scene [sta::find_scene $corner]
    set caps [open $out_dir/caps.txt w]
    foreach net [get_nets *] {
        set pin_cap  [expr {[$net pin_capacitance $scene max] * 1e15}]
        set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
        puts $caps [format "%s %.3f %.3f" [get_full_name $net] $pin_cap $wire_cap]
    }
    close $caps
}

puts $summary "unannotated $bare_drivers"
puts $summary "seconds [expr {[clock seconds] - $start_time}]"
close $summary
