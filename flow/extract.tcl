# ------------------------------------------------------------------------------
# extract.tcl   Parasitics of the routed block at both corners
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set folder $::env(EXTRACT_DIR)

read_db $::env(DB_IN)

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------

# The layout stages give the via layers a tenth of their resistance for the
# router's estimates, and the database keeps those values. Sign-off takes the
# technology LEF's, so each cut layer gets its LEF resistance back here.
set channel [open $::env(TECH_LEF)]
set lines [split [read $channel] \n]
close $channel

set cut_resistance [dict create]
set layer ""
set type ""
foreach line $lines {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        LAYER {
            if {[llength $words] == 2} {
                set layer [lindex $words 1]
                set type ""
            }
        }
        TYPE {
            set type [lindex $words 1]
        }
        RESISTANCE {
            if {$layer ne "" && $type eq "CUT"} {
                dict set cut_resistance $layer [lindex $words 1]
            }
        }
        END {
            if {[lindex $words 1] eq $layer} {
                set layer ""
            }
        }
    }
}
if {[dict size $cut_resistance] == 0} {
    error "extract: $::env(TECH_LEF) gives no cut layer a resistance"
}

set tech [ord::get_db_tech]
dict for {name value} $cut_resistance {
    set cut [$tech findLayer $name]
    if {$cut eq "NULL" || $cut eq ""} {
        error "extract: the database has no layer $name"
    }
    puts [format "extract: %-8s %6.2f ohm in the database, %6.2f ohm in the LEF" \
        $name [$cut getResistance] $value]
    $cut setResistance $value
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set nominal $folder/nominal.spef.tmp

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $nominal

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's rules hold the nominal corner alone. Sign-off makes its slow and
# fast corners from it by scaling every capacitance, coupling included, by
# 1.12 and 0.88, and keeps the resistance as extracted. Both files are
# written here in one pass over the nominal one.
set scales {slow 1.12 fast 0.88}

set source [open $nominal]
set outputs [dict create]
dict for {corner scale} $scales {
    dict set outputs $corner [open $folder/$corner.spef w]
}

proc write_line {outputs line} {
    dict for {corner channel} $outputs {
        puts $channel $line
    }
}

proc write_scaled {outputs scales head value} {
    dict for {corner channel} $outputs {
        puts $channel "$head[format %.6g [expr {$value * [dict get $scales $corner]}]]"
    }
}

set section ""
set nets 0
set capacitors 0
set total 0.0
while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set word [lindex [split $line] 0]
        if {$word eq "*D_NET"} {
            set fields [split [string trim $line]]
            if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
                error "extract: unparsed net header '$line'"
            }
            set value [lindex $fields 2]
            set total [expr {$total + $value}]
            incr nets
            write_scaled $outputs $scales "*D_NET [lindex $fields 1] " $value
            continue
        }
        if {$word eq "*C_UNIT"} {
            write_line $outputs $line
            dict for {corner scale} $scales {
                puts [dict get $outputs $corner] \
                    "// Capacitance of the nominal extraction times $scale for the $corner corner"
            }
            continue
        }
        set section [expr {$word eq "*CAP" ? "cap" : ""}]
    } elseif {$section eq "cap" && [string trim $line] ne ""} {
        set trimmed [string trimright $line]
        set at [string last " " $trimmed]
        set value [string range $trimmed $at+1 end]
        if {$at < 0 || ![string is double -strict $value]} {
            error "extract: unparsed capacitor '$line'"
        }
        incr capacitors
        write_scaled $outputs $scales [string range $trimmed 0 $at] $value
        continue
    }
    write_line $outputs $line
}
close $source
dict for {corner channel} $outputs {
    close $channel
}
file delete $nominal

if {$nets == 0 || $capacitors == 0} {
    error "extract: $nominal holds $nets nets and $capacitors capacitors"
}
puts [format "extract: %d nets, %d capacitors, %.3f pF nominal" $nets $capacitors $total]
dict for {corner scale} $scales {
    puts [format "extract: %-4s %.3f pF in %s" $corner [expr {$total * $scale}] $folder/$corner.spef]
}
