# ------------------------------------------------------------------------------
# fill_effect.tcl   Database of a final DEF, with its fill counted
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill as read
# ------------------------------------------------------------------------------

# The DEF holds the fill as FILLS, as special wires of the net FILL_GROUND, or
# not at all. Each form is counted by layer as the database holds it.
set fills {}
foreach fill [$block getFills] {
    dict incr fills [[$fill getTechLayer] getName]
}

set wires {}
set ground [$block findNet FILL_GROUND]
if {$ground ne "NULL"} {
    if {![$ground isSpecial] || [$ground getSigType] ne "GROUND"} {
        error "fill_effect: FILL_GROUND is not a special ground net"
    }
    foreach swire [$ground getSWires] {
        foreach box [$swire getWires] {
            dict incr wires [[$box getTechLayer] getName]
        }
    }
}

foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[dict exists $fills $name] || [dict exists $wires $name]} {
        puts [format "fill_effect: %-9s %8d fills %8d ground wires" $name \
            [expr {[dict exists $fills $name] ? [dict get $fills $name] : 0}] \
            [expr {[dict exists $wires $name] ? [dict get $wires $name] : 0}]]
    }
}
set fill_count [expr [join [concat 0 [dict values $fills] [dict values $wires]] +]]
puts "fill_effect: $fill_count fill shapes in $::env(FILL_DEF)"

set expected $::env(FILL_SHAPES)
if {$fill_count != $expected} {
    error "fill_effect: $fill_count fill shapes read, where $expected were written"
}

write_db $::env(FILL_DB)
