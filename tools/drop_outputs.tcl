# ------------------------------------------------------------------------------
# drop_outputs.tcl   Netlist copy without some outputs, for eqcheck
# ------------------------------------------------------------------------------

# tclsh tools/drop_outputs.tcl NETLIST COPY TOP PORT..
# Each port leaves the header of TOP and its declaration becomes a wire, so
# the cells that drive it stay connected.
lassign $argv source copy top
set ports [lrange $argv 3 end]
if {$copy eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh drop_outputs.tcl NETLIST COPY TOP PORT.."
    exit 2
}

set channel [open $source]
set text [read $channel]
close $channel

set header_pattern "module\\s+${top}\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp $header_pattern $text -> names]} {
    puts stderr "drop_outputs: no module $top in $source"
    exit 1
}
set names [lmap name [split $names ,] {string trim $name}]

foreach port $ports {
    set declaration "(\\n\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+${port}\\s*;"
    if {$port ni $names || ![regsub $declaration $text "\\1wire\\2 ${port};" text]} {
        puts stderr "drop_outputs: $top has no output $port"
        exit 1
    }
    set names [lsearch -all -inline -exact -not $names $port]
}

regsub $header_pattern $text "module ${top} ([join $names {, }]);" text
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
