# ------------------------------------------------------------------------------
# picture.tcl   Image of a layout for the documents
# ------------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wires would hide the cells at this scale, so they are left out, and
# 640 pixels across keep the file small.
save_image -width 640 \
    -display_option {Nets/Power 0} \
    -display_option {Nets/Ground 0} \
    $::env(PICTURE_PNG)
