# ------------------------------------------------------------------------------
# eco_cones_check.tcl   Cone patch applied to the released database
# ------------------------------------------------------------------------------

set failures 0

proc result {name passed detail {problems {}}} {
    if {[llength $problems]} {
        set shown [join [lrange $problems 0 3] ", "]
        if {[llength $problems] > 4} {
            append shown ", and [expr {[llength $problems] - 4}] more"
        }
        append detail " ($shown)"
    }
    puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc read_table {path} {
    if {![file exists $path]} {
        error "eco_cones_check: no $path"
    }
    set channel [open $path]
    gets $channel
    set rows {}
    while {[gets $channel line] >= 0} {
        lappend rows [split $line "\t"]
    }
    close $channel
    return $rows
}

proc physical_only {inst} {
    return [regexp {^sg13g2_(fill_|decap_|antennanp)} [[$inst getMaster] getName]]
}

# Output pins and input ports that drive a net, by their plain names
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found "port [$bterm getName]"
        }
    }
    return $found
}

# The first driver behind a net that is not a buffer
proc root {net} {
    for {set step 0} {$step < 64} {incr step} {
        set found [drivers $net]
        if {[llength $found] != 1} {
            return "none"
        }
        set driver [lindex $found 0]
        if {[string match "port *" $driver]} {
            return $driver
        }
        set inst [$::block findInst [file dirname $driver]]
        if {![regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return "none"
        }
    }
    return "none"
}

# Floating inputs and nets with several drivers, by pin name
proc connection_faults {open_pins} {
    set floating {}
    set shorted {}
    foreach inst [$::block getInsts] {
        if {[physical_only $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
            if {[dict exists $open_pins $name]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![llength [drivers $net]]} {
                lappend floating $name
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[llength [drivers $net]] > 1} {
            lappend shorted [plain [$net getName]]
        }
    }
    return [list $floating $shorted]
}

# ------------------------------------------------------------------------------
# Released database
# ------------------------------------------------------------------------------

read_db $::env(DB_IN)
set block [ord::get_db_block]

set patch_dir $::env(ECO_PATCH_DIR)
set open_pins [dict create]
foreach row [read_table $patch_dir/open_pins.tsv] {
    dict set open_pins [join $row /] 1
}

lassign [connection_faults {}] released_floating released_shorted
set instances_before [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

if {[catch {source $patch_dir/cone_patch.tcl} message]} {
    result patch 0 "the patch stopped: $message"
    exit 1
}
set added [llength $::eco_cells_added]
set removed [llength $::eco_cells_removed]
result patch [expr {[llength [$block getInsts]] == $instances_before + $added - $removed}] \
    "$added cells added and $removed removed, [llength $::eco_nets_changed] released nets changed,\
[llength $::eco_loose_diodes] antenna diodes left unconnected"

set unsupplied {}
foreach name $::eco_cells_added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unsupplied "[plain $name]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply [expr {![llength $unsupplied]}] "supply pins of the new cells connected" $unsupplied

# ------------------------------------------------------------------------------
# Pins against the patched netlist
# ------------------------------------------------------------------------------

set mismatches {}
set rows [read_table $patch_dir/expected.tsv]
foreach row $rows {
    lassign $row instance pin kind source
    set inst [$block findInst $instance]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend mismatches "$instance/$pin open"
        continue
    }
    set net [$iterm getNet]
    set found [drivers $net]
    switch $kind {
        cell {
            set passed [expr {$found eq [list $source]}]
        }
        port {
            set passed [expr {[root $net] eq "port $source"}]
        }
        const {
            set passed 0
            if {[llength $found] == 1 && ![string match "port *" [lindex $found 0]]} {
                set driver [$block findInst [file dirname [lindex $found 0]]]
                set master [[$driver getMaster] getName]
                set passed [expr {$master eq [lindex {sg13g2_tielo sg13g2_tiehi} $source]}]
            }
        }
        root {
            # An output pin is the root itself, an input pin names a net
            # whose root must be the same.
            set expected $source
            if {![string match "port *" $source]} {
                set source_iterm [[$block findInst [file dirname $source]] findITerm [file tail $source]]
                if {[$source_iterm isInputSignal]} {
                    set expected [root [$source_iterm getNet]]
                }
            }
            set passed [expr {[root $net] eq $expected}]
        }
        default {
            error "eco_cones_check: unknown kind $kind"
        }
    }
    if {!$passed} {
        lappend mismatches "$instance/$pin from [join $found { and }] for $source"
    }
}
result pins [expr {[llength $rows] > 0 && ![llength $mismatches]}] \
    "[llength $rows] pins of new and moved cells against the patched netlist" $mismatches

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

lassign [connection_faults $open_pins] floating shorted
set new_floating [lmap pin $floating {expr {$pin in $released_floating ? [continue] : $pin}}]
set new_shorted [lmap net $shorted {expr {$net in $released_shorted ? [continue] : $net}}]
result floating [expr {![llength $new_floating]}] \
    "inputs without a driver: [llength $floating], [llength $released_floating] of them in the release,\
[dict size $open_pins] scan pins left for stitching" $new_floating
result drivers [expr {![llength $new_shorted]}] \
    "nets with several drivers: [llength $shorted], [llength $released_shorted] of them in the release" $new_shorted

# A new net without a load would be logic that nothing reads
set unloaded {}
foreach name $::eco_nets_added {
    set net [$block findNet $name]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {!$loads && ![llength [$net getBTerms]]} {
        lappend unloaded [plain $name]
    }
}
result loads [expr {![llength $unloaded]}] "new nets without a load: [llength $unloaded]" $unloaded

set placed [lmap name $::eco_cells_added {expr {[[$block findInst $name] isPlaced] ? $name : [continue]}}]
result unplaced [expr {![llength $placed]}] "[expr {$added - [llength $placed]}] of $added new cells unplaced" $placed

# ------------------------------------------------------------------------------
# Fanout of released nets
# ------------------------------------------------------------------------------

# Released nets that new cells read, with their fanout after the patch. The
# clock and reset pins of new flip-flops are left out, because the layout
# hangs those on leaf buffers of their own.
set fanout_limit 8
set new_cells [dict create]
foreach name $::eco_cells_added {
    dict set new_cells $name 1
}
set read_nets 0
set largest 0
set crowded {}
foreach name $::eco_nets_changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set fanout [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
    set read 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        incr fanout
        if {[dict exists $new_cells [$inst getName]] && [[$iterm getMTerm] getName] ni {CLK RESET_B}} {
            set read 1
        }
    }
    if {$read} {
        incr read_nets
        set largest [expr {max($largest, $fanout)}]
        if {$fanout > $fanout_limit} {
            lappend crowded "[plain $name] $fanout"
        }
    }
}
set line "eco_cones_check: $read_nets released nets read by new cells, largest fanout $largest,\
[llength $crowded] past $fanout_limit"
if {[llength $crowded]} {
    append line " ([join $crowded {, }])"
}
puts $line

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_def $::env(DEF_OUT)

# The equivalence copy ties the open scan pins to the scan_en port, which the
# proof holds at 0, because it refuses a compared pin without a source.
set scan_en [[$block findBTerm scan_en] getNet]
$scan_en setDoNotTouch 0
foreach {instance pin} [concat {*}$::eco_scan_pins] {
    [[$block findInst $instance] findITerm $pin] connect $scan_en
}
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} \
    $::env(NETLIST_OUT)

puts "eco_cones_check: [expr {$failures ? "FAIL, $failures checks" : "PASS"}]"
if {$failures} {
    exit 1
}
