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
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -spacing 3.0 -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
