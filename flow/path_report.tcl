# ------------------------------------------------------------------------------
# path_report.tcl   Worst paths by group on a layout
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set start_time [clock seconds]
set corner     $::env(PATHS_CORNER)
set def_file   [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : $::env(PATHS_DEF)}]
set spef_file  [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set out_dir    $::env(PATHS_DIR)
set group_set  [expr {[info exists ::env(PATHS_GROUPS)] ? $::env(PATHS_GROUPS) : "tree"}]

# PATHS_PARASITICS=estimate times a placed or clock-tree layout with wire
# estimates from the placement and lists only the worst paths of each group.
# It also runs in the router, on a stage's database (PATHS_DB), with the
# estimate settings of the layout stages (PNR_STAGE_SETUP).
set estimate   [expr {[info exists ::env(PATHS_PARASITICS)] && $::env(PATHS_PARASITICS) eq "estimate"}]
if {[info exists ::env(PATHS_PARASITICS)] && $::env(PATHS_PARASITICS) ni {"" estimate}} {
    error "path_report: PATHS_PARASITICS is estimate or empty, not '$::env(PATHS_PARASITICS)'"
}
if {$estimate && $spef_file ne ""} {
    error "path_report: estimated parasitics take no SPEF"
}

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

if {[info exists ::env(PATHS_DB)]} {
    read_db $def_file
} else {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
        read_lef $lef
    }
    read_def $def_file
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A routed layout always has its trees. On a placed one the clock port still
# drives the registers, and the kit's fanout limit of 8 binds every net of a
# built tree, so a wider clock net means ideal clocks.
set clock_tree built
if {$estimate} {
    set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
    if {[llength [$clock_net getITerms]] > 8} {
        set clock_tree ideal
    }
}
set ::clock_tree_built [expr {$clock_tree eq "built"}]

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
if {$estimate} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04
    set parasitics "estimate layers"
    if {[info exists ::env(PATHS_DB)] && [info exists ::env(PNR_STAGE_SETUP)]} {
        eval $::env(PNR_STAGE_SETUP)
        set parasitics "estimate stage"
    }
    estimate_parasitics -placement
} elseif {$spef_file eq ""} {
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

# A net without parasitics is timed as bare pin loads, so its paths look
# faster than they are and can drop out of the lists. Only drivers that load
# nothing may stay without parasitics.
set bare_drivers 0
if {!$estimate} {
    read_spef -corner $corner $spef_file

    set unannotated [capture $out_dir/unannotated.txt {
        report_parasitic_annotation -report_unannotated
    }]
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
}

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

# A group is found by the RTL's names of the registers that launch and capture
# its paths. Synthesis and clock gating append suffixes to the instance names,
# so each pattern ends in a wildcard, and only the registers, clock gates and
# macros among its matches are kept. A pattern may also name ports
# (port:NAME), pins of those cells (pin:NAME), a pin of every instance of a
# cell (cell:CELL/PIN), or every input or output port but the clocks (inputs,
# outputs). A group takes its paths in one or more legs, and a leg without a
# side takes every startpoint or endpoint there. PATHS_<GROUP>_FROM and
# PATHS_<GROUP>_TO replace the patterns of a group's first leg.
set group_sets {
    tree {
        tree {
            {from {u_lanes.g_lane*.u_lane.prod* u_tree.quad_sum* u_tree.root_sum*
                   u_tree.e0_q* u_tree.e1_q* u_capture.smp_word*}
             to   {u_tree.quad_sum* u_tree.root_sum* u_tree.err_q*}}
        }
        reads {
            {from {u_err0.* u_err1.*}
             to   {u_tree.e0_q* u_tree.e1_q*}}
        }
        data {
            {from {u_tree.e0_q* u_tree.e1_q* u_broadcast.err_root* u_broadcast.err_quad*
                   u_broadcast.err_group*}
             to   {u_broadcast.err_root* u_broadcast.err_quad* u_broadcast.err_group* u_lanes.*}}
        }
        control {
            {from {u_sequencer.lane_ctrl* u_broadcast.ctrl_root* u_broadcast.ctrl_quad*
                   u_broadcast.ctrl_group*}
             to   {u_broadcast.ctrl_root* u_broadcast.ctrl_quad* u_broadcast.ctrl_group* u_lanes.*}}
        }
    }
    all {
        quadrant {
            {from {u_lanes.g_lane*.u_lane.prod*}
             to   {u_tree.quad_sum*}}
        }
        root {
            {from {u_tree.quad_sum*}
             to   {u_tree.root_sum*}}
        }
        old_sum {
            {from {u_tree.e0_q* u_tree.e1_q*}
             to   {u_tree.root_sum*}}
        }
        error {
            {from {u_tree.root_sum* u_capture.smp_word*}
             to   {u_tree.err_q*}}
        }
        reads {
            {from {u_err0.* u_err1.*}
             to   {u_tree.e0_q* u_tree.e1_q*}}
        }
        read_port {
            {to   {pin:u_err0.*/A_* pin:u_err1.*/A_*}}
        }
        samples {
            {from {u_smp0.* u_smp1.*}
             to   {u_capture.s0_q* u_capture.s1_q*}}
        }
        data {
            {from {u_tree.e0_q* u_tree.e1_q* u_broadcast.err_root* u_broadcast.err_quad*
                   u_broadcast.err_group*}
             to   {u_broadcast.err_root* u_broadcast.err_quad* u_broadcast.err_group* u_lanes.*}}
        }
        control {
            {from {u_sequencer.lane_ctrl* u_broadcast.ctrl_root* u_broadcast.ctrl_quad*
                   u_broadcast.ctrl_group*}
             to   {u_broadcast.ctrl_root* u_broadcast.ctrl_quad* u_broadcast.ctrl_group*
                   u_lanes.g_lane*.u_lane.chain* u_lanes.g_lane*.u_lane.coef* u_lanes.*}}
        }
        gates {
            {to   {cell:sg13g2_slgcp_1/GATE}}
        }
        pass {
            {from {port:pt_in*}
             to   {u_pass.stage_1*}}
            {from {u_pass.stage_2*}
             to   {port:pt_out*}}
        }
        ports {
            {from {inputs}}
            {to   {outputs}}
        }
    }
}
# Release 1.3 reports the tree of release 1.1's report, every group of the
# grade's, the enables of its new gates and the products that pass the hold
# flags of the lane groups.
dict set group_sets lp [concat [lrange [dict get $group_sets tree] 0 1] [dict get $group_sets all] {
    new_gates {
        {to   {pin:u_tree.g_quad*u_gate_quad*/GATE pin:u_tree.u_gate_e0_q*/GATE
               pin:u_tree.u_gate_e1_q*/GATE pin:u_broadcast.u_gate_err_root*/GATE
               pin:u_broadcast.g_quad*u_gate_err_quad*/GATE
               pin:u_broadcast.g_quad*u_gate_err_group*/GATE
               pin:u_capture.u_gate_s0_q*/GATE pin:u_capture.u_gate_s1_q*/GATE
               pin:u_capture.u_gate_d0_q*/GATE pin:u_capture.u_gate_d1_q*/GATE
               pin:u_update.u_gate_t_q*/GATE}}
    }
    held_products {
        {from {u_lanes.tree_hold*}
         to   {u_tree.quad_sum*}}
    }
}]

if {![dict exists $group_sets $group_set]} {
    error "path_report: no group set named '$group_set'"
}
set groups [dict get $group_sets $group_set]

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc clocked_cell {cell} {
    global registers
    expr {[dict exists $registers [get_full_name $cell]]
          || [get_property $cell is_clock_gate] || [get_property $cell is_memory]}
}

# Returns the objects that the patterns name, each once.
proc pattern_objects {patterns} {
    set objects {}
    foreach pattern $patterns {
        set found {}
        switch -glob -- $pattern {
            port:* {
                set found [get_ports -quiet [string range $pattern 5 end]]
            }
            pin:* {
                foreach pin [get_pins -quiet [string range $pattern 4 end]] {
                    if {[clocked_cell [get_cells -of_objects $pin]]} {
                        lappend found $pin
                    }
                }
            }
            cell:* {
                lassign [split [string range $pattern 5 end] /] master pin_name
                foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
                    lappend found {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
                }
            }
            inputs {
                set found [all_inputs -no_clocks]
            }
            outputs {
                set found [all_outputs]
            }
            default {
                foreach cell [get_cells -quiet $pattern] {
                    if {[clocked_cell $cell]} {
                        lappend found $cell
                    }
                }
            }
        }
        if {[llength $found] == 0} {
            error "path_report: $pattern matches no register, clock gate, macro, pin or port"
        }
        foreach object $found {
            dict set objects [get_full_name $object] $object
        }
    }
    return [dict values $objects]
}

if {!$estimate} {
    sta::set_report_path_format json
}
set summary [open $out_dir/summary.txt w]
puts $summary "def $def_file"
puts $summary "parasitics $parasitics"
puts $summary "corner $corner"
puts $summary "mode func"
puts $summary "group_set $group_set"
puts $summary "grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 115}]"
puts $summary "clocks $clock_tree"
foreach clock [all_clocks] {
    puts $summary "clock [get_full_name $clock] [get_property $clock period]"
}

# The estimate lists the worst ten setup paths of a group, each to a different
# endpoint, and the report every endpoint's worst.
set listed_setup [expr {$estimate ? 10 : 100000}]

foreach {group legs} $groups {
    set key [string toupper $group]
    foreach side {from to} {
        set variable PATHS_${key}_[string toupper $side]
        if {[info exists ::env($variable)]} {
            lset legs 0 [dict replace [lindex $legs 0] $side $::env($variable)]
        }
    }

    # The worst path to every endpoint is kept, because the longest wires of a
    # group need not lie on its worst paths. Scan data pins carry nothing while
    # scan_en is held low, so paths into them are left out, and so are the
    # paths of set_max_delay, which hold no port budget. The timer frees a
    # search's paths at the next search, so each leg writes its own file, and
    # the hold session keeps only the worst path of each leg.
    set from_names    {}
    set to_names      {}
    set from_patterns {}
    set to_patterns   {}
    set endpoints     {}
    set files         {}
    set listed        0
    set leg_number    0
    foreach leg $legs {
        set options {}
        foreach side {from to} {
            if {[dict exists $leg $side]} {
                set objects [pattern_objects [dict get $leg $side]]
                lappend options -$side $objects
                foreach object $objects {
                    dict set ${side}_names [get_full_name $object] 1
                }
                lappend ${side}_patterns {*}[dict get $leg $side]
            }
        }
        set ends [find_timing_paths -path_delay $path_delay -corner $corner {*}$options \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set kept {}
        foreach path_end $ends {
            set endpoint [get_full_name [$path_end pin]]
            if {[$path_end check_role] in [list $role "output $role"] && ![$path_end is_path_delay]
                && ![regexp {/SC[DE]$} $endpoint]} {
                lappend kept $path_end
                dict set endpoints $endpoint 1
            }
        }
        if {[llength $kept] == 0} {
            set leg_name [expr {[llength $legs] == 1 ? "" : " (leg [expr {$leg_number + 1}])"}]
            error "path_report: no $role path in group $group$leg_name"
        }

        if {$role eq "hold"} {
            set kept [lrange $kept 0 0]
        } else {
            set kept [lrange $kept 0 [expr {$listed_setup - 1}]]
        }
        # Estimates list each path's slack and ends alone.
        set suffix [expr {$estimate ? "txt" : "json"}]
        set file [expr {[llength $legs] == 1 ? "$group.$suffix" : "$group.[incr leg_number].$suffix"}]
        if {$estimate} {
            set channel [open $out_dir/$file w]
            foreach path_end $kept {
                puts $channel [format "%.6e %s %s" [$path_end slack] \
                    [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
            }
            close $channel
        } else {
            capture $out_dir/$file {
                sta::report_path_ends $kept
            }
        }
        lappend files $file
        incr listed [llength $kept]
    }

    puts $summary "group $group [dict size $from_names] [dict size $to_names] [dict size $endpoints]\
                   $listed [join $files ,]"
    puts $summary "from $group [expr {[llength $from_patterns] ? [join $from_patterns] : "-"}]"
    puts $summary "to $group [expr {[llength $to_patterns] ? [join $to_patterns] : "-"}]"
}

# ------------------------------------------------------------------------------
# Routed lengths and loads
# ------------------------------------------------------------------------------

# Only the nets on the listed setup paths need these figures, but listing
# every net takes about three seconds. Unloaded macro outputs have no route and
# are left out of the lengths, and the report fails if it needs one of them.
if {$role eq "setup" && !$estimate} {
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
