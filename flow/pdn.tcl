# ------------------------------------------------------------------------------
# pdn.tcl   Power grid of the block and its macros
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The macros' array and periphery supplies both run on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Metal1 rails under the rows and TopMetal1 straps, which are the block's supply
# pins. Each net has a strap every 75.6 um, the pitch of the chip's TopMetal2
# grid, so the chip feeds every strap at the same points. TopMetal2 is left to
# the chip.
set strap_width   3.2
set strap_pitch   75.6
set strap_offset  18.9

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Each SRAM has its supplies on upright Metal4 pins, VDD! only in the 39 um next
# to the pin edge and VDDARRAY! beyond it. Metal5 straps every 10 um cross both
# parts and are joined to the TopMetal1 straps above.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        lappend turned $inst
    }
}

if {[llength $turned]} {
    define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 R180 MX MY} \
        -grid_over_pg_pins -starts_with POWER
} else {
    define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -starts_with POWER
}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -spacing 3.0 -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# A turned SRAM's Metal4 pins run east-west, parallel to any Metal5 strap that
# could meet the core's straps, and the core's straps miss some of its pin
# groups. A group is the span that every shape of one pin covers. A group that
# no core strap of its net crosses gets TopMetal1 straps of its own, one in
# each gap between the core's straps, with via stacks down to the pins. They
# run the core's height like the others, so the rails join them to the grid.
proc pin_groups {inst} {
    set groups {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set x1 -1e18
        set x2 1e18
        set y1 1e18
        set y2 -1e18
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer shape
            set x1 [expr {max($x1, [$shape xMin])}]
            set x2 [expr {min($x2, [$shape xMax])}]
            set y1 [expr {min($y1, [$shape yMin])}]
            set y2 [expr {max($y2, [$shape yMax])}]
        }
        lappend groups [list [$mterm getName] [[$iterm getNet] getName] $x1 $x2 $y1 $y2]
    }
    return [lsort -integer -decreasing -index 2 $groups]
}

set core_box   [$block getCoreArea]
set clearance  [expr {round(5.0 * $dbu)}]
set half       [expr {round($strap_width / 2 * $dbu)}]
set taken      {}
for {set index 0} {true} {incr index} {
    set centre [expr {[$core_box xMin] + round(($strap_offset + $index * $strap_pitch / 2) * $dbu)}]
    if {$centre > [$core_box xMax]} {
        break
    }
    lappend taken [list [expr {$index % 2 ? "VSS" : "VDD"}] [expr {$centre - $half}] [expr {$centre + $half}]]
}

foreach inst $turned {
    set name   [string map {/ _ . _} [$inst getName]]
    set planned {}
    foreach group [pin_groups $inst] {
        lassign $group pin net x1 x2 y1 y2
        set reached 0
        foreach strap $taken {
            lassign $strap other a b
            if {$other eq $net && $a >= $x1 && $b <= $x2} {
                set reached 1
            }
        }
        if {$reached} {
            continue
        }
        set edges [list $x1]
        foreach strap [lsort -integer -index 1 $taken] {
            lassign $strap other a b
            if {$b > $x1 && $a < $x2} {
                lappend edges [expr {$a - $clearance}] [expr {$b + $clearance}]
            }
        }
        lappend edges $x2
        foreach {left right} $edges {
            if {$right - $left < 2 * $half + 2 * $clearance} {
                continue
            }
            set centre [expr {round(($left + $right) / 20.0) * 10}]
            lappend taken [list $net [expr {$centre - $half}] [expr {$centre + $half}]]
            lappend planned [list $pin $net $centre $y1 $y2]
            add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -nets $net \
                -offset [expr {($centre - [$core_box xMin]) / double($dbu)}] \
                -pitch [expr {[$core_box dx] / double($dbu)}] -number_of_straps 1 -extend_to_boundary
        }
    }
    define_pdn_grid -name $name -macro -instances [$inst getName] -grid_over_boundary -starts_with POWER
    add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
    set turned_straps($inst) $planned
}

pdngen

# Each planned strap over a turned SRAM must stand where it was planned.
foreach inst $turned {
    foreach strap $turned_straps($inst) {
        lassign $strap pin net centre y1 y2
        set found 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" &&
                    [$wire xMin] + [$wire xMax] == 2 * $centre &&
                    [$wire yMin] <= $y1 && [$wire yMax] >= $y2} {
                    set found 1
                }
            }
        }
        if {!$found} {
            error "pdn: no $net strap at x = [expr {$centre / double($dbu)}] um over $pin of [$inst getName]"
        }
        puts "pdn: $net strap at x = [format %.2f [expr {$centre / double($dbu)}]] um over $pin of [$inst getName]"
    }
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
