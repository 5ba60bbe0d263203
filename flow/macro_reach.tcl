# ------------------------------------------------------------------------------
# macro_reach.tcl   Paths, wires and crowding at one macro's pins
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set def_file  $::env(REACH_DEF)
set macro     $::env(REACH_MACRO)
set band      [expr {[info exists ::env(REACH_BAND)] ? $::env(REACH_BAND) : 40.0}]

foreach input [concat $def_file $::env(SDC_FILE) $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS) \
                   $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
    if {![file readable $input]} {
        error "macro_reach: cannot read $input"
    }
}

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------

define_corners slow
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $def_file

# A placed layout has no clock tree yet, so its clocks are ideal.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set inst  [$block findInst $macro]
if {$inst eq "NULL"} {
    error "macro_reach: no instance $macro"
}

# ------------------------------------------------------------------------------
# Pin edge
# ------------------------------------------------------------------------------

set box [$inst getBBox]
set px1 [$box xMax]; set py1 [$box yMax]; set px2 [$box xMin]; set py2 [$box yMin]
set signal_pins {}
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend signal_pins $iterm
    set pin [$iterm getBBox]
    set px1 [expr {min($px1, [$pin xMin])}]; set px2 [expr {max($px2, [$pin xMax])}]
    set py1 [expr {min($py1, [$pin yMin])}]; set py2 [expr {max($py2, [$pin yMax])}]
}
if {![llength $signal_pins]} {
    error "macro_reach: $macro has no connected signal pins"
}
set depth [dict create \
    west  [expr {$px1 == [$box xMin] ? $px2 - $px1 : 1e18}] \
    east  [expr {$px2 == [$box xMax] ? $px2 - $px1 : 1e18}] \
    south [expr {$py1 == [$box yMin] ? $py2 - $py1 : 1e18}] \
    north [expr {$py2 == [$box yMax] ? $py2 - $py1 : 1e18}]]
set edge [lindex [lsort -stride 2 -index 1 -real $depth] 0]

# The band in front of the pin edge, past the 20 um keep-out
set keepout [expr {20.0 * $dbu}]
set reach   [expr {$band * $dbu}]
switch $edge {
    west  { set region [list [expr {[$box xMin] - $keepout - $reach}] [$box yMin] [expr {[$box xMin] - $keepout}] [$box yMax]] }
    east  { set region [list [expr {[$box xMax] + $keepout}] [$box yMin] [expr {[$box xMax] + $keepout + $reach}] [$box yMax]] }
    south { set region [list [$box xMin] [expr {[$box yMin] - $keepout - $reach}] [$box xMax] [expr {[$box yMin] - $keepout}]] }
    north { set region [list [$box xMin] [expr {[$box yMax] + $keepout}] [$box xMax] [expr {[$box yMax] + $keepout + $reach}]] }
}
lassign $region rx1 ry1 rx2 ry2
set core [$block getCoreArea]
set rx1 [expr {max($rx1, [$core xMin])}]; set rx2 [expr {min($rx2, [$core xMax])}]
set ry1 [expr {max($ry1, [$core yMin])}]; set ry2 [expr {min($ry2, [$core yMax])}]

# ------------------------------------------------------------------------------
# Crowding in the band
# ------------------------------------------------------------------------------

set covered 0.0
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [regexp {^sg13g2_(fill|decap)} [[$other getMaster] getName]]} {
        continue
    }
    set cell [$other getBBox]
    set w [expr {min([$cell xMax], $rx2) - max([$cell xMin], $rx1)}]
    set h [expr {min([$cell yMax], $ry2) - max([$cell yMin], $ry1)}]
    if {$w > 0 && $h > 0} {
        set covered [expr {$covered + double($w) * $h}]
    }
}
set band_area [expr {double($rx2 - $rx1) * ($ry2 - $ry1)}]

# ------------------------------------------------------------------------------
# Wires and paths at the pins
# ------------------------------------------------------------------------------

set total   0.0
set longest 0.0
set worst_in  1e18
set worst_out 1e18
foreach iterm $signal_pins {
    set net [$iterm getNet]
    set x1 1e18; set y1 1e18; set x2 -1e18; set y2 -1e18
    foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        if {!$found} {
            set ibox [[$other getInst] getBBox]
            set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
            set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
        }
        set x1 [expr {min($x1, $x)}]; set x2 [expr {max($x2, $x)}]
        set y1 [expr {min($y1, $y)}]; set y2 [expr {max($y2, $y)}]
    }
    set length [expr {($x2 - $x1 + $y2 - $y1) / $dbu}]
    set total   [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]

    set pin [get_pins -quiet "$macro/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        error "macro_reach: the timer has no pin $macro/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || [get_property $pin is_register_clock]} {
        continue
    }
    if {[$iterm isInputSignal]} {
        set worst_in [expr {min($worst_in, $slack)}]
    } else {
        set worst_out [expr {min($worst_out, $slack)}]
    }
}
if {$worst_in == 1e18 || $worst_out == 1e18} {
    error "macro_reach: no timed path into or out of $macro"
}

puts [format "macro_reach: %s pins %s, at (%.2f, %.2f) %s" $macro $edge \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient]]
puts [format "macro_reach: band of %.0f um past the keep-out, %.1f%% covered by cells" \
    $band [expr {100.0 * $covered / $band_area}]]
puts [format "macro_reach: %d signal nets, %.0f um of half-perimeter wire, longest %.0f um" \
    [llength $signal_pins] $total $longest]
puts [format "macro_reach: worst setup slack into the pins %.3f ns, from the pins %.3f ns" $worst_in $worst_out]
