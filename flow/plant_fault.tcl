# ------------------------------------------------------------------------------
# plant_fault.tcl   Plants one layout fault for the flow gate demonstration
# ------------------------------------------------------------------------------

read_db $::env(DB_IN)
set block [ord::get_db_block]

switch $::env(FAULT) {
    overlap {
        # Tap store moved onto E1
        set tap  [$block findInst u_tap.u_macro]
        set box  [[$block findInst u_err1.u_macro] getBBox]
        $tap setPlacementStatus PLACED
        $tap setLocation [expr {[$box xMin] + 20000}] [$box yMin]
        $tap setPlacementStatus FIRM
    }
    supply {
        # A buffer that no supply rule reaches, because the rules are gone
        clear_global_connect
        set master [[ord::get_db] findMaster sg13g2_buf_1]
        odb::dbInst_create $block $master planted_buffer
    }
    default {
        error "plant_fault: unknown fault $::env(FAULT)"
    }
}

write_db $::env(DB_OUT)
