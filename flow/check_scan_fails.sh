#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_scan_fails.sh   Scan check on layouts with planted faults
# ------------------------------------------------------------------------------

set -u

good=$1
folder=$2
OPENROAD=${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}
mkdir -p "$folder"
rm -f "$folder"/*.def

passed=0
failed=0

# ------------------------------------------------------------------------------
# Fault planting
# ------------------------------------------------------------------------------

cat > "$folder/plant.tcl" << 'EOF'
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} {
        return [$inst findITerm X]
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return [$inst findITerm Y]
    }
    return ""
}

# The scan data pin that a net feeds, through repeaters
proc next_link {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
        set output [repeater_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set found [next_link [$output getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# The port behind a net, through repeaters and clock gates
proc source_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input [expr {[repeater_output $inst] ne "" ? "A" :
                         [[$iterm getMTerm] getName] eq "GCLK" ? "CLK" : ""}]
        if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
            return [source_port [[$inst findITerm $input] getNet]]
        }
    }
    return ""
}

proc reaches_scan_out {net} {
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set output [expr {[$iterm isInputSignal] ? [repeater_output [$iterm getInst]] : ""}]
        if {$output ne "" && [$output getNet] ne "NULL" && [reaches_scan_out [$output getNet]]} {
            return 1
        }
    }
    return 0
}

proc relink {pin net} {
    $pin disconnect
    $pin connect $net
}

# Takes a register out of its chain and returns the pin that followed it.
proc unlink {inst} {
    set after [next_link [[$inst findITerm Q] getNet]]
    if {$after eq ""} {
        error "[$inst getName] ends its chain"
    }
    relink $after [[$inst findITerm SCD] getNet]
    return $after
}

# The first register of a list that is followed by another on its chain
proc followed {registers} {
    foreach inst $registers {
        if {[next_link [[$inst findITerm Q] getNet]] ne ""} {
            return $inst
        }
    }
    error "no register in the list is followed by another"
}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend registers $inst
        dict lappend by_clock [source_port [[$inst findITerm CLK] getNet]] $inst
    }
}

switch $::env(FAULT) {
    broken_link {
        set inst [lindex $registers [expr {[llength $registers] / 2}]]
        [$inst findITerm SCD] disconnect
        puts "plant: scan data of [$inst getName] cut"
    }
    other_clock {
        set moved [followed [dict get $by_clock aclk]]
        unlink $moved
        set before [followed [dict get $by_clock clk]]
        set after  [next_link [[$before findITerm Q] getNet]]
        relink $after [[$moved findITerm Q] getNet]
        relink [$moved findITerm SCD] [[$before findITerm Q] getNet]
        puts "plant: [$moved getName] on aclk moved behind [$before getName] on clk"
    }
    synchronizer_end {
        set first ""
        foreach inst $registers {
            if {[source_port [[$inst findITerm D] getNet]] eq "rst_n"} {
                set first $inst
            }
        }
        set last $first
        set pin  [next_link [[$first findITerm Q] getNet]]
        while {$pin ne ""} {
            set last [$pin getInst]
            set pin  [next_link [[$last findITerm Q] getNet]]
        }
        unlink $first

        # Whatever carried the old last register to scan_out now hangs on the
        # synchronizer stage, which follows that register.
        set tail [[$last findITerm Q] getNet]
        foreach iterm [$tail getITerms] {
            set output [expr {[$iterm isInputSignal] ? [repeater_output [$iterm getInst]] : ""}]
            if {$output ne "" && [reaches_scan_out [$output getNet]]} {
                relink $iterm [[$first findITerm Q] getNet]
            }
        }
        foreach bterm [$tail getBTerms] {
            $bterm disconnect
            $bterm connect [[$first findITerm Q] getNet]
        }
        relink [$first findITerm SCD] $tail
        puts "plant: [$first getName] moved behind [$last getName] at the end of its chain"
    }
    unbuffered_enable {
        set net [[$block findBTerm scan_en] getNet]
        set count 0
        foreach inst [$block getInsts] {
            set pin [$inst findITerm SCE]
            if {$pin ne "NULL"} {
                relink $pin $net
                incr count
            }
        }
        puts "plant: $count scan enables hung on the scan_en port net"
    }
    deep_enable {
        set pin    [[lindex $registers 0] findITerm SCE]
        set master [[ord::get_db] findMaster sg13g2_buf_1]
        set net    [$pin getNet]
        set count  [expr {$::env(SCAN_ENABLE_DEPTH) + 1}]
        lassign [[$pin getInst] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set buffer [odb::dbInst_create $block $master "planted_enable_buffer_$index"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "planted_enable_$index"]
            [$buffer findITerm X] connect $net
        }
        relink $pin $net
        puts "plant: $count buffers in series before [[$pin getInst] getName]/SCE"
    }
    default {
        error "plant: unknown fault $::env(FAULT)"
    }
}

write_def $::env(DEF_OUT)
EOF

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

expect() {
    local name=$1 layout=$2 status=$3 line=$4
    CHECK_DEF=$layout $OPENROAD flow/check_scan.tcl > "$folder/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q "$line" "$folder/$name.log"; then
        echo "as expected  $name: $(grep -m1 "$line" "$folder/$name.log")"
        passed=$((passed + 1))
    else
        echo "UNEXPECTED   $name: exit $got, no line '$line'"
        failed=$((failed + 1))
    fi
}

expect clean "$good" 0 '^scan check: all passed'

for fault in broken_link:chain_links other_clock:chain_clocks \
             synchronizer_end:chain_ends unbuffered_enable:scan_en_fanout \
             deep_enable:scan_en_depth; do
    name=${fault%%:*}
    check=${fault#*:}
    if ! FAULT=$name DEF_IN=$good DEF_OUT=$folder/$name.def \
            $OPENROAD "$folder/plant.tcl" > "$folder/$name.plant.log" 2>&1 \
            || [ ! -s "$folder/$name.def" ]; then
        echo "UNEXPECTED   $name: the fault could not be planted"
        tail -n 5 "$folder/$name.plant.log"
        failed=$((failed + 1))
        continue
    fi
    grep '^plant:' "$folder/$name.plant.log"
    expect "$name" "$folder/$name.def" 1 "^FAIL $check "
done

expect missing_layout "$folder/missing.def" 2 '^ERROR inputs'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
