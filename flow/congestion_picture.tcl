# ------------------------------------------------------------------------------
# congestion_picture.tcl   Congestion map of a global route with unit regions
# ------------------------------------------------------------------------------

# The map shows the router's own gcell figures from the congestion run,
# loaded into OpenROAD's gcell grid and drawn as its routing congestion heat
# map. OpenROAD routes nothing here. Each gcell shows the nets' demand over the
# tracks that blockages and derating leave, summed over the routing layers.

set folder $::env(CONGESTION_DIR)
file delete -force $::env(PICTURE_PNG)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $folder/$::env(TOP).def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion_picture: $folder/$::env(TOP).def has no gcell grid"
}

# ------------------------------------------------------------------------------
# Gcell figures
# ------------------------------------------------------------------------------

set channel [open $folder/gcells.txt]
set loaded  0
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign $line name x y capacity usage blocked
    set layer [$tech findLayer $name]
    $grid setCapacity $layer $x $y [expr {max(0, $capacity - $blocked)}]
    $grid setUsage    $layer $x $y [expr {max(0, $usage - $blocked)}]
    incr loaded
}
close $channel
if {$loaded == 0} {
    error "congestion_picture: no gcell figures in $folder/gcells.txt"
}

# ------------------------------------------------------------------------------
# Outlines
# ------------------------------------------------------------------------------

# OpenROAD draws its heat map over every layout object but rulers, labels and
# highlights. Each outline is therefore a special net of four wires on
# TopMetal2, made in this session alone, and drawn as a highlight.
set outline_layer [$tech findLayer TopMetal2]
set outline_width [expr {12 * $dbu}]

proc outline {name x0 y0 x1 y1} {
    global block dbu outline_layer outline_width
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] left bottom right top
    set net  [odb::dbNet_create $block $name]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $outline_layer $left $bottom $right [expr {$bottom + $outline_width}] STRIPE
    odb::dbSBox_create $wire $outline_layer $left [expr {$top - $outline_width}] $right $top STRIPE
    odb::dbSBox_create $wire $outline_layer $left $bottom [expr {$left + $outline_width}] $top STRIPE
    odb::dbSBox_create $wire $outline_layer [expr {$right - $outline_width}] $bottom $right $top STRIPE
}

# Hot spots are drawn in yellow, the regions of the first unit listed in cyan
# and those of the others in magenta, with labels to match.
set marks   {}
set numbers {}
set channel [open $folder/marks.txt]
set first_unit ""
while {[gets $channel line] >= 0} {
    lassign $line kind name x0 y0 x1 y1
    set index [llength $marks]
    outline outline_$index $x0 $y0 $x1 $y1
    if {$kind eq "hot_spot"} {
        # A hot spot's number goes above its box, or below it where another
        # number stands near.
        set place [list $x0 [expr {$y1 + 2}] "bottom left"]
        foreach taken $numbers {
            if {abs([lindex $taken 0] - $x0) < 40 && abs([lindex $taken 1] - [lindex $place 1]) < 40} {
                set place [list $x0 [expr {$y0 - 2}] "top left"]
            }
        }
        lappend numbers $place
        lappend marks [list outline_$index 1 yellow $name {*}$place]
    } else {
        if {$first_unit eq ""} {
            set first_unit $name
        }
        if {$name eq $first_unit} {
            lappend marks [list outline_$index 2 cyan $name $x0 [expr {$y1 + 2}] "bottom left"]
        } else {
            lappend marks [list outline_$index 3 magenta $name $x1 [expr {$y0 - 2}] "top right"]
        }
    }
}
close $channel
if {$first_unit eq ""} {
    error "congestion_picture: no unit regions in $folder/marks.txt"
}

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

proc draw {} {
    global marks
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing Alpha 110

    # Gcells below a quarter of their tracks are left clear, so that quiet
    # areas and macros read as background.
    gui::set_heatmap Routing DisplayMin 25
    gui::set_heatmap Routing ShowMin 0

    foreach mark $marks {
        lassign $mark net group color text x y anchor
        gui::highlight_net $net $group
        add_label -position [list $x $y] -anchor $anchor -color $color -size 14 $text
    }
    gui::fit
    save_image -width 1000 $::env(PICTURE_PNG)
}
gui::show draw false

if {![file exists $::env(PICTURE_PNG)]} {
    error "congestion_picture: no image was written"
}
