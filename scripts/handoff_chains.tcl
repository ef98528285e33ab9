set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# LIBRARY AND NETLISTS
# The partition's netlist is read beside the top's, so that the linked design is flat and every chain runs
# through the partitions' own flops.
foreach lef $::env(CHAINS_LEFS) {
    read_lef $lef
}
foreach netlist $::env(CHAINS_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHAINS_TOP)
set block [ord::get_db_block]

proc plain {name} {
    string map {\\ {}} $name
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# CLOCK OF A FLOP
# Back from the clock pin through buffers, inverters and clock gates to a port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} break
        set source [$iterm getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# CHAINS
# Each chain is walked back from its scan output. Every scan flop passes its data from SI to QN, so each one
# inverts. Buffers, inverters, the clamps of the switched partitions and the AND with scan_mode at the end of
# the top's chains pass their data input A.
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    fail "chains: no scan_out port on $::env(CHAINS_TOP)"
}

set rows {}
set seen [dict create]
set lengths [dict create]
foreach chain $chains {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    set start ""
    while {$net ne "NULL"} {
        set inputs [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; $bterm getName }]
        if {[llength $inputs]} {
            set start [lindex $inputs 0]
            break
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} break
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "QN"} {
            incr inversions
            lappend flops [list [plain [$inst getName]] $inversions]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV|AND2)} $master]} {
            incr inversions [string match INV* $master]
            set net [[$inst findITerm A] getNet]
        } else {
            fail "chain $chain: [plain [$inst getName]] ($master) is no scan flop, buffer, inverter or gate"
            break
        }
    }
    if {$start ne "scan_in\[$chain\]"} {
        fail "chain $chain: starts at '$start', not at scan_in\[$chain\]"
    }

    # Shift order runs from the scan input. A flop is marked inverted where it holds the complement of the bit
    # that entered at scan_in.
    set clocks {}
    set position 0
    foreach flop [lreverse $flops] {
        lassign $flop name after
        incr position
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [regsub -all {[][]} $name {\\&}]]
        }
        dict lappend clocks [clock_port $inst] $name
        dict incr seen $name
        lappend rows [list $chain $position $name [expr {($inversions - $after) % 2}]]
    }
    set clock [lindex [dict keys $clocks] 0]
    if {[dict size $clocks] != 1 || $clock eq ""} {
        fail "chain $chain: flops on clocks '[join [dict keys $clocks] {', '}]', one clock port expected"
    }
    dict set lengths $chain [list [llength $flops] $clock $inversions]
    puts "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $clock, [llength $flops] flops,\
        [expr {$inversions % 2 ? "inverted" : "not inverted"}]"
}

# AGAINST THE NETLIST
# Every scan flop of the design is on exactly one chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $seen [plain [$inst getName]]]} {
            fail "flops: [plain [$inst getName]] is on no chain"
        }
    }
}
set chained [dict size $seen]
set twice [llength [lmap {name count} $seen { if {$count < 2} continue; set name }]]
if {$chained != $scan_flops || $twice} {
    fail "flops: $chained on the chains, $twice of them twice, $scan_flops scan flops in the netlist"
}
puts "flops: $chained on [llength $chains] chains, $scan_flops scan flops in the netlist"

# AGAINST THE STITCH
# The stitch logs the length of each chain it makes. A top chain below 16 is chain (chain mod 2) of a
# partition, which the partition's stitch logged.
set stitched [dict create]
foreach {level log} $::env(CHAINS_STITCH_LOGS) {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^scan: chain (\d+) holds (\d+) flops} $line -> chain count]} {
            dict set stitched $level $chain $count
        }
    }
    close $channel
}
foreach chain $chains {
    set key [expr {$chain < 16 ? [list partition [expr {$chain % 2}]] : [list top $chain]}]
    if {![dict exists $stitched {*}$key]} {
        fail "stitch: no length logged for chain $chain"
    } elseif {[dict get $stitched {*}$key] != [lindex [dict get $lengths $chain] 0]} {
        fail "stitch: chain $chain holds [lindex [dict get $lengths $chain] 0] flops, the stitch logged\
            [dict get $stitched {*}$key]"
    }
}

# CHAIN LIST
set out [open $::env(CHAINS_OUT) w]
puts $out "chain,scan_in,scan_out,clock,length,position,flop,inverted"
foreach row $rows {
    lassign $row chain position name inverted
    lassign [dict get $lengths $chain] length clock
    puts $out [join [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $clock $length $position \
        "\"[string map {\" \"\"} $name]\"" $inverted] ,]
}
close $out

if {[llength $failures]} {
    puts "scan chains: FAIL, [llength $failures] failures"
    exit 1
}
puts "scan chains: PASS"
