# ------------------------------------------------------------------------------
# path_report.tcl   Worst tree and broadcast paths on a routed layout
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set start_time [clock seconds]
set def_file   $::env(PATHS_DEF)
set spef_file  [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set out_dir    $::env(PATHS_DIR)

foreach input [concat $def_file $spef_file $::env(SDC_FILE) $::env(TECH_LEF) $::env(CELL_LEF) \
                   $::env(SRAM_LEFS) $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW) \
                   $::env(CELL_LIB_FAST) $::env(SRAM_LIBS_FAST)] {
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

define_corners slow fast

foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIBS_FAST)] {
    read_liberty -corner fast $lib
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

read_spef -corner slow $spef_file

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

# Synthesis names a unit's logic cells flat, but every path through them starts
# or ends at one of the unit's registers, so the registers define the group.
# Scan data pins carry nothing while scan_en is held low, and the scan port
# bounds are not functional paths, so both are left out.
# The timer frees the paths of one search at the next, so each search is
# written out and its nets are noted before the next one starts.
proc group_paths {cells side file} {
    global path_nets

    set kept {}
    set ends [find_timing_paths -path_delay max -corner slow $side $cells \
                  -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
        set endpoint [get_full_name [$path_end pin]]
        if {[$path_end check_role] ne "setup" || [$path_end is_path_delay]
            || [string match */SCD $endpoint]} {
            continue
        }

        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL}} {
                dict set path_nets [get_full_name $net] $net
            }
        }
        lappend kept $path_end
    }

    if {[llength $kept] > 0} {
        capture $file {
            sta::report_path_ends $kept
        }
    }
    return [llength $kept]
}

sta::set_report_path_format json
set summary [open $out_dir/summary.txt w]
puts $summary "def $def_file"
puts $summary "parasitics $parasitics"
puts $summary "corner slow"
puts $summary "mode func"

set path_nets {}
foreach {group unit} {tree u_tree broadcast u_broadcast} {
    set cells [get_cells $unit.*]
    if {[llength $cells] == 0} {
        error "path_report: no cells under $unit"
    }

    set found 0
    foreach side {from to} {
        set count [group_paths $cells -$side $out_dir/$group.$side.json]
        puts $summary "group $group $unit $side $count $group.$side.json"
        incr found $count
    }
    if {$found == 0} {
        error "path_report: no setup path starts or ends in $unit"
    }
}

# ------------------------------------------------------------------------------
# Nets on the paths
# ------------------------------------------------------------------------------

suppress_message GRT 240
report_wire_length -net [dict keys $path_nets] -detailed_route -file $out_dir/nets.txt

set scene [sta::find_scene slow]
set caps [open $out_dir/caps.txt w]
dict for {name net} $path_nets {
    set pin_cap  [expr {[$net pin_capacitance $scene max] * 1e15}]
    set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
    puts $caps [format "%s %.3f %.3f" $name $pin_cap $wire_cap]
}
close $caps

puts $summary "unannotated $bare_drivers"
puts $summary "seconds [expr {[clock seconds] - $start_time}]"
close $summary
