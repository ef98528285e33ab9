set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# UPF COMMANDS
# The UPF runs in an interpreter of its own, where each UPF command only records its call, so that its loops
# come out unrolled.
set reader [interp create]
set calls {}
proc record {args} {
    lappend ::calls $args
}
foreach command {upf_version set_scope set_design_top create_supply_port add_port_state create_supply_net
        connect_supply_net create_supply_set create_power_domain create_pst add_pst_state add_power_state
        set_isolation use_interface_cell set_level_shifter set_retention map_retention_cell} {
    $reader alias $command record $command
}
if {[catch {$reader eval [list source $::env(UPF_FILE)]} message]} {
    fail "upf: [file tail $::env(UPF_FILE)] does not run: $message"
}
interp delete $reader

proc option {call name} {
    set at [lsearch -exact $call $name]
    if {$at < 0} {
        return ""
    }
    return [lindex $call $at+1]
}

set domains [dict create]
set strategies {}
foreach call $calls {
    switch [lindex $call 0] {
        create_power_domain { dict set domains [lindex $call 1] [option $call -elements] }
        set_isolation { lappend strategies $call }
    }
}
puts "upf: [llength $calls] commands, [dict size $domains] power domains, [llength $strategies] isolation strategies"

# NETLIST
foreach lef $::env(UPF_LEFS) {
    read_lef $lef
}
read_verilog $::env(UPF_NETLIST)
link_design $::env(UPF_TOP)
set block [ord::get_db_block]

# SIGNALS IN THE NETLIST
# A register keeps its RTL name with a suffix of synthesis after '$', and hierarchy becomes dots. Any other
# signal must be a net of the same name. The database keeps the netlist's escapes before brackets.
set registers [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && [regexp {^([^$]+)\$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}

proc register_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN"}]]
        }
    }
    return {}
}

# The net and its inversion for a signal of the UPF, or an empty list.
proc signal_in_netlist {signal} {
    set dotted [string map {/ .} $signal]
    if {[dict exists $::registers $dotted]} {
        return [register_output [dict get $::registers $dotted]]
    }
    set net [$::block findNet $signal]
    if {$net ne "NULL"} {
        return [list $net 0]
    }
    return {}
}

# From an input pin back through buffers and inverters: each net on the way with the inversions between it and
# the pin, and the cell that drives the last one.
proc trace_back {iterm} {
    set net [$iterm getNet]
    set inversions 0
    set path {}
    while {$net ne "NULL"} {
        lappend path $net $inversions
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [list $path port]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list $path "[string map {\\ {}} [$inst getName]] ($master)"]
        }
        incr inversions [string match INV* $master]
        set net [[$inst findITerm A] getNet]
    }
    return [list $path open]
}

