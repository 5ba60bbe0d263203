# ------------------------------------------------------------------------------
# eco_legalize.tcl   Legalization of ECO cells around locked released cells
# ------------------------------------------------------------------------------

# The released layout fills every gap of the rows with fill cells, so they are
# taken out for each legalization and put back where no new cell landed. The
# released cells are LOCKED meanwhile, so only the cells of the ECO move. A
# fill cell that a new cell overlaps stays out, and the gaps are filled again
# after routing.

set ::eco_displaced_fillers {}

proc eco_is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# released: dict of the released instance names, as read at the stage's start
proc eco_legalize {released} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set fillers {}
    foreach inst [$block getInsts] {
        if {[eco_is_filler $inst]} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Cells of the ECO by row, as x spans
    set spans {}
    foreach inst [$block getInsts] {
        if {![dict exists $released [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    set restored 0
    foreach filler $fillers {
        lassign $filler name master x y orient status
        set cell   [$db findMaster $master]
        set right  [expr {$x + [$cell getWidth]}]
        set blocked 0
        if {[dict exists $spans $y]} {
            foreach span [dict get $spans $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set blocked 1
                    break
                }
            }
        }
        if {$blocked} {
            lappend ::eco_displaced_fillers $name
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
    }
    return $restored
}

# Instances of the snapshot {name {master x y orient}} that are gone or whose
# place, orientation or master differ, fill cells left aside.
proc eco_moved_cells {snapshot} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set moved {}
    dict for {name state} $snapshot {
        if {[[$db findMaster [lindex $state 0]] getType] eq "CORE_SPACER"} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend moved $name
            continue
        }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne $state} {
            lappend moved $name
        }
    }
    return $moved
}

proc eco_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}
