# ------------------------------------------------------------------------------
# scan_enable_report.tcl   Depth, arrival and slew of the scan_en tree
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set corner       $::env(SCAN_ENABLE_CORNER)
set def          $::env(SCAN_ENABLE_DEF)
set spef         $::env(SCAN_ENABLE_SPEF)
set report_file  $::env(SCAN_ENABLE_REPORT)
set folder       [file dirname $report_file]
set kind         [string toupper $corner]

if {$corner ni {slow fast}} {
    error "scan_enable_report: no corner '$corner'"
}
foreach input [concat $def $spef $::env(SHIFT_SDC_FILE) $::env(TECH_LEF) $::env(CELL_LEF) \
                   $::env(SRAM_LEFS) $::env(CELL_LIB_$kind) $::env(SRAM_LIBS_$kind)] {
    if {![file readable $input]} {
        error "scan_enable_report: cannot read $input"
    }
}

# Runs a report into a file and returns its text, passing on any error.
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

proc repeater_output {pin} {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [get_property $cell ref_name]]} {
        return ""
    }
    get_pins -of_objects $cell -filter "direction == output"
}

proc worst {values side} {
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::$side {*}$values
}

# The pin and value of the largest or smallest entry of a {pin value} list
proc extreme {values side} {
    set order [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
    lrange [lsort -real -stride 2 -index 1 $order $values] 0 1
}

# ------------------------------------------------------------------------------
# Libraries, layout and constraints
# ------------------------------------------------------------------------------

# One corner is loaded at a time, as in sign-off.
define_corners $corner
foreach lib [concat $::env(CELL_LIB_$kind) $::env(SRAM_LIBS_$kind)] {
    read_liberty -corner $corner $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $def

set ::clock_tree_built 1
set messages [capture $folder/sdc_$corner.log {
    read_sdc $::env(SHIFT_SDC_FILE)
}]
if {[regexp -nocase {warning} $messages]} {
    puts -nonewline $messages
    error "scan_enable_report: $::env(SHIFT_SDC_FILE) reads with warnings"
}
read_spef -corner $corner $spef

# Mode shift holds scan_en at 1, so its edge is not timed there. Here it is
# timed from the 16 ns input budget that the mode gives every other port.
set budget 16.0
if {[info procs at_mean_arrival] eq ""} {
    error "scan_enable_report: the constraints define no at_mean_arrival"
}
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max $budget [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The tree is followed from the port through buffers, inverters and delay
# cells. Antenna diodes are no loads. An enable's level is the number of
# repeaters between it and the pin.
set block [ord::get_db_block]
set port  [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_enable_report: no scan_en net"
}
set front    [list [list [get_nets [[$port getNet] getName]] 0]]
set enables  {}
set drivers  {scan_en}
set cells    {}
set fanouts  {}
set inputs   {}
set depth    0
while {[llength $front]} {
    set next {}
    foreach item $front {
        lassign $item net level
        set fanout 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            incr fanout
            lappend inputs $pin
            set output [repeater_output $pin]
            if {$output eq ""} {
                lappend enables $pin
                set depth [expr {max($depth, $level)}]
                continue
            }
            dict incr cells [list [expr {$level + 1}] [get_property [get_cells -of_objects $pin] ref_name]]
            lappend drivers [get_full_name $output]
            lappend next [list [get_nets -of_objects $output] [expr {$level + 1}]]
        }
        lappend fanouts $fanout
    }
    set front $next
}
if {![llength $enables]} {
    error "scan_enable_report: scan_en reaches no enable"
}

# A net of the tree without parasitics would look faster than it is.
set unannotated [capture $folder/unannotated_$corner.txt {
    report_parasitic_annotation -report_unannotated
}]
set bare {}
foreach line [split $unannotated \n] {
    if {[string trim $line] in $drivers} {
        lappend bare [string trim $line]
    }
}
if {[llength $bare]} {
    error "scan_enable_report: [llength $bare] nets of the tree have no parasitics, such as [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set text [capture $folder/port_$corner.txt {
    report_arrival -digits 5 [get_ports scan_en]
}]
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> port_early port_late]} {
    error "scan_enable_report: no arrival at scan_en"
}

foreach key {late early slew setup hold} {
    set $key {}
}
foreach pin $enables {
    set values [list \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
        [get_property $pin slew_max] [get_property $pin slack_max] [get_property $pin slack_min]]
    foreach value $values {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "scan_enable_report: [get_full_name $pin] is not timed ($values)"
        }
    }
    lassign $values rise fall early_rise early_fall edge setup_slack hold_slack
    dict set late   [get_full_name $pin] [expr {max($rise, $fall)}]
    dict set early  [get_full_name $pin] [expr {min($early_rise, $early_fall)}]
    dict set slew   [get_full_name $pin] $edge
    dict set setup  [get_full_name $pin] $setup_slack
    dict set hold   [get_full_name $pin] $hold_slack
}
set tree_slew [worst [lmap pin $inputs { get_property $pin slew_max }] max]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set flops 0
set gates 0
foreach pin $enables {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
        incr gates
    } else {
        incr flops
    }
}

set file [open $report_file w]
puts $file "scan_en tree, mode shift, corner $corner"
puts $file "layout       $def"
puts $file "parasitics   $spef\n"

puts $file [format "%-28s %8d (%d flip-flops, %d clock gates)" enables [llength $enables] $flops $gates]
puts $file [format "%-28s %8d" repeaters [expr {[llength $drivers] - 1}]]
puts $file [format "%-28s %8d" "depth (repeaters)" $depth]
puts $file [format "%-28s %8d" "largest fanout" [worst $fanouts max]]
puts $file ""
puts $file [format "%-6s %6s   %s" level cells masters]
foreach level [lsort -integer -unique [lmap key [dict keys $cells] { lindex $key 0 }]] {
    set total   0
    set masters {}
    foreach key [lsort [dict keys $cells]] {
        lassign $key at master
        if {$at == $level} {
            incr total [dict get $cells $key]
            lappend masters "[dict get $cells $key] $master"
        }
    }
    puts $file [format "%-6d %6d   %s" $level $total [join $masters ", "]]
}

lassign [extreme $late max] late_pin late_value
lassign [extreme $early min] early_pin early_value
lassign [extreme $slew max] slew_pin slew_value
lassign [extreme $setup min] setup_pin setup_value
lassign [extreme $hold min] hold_pin hold_value
puts $file "\nTiming at the enables (ns), scan_en at $budget ns after the mean clk arrival\n"
puts $file [format "%-28s %8.3f" "arrival at scan_en" $port_late]
puts $file [format "%-28s %8.3f  %s" "latest arrival" $late_value $late_pin]
puts $file [format "%-28s %8.3f" "latest delay from the pin" [expr {$late_value - $port_late}]]
puts $file [format "%-28s %8.3f  %s" "earliest arrival" $early_value $early_pin]
puts $file [format "%-28s %8.3f  %s" "worst slew at an enable" $slew_value $slew_pin]
puts $file [format "%-28s %8.3f" "worst slew in the tree" $tree_slew]
puts $file [format "%-28s %8.3f  %s" "setup slack" $setup_value $setup_pin]
puts $file [format "%-28s %8.3f  %s" "hold slack" $hold_value $hold_pin]
close $file
puts "scan_enable_report: $corner written to $report_file"
