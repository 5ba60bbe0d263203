# ------------------------------------------------------------------------------
# scan.tcl   Scan flip-flops in place of the plain ones
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block      [ord::get_db_block]
set scan_cell  [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_en    [[$block findBTerm scan_en] getNet]
if {$scan_cell eq "NULL" || $scan_en eq "NULL"} {
    error "scan: no sg13g2_sdfrbpq_1 master or no scan_en net"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Every register of the kit has an asynchronous reset, and the scan twin keeps
# D, CLK, RESET_B and Q. The swap must run before the power grid is built. SCD
# is tied back to the register's own Q until the chains are stitched after the
# first global placement, so that no input floats and no cell is drawn towards
# another by it.
set swapped  0
set kept     0
foreach inst [$block getInsts] {
    set master  [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
        incr kept
        continue
    }
    if {![regexp {^sg13g2_df} $master]} {
        continue
    }
    if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} $master]} {
        error "scan: [$inst getName] is a $master, which has no one-to-one scan twin"
    }
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
        error "scan: [$inst getName] uses Q_N, which sg13g2_sdfrbpq_1 lacks"
    }

    set name    [$inst getName]
    set region  [$inst getRegion]
    set nets    {}
    foreach pin {CLK D RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets Q] eq "NULL"} {
        dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_cell $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_en
    [$twin findITerm SCD] connect [dict get $nets Q]
    if {$region ne "NULL"} {
        $region addInst $twin
    }
    incr swapped
}

puts "scan: $swapped registers swapped to sg13g2_sdfrbpq_1, $kept already scan registers"

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
