# ------------------------------------------------------------------------------
# congestion_figures.tcl   Figures of a global route from its output
# ------------------------------------------------------------------------------

# Returns a dict of the congestion table, the wire length and the via count in
# the text that global_route -verbose prints. Every routing layer in LAYERS
# needs a line of its own in the last final congestion table, and a missing
# line or figure is an error, never a zero.
proc congestion_figures {text layers} {
    set start [string last "Final congestion report" $text]
    if {$start < 0} {
        error "congestion: no final congestion table in the global route's output"
    }
    set table [string range $text $start end]

    # Layer, capacity, demand, usage, largest overflow of an edge in each
    # direction, and total overflow
    set row {^\s*(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$}
    set rows [dict create]
    foreach line [split $table \n] {
        if {[regexp $row $line -> name capacity demand usage max_h max_v overflow]
                && ![dict exists $rows $name]} {
            dict set rows $name [dict create capacity $capacity demand $demand usage $usage \
                max_h $max_h max_v $max_v overflow $overflow]
        }
    }

    set figures [dict create]
    foreach name [concat $layers Total] {
        if {![dict exists $rows $name]} {
            error "congestion: no line for $name in the final congestion table"
        }
        dict set figures layer $name [dict get $rows $name]
    }
    foreach name $layers {
        if {[dict get $figures layer $name capacity] == 0} {
            error "congestion: routing layer $name has no capacity in the final congestion table"
        }
    }

    if {![regexp {Total wirelength:\s+([0-9.]+)\s+um} $table -> length]} {
        error "congestion: no total wire length in the global route's output"
    }
    dict set figures wire_length $length

    set vias [regexp -all -inline {Final number of vias:\s+(\d+)} $text]
    if {$vias eq ""} {
        error "congestion: no via count in the global route's output"
    }
    dict set figures vias [lindex $vias end]
    return $figures
}

# Run alone, the file prints the figures of a saved output:
# tclsh congestion_figures.tcl OUTPUT LAYER...
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
    set channel [open [lindex $::argv 0]]
    set figures [congestion_figures [read $channel] [lrange $::argv 1 end]]
    close $channel
    dict for {name row} [dict get $figures layer] {
        puts "$name $row"
    }
    puts "wire_length [dict get $figures wire_length]"
    puts "vias [dict get $figures vias]"
}