# STRATEGIES
set elements_found 0
set clamps_checked 0
set covered [dict create]
set resolved [dict create]
foreach strategy $strategies {
    set name [lindex $strategy 1]
    set domain [option $strategy -domain]
    set signal [option $strategy -isolation_signal]
    set faults {}
    if {![dict exists $domains $domain]} {
        fail "$name: no power domain $domain"
        continue
    }
    if {[option $strategy -clamp_value] ne "0" || [option $strategy -isolation_sense] ne "low" ||
            [option $strategy -applies_to] ne "outputs"} {
        fail "$name: only outputs clamped to 0 by a low enable are checked"
        continue
    }
    set found [signal_in_netlist $signal]
    if {[llength $found]} {
        dict set resolved $name [list [[lindex $found 0] getName] [lindex $found 1]]
    }

    # Every element is an output pin of an instance of the domain, and every load on its net is the data
    # input A of an AND clamp, whose enable B comes from the strategy's signal with the same sense.
    set pins {}
    set sources [dict create]
    set source_nets [dict create]
    foreach element [option $strategy -elements] {
        if {![regexp {^([^/]+)/(.+)$} $element -> instance pin]} {
            lappend faults "element $element names no pin"
            continue
        }
        set inst [$block findInst $instance]
        if {$inst eq "NULL" || $instance ni [dict get $domains $domain]} {
            lappend faults "element $element is on no instance of $domain"
            continue
        }
        set bits {}
        foreach iterm [$inst getITerms] {
            set term [[$iterm getMTerm] getName]
            if {$term eq $pin || [regexp "^[regsub -all {[][]} $pin {\\\\&}]\\\[\\d+\\\]\$" $term]} {
                lappend bits $iterm
            }
        }
        if {![llength $bits]} {
            lappend faults "element $element is no pin of $instance"
        }
        lappend pins {*}$bits
    }
    foreach iterm $pins {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set covered $pin 1
        incr elements_found
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            lappend faults "$pin is no driven output"
            continue
        }
        set loads [lmap load [[$iterm getNet] getITerms] { if {$load eq $iterm} continue; set load }]
        if {[llength [[$iterm getNet] getBTerms]]} {
            lappend faults "$pin reaches a port without a clamp"
        }
        if {![llength $loads]} {
            lappend faults "$pin has no clamp"
        }
        foreach load $loads {
            set clamp [$load getInst]
            set master [[$clamp getMaster] getName]
            if {![string match AND2* $master] || [[$load getMTerm] getName] ne "A"} {
                set input "[$clamp getName]/[[$load getMTerm] getName]"
                lappend faults "$pin reaches $input ($master), which is no clamp input"
                continue
            }
            incr clamps_checked
            lassign [trace_back [$clamp findITerm B]] path source
            if {![llength $found]} {
                dict set sources $source 1
                dict set source_nets [[lindex $path end-1] getName] [lindex $path end]
                continue
            }
            lassign $found net inverted
            set at [lsearch -exact $path $net]
            if {$at < 0 || ([lindex $path $at+1] + $inverted) % 2} {
                lappend faults "[$clamp getName] takes its enable from $source, not from $signal"
            }
        }
    }
    # A signal that synthesis did not keep by name, such as a gate's output in the RTL, is taken as the one net
    # that drives every clamp of the strategy from a gate. Clamps on different nets, or on a register that is
    # not the signal, fail.
    if {![llength $found]} {
        set source [lindex [dict keys $sources] 0]
        if {[dict size $source_nets] != 1 || [dict size $sources] != 1} {
            lappend faults "isolation signal $signal is no register or net of the netlist, and its clamps take\
                their enable from [join [dict keys $sources] {, }]"
        } elseif {[regexp {\((DFF|SDF)} $source] || $source in {port open}} {
            lappend faults "isolation signal $signal is no register or net of the netlist, and its clamps take\
                their enable from $source"
        } else {
            set net [lindex [dict keys $source_nets] 0]
            set inverted [expr {[dict get $source_nets $net] % 2}]
            dict set resolved $name [list $net $inverted]
            puts "$name: $signal is not kept by name, taken as net $net of $source, which enables all its clamps"
        }
    }
    if {[llength $faults]} {
        fail "$name: [llength $faults] faults: [join [lrange $faults 0 2] {; }]"
        foreach fault $faults {
            puts "  $name: $fault"
        }
    } else {
        puts "$name: $signal as [lindex [dict get $resolved $name] 0], [llength $pins] elements, each with its clamp"
    }
}

# OUTPUTS WITHOUT A STRATEGY
foreach {domain members} $domains {
    foreach member $members {
        set inst [$block findInst $member]
        if {$member eq "." || $inst eq "NULL"} continue
        set open {}
        foreach iterm [$inst getITerms] {
            set pin "$member/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal] && ![dict exists $covered $pin]} {
                lappend open $pin
            }
        }
        if {[llength $open]} {
            fail "$domain: [llength $open] outputs of $member in no isolation strategy: [lrange $open 0 4]"
        }
    }
}
puts "upf check: $elements_found element pins, $clamps_checked clamps traced to their enables"

# EXPANDED UPF
# The UPF with its loops unrolled and each isolation signal named as the net that carries it in the netlist.
# A register with an inverted output gives its own output net, taken with the opposite sense. A signal that the
# netlist lacks keeps its name, under a comment that says so.
if {[info exists ::env(UPF_EXPANDED)]} {
    set out [open $::env(UPF_EXPANDED) w]
    set sources "[file tail $::env(UPF_FILE)] and [file tail $::env(UPF_NETLIST)]"
    puts $out "# Generated by scripts/upf_check.tcl from $sources."
    set previous ""
    foreach call $calls {
        set command [lindex $call 0]
        if {$command ne $previous || $command eq "set_isolation"} {
            puts $out ""
        }
        set previous $command
        if {$command eq "set_isolation"} {
            set signal [option $call -isolation_signal]
            set at [lsearch -exact $call -isolation_signal]
            if {![dict exists $resolved [lindex $call 1]]} {
                puts $out "# $signal is no register or net of the netlist."
            } else {
                lassign [dict get $resolved [lindex $call 1]] net inverted
                puts $out "# $signal is net $net[expr {$inverted ? ", inverted" : ""}]."
                set call [lreplace $call $at+1 $at+1 $net]
                if {$inverted} {
                    set at [lsearch -exact $call -isolation_sense]
                    set call [lreplace $call $at+1 $at+1 high]
                }
            }
        }
        puts $out $call
    }
    close $out
}

if {[llength $failures]} {
    puts "upf check: FAIL, [llength $failures] failures"
    exit 1
}
puts "upf check: PASS"
