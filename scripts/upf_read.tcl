set upf $::env(UPF_FILE)

# LIBRARY AND NETLIST
foreach lef $::env(UPF_LEFS) {
    read_lef $lef
}
read_verilog $::env(UPF_NETLIST)
link_design $::env(UPF_TOP)
set block [ord::get_db_block]

# THE FILE AS A WHOLE
# UPF_STATEMENTS=0 reads the file with read_upf. UPF_STATEMENTS=1 runs it as the reader would, but takes each
# UPF command alone, so that one command the reader lacks or refuses does not hide the others.
set commands {upf_version create_supply_port add_port_state create_supply_net connect_supply_net
    create_supply_set create_power_domain create_pst add_pst_state set_isolation use_interface_cell
    set_level_shifter}
if {!$::env(UPF_STATEMENTS)} {
    if {[catch {read_upf -file $upf} message]} {
        set line ?
        regexp "[file tail $upf]\" line (\\d+)\\)" $::errorInfo -> line
        puts "read_upf: stopped at line $line of [file tail $upf]: [lindex [split $message \n] 0]"
    } else {
        puts "read_upf: read the whole file"
    }
} else {
    set accepted [dict create]
    set rejected [dict create]
    foreach command $commands {
        if {[llength [info commands ::$command]]} {
            rename ::$command ::upf_reader_$command
        }
        proc ::$command {args} [format {
            if {![llength [info commands ::upf_reader_%1$s]]} {
                dict lappend ::rejected %1$s "no such command"
            } elseif {[catch {::upf_reader_%1$s {*}$args} message]} {
                dict lappend ::rejected %1$s [lindex [split $message \n] 0]
            } else {
                dict lappend ::accepted %1$s [lindex $args 0]
            }
        } $command]
    }
    source $upf
    foreach command $commands {
        if {[dict exists $accepted $command]} {
            puts "accepted: $command, [llength [dict get $accepted $command]] times"
        }
        if {[dict exists $rejected $command]} {
            set reasons [lsort -unique [dict get $rejected $command]]
            puts "rejected: $command, [llength [dict get $rejected $command]] times: [join $reasons {; }]"
        }
    }
}

# WHAT THE READER HOLDS
# Each name that the reader stored is looked up in the netlist: domain elements as instances, isolation signals
# as nets.
set domains [$block getPowerDomains]
set elements 0
set found 0
foreach domain $domains {
    foreach element [$domain getElements] {
        if {$element eq "."} continue
        incr elements
        incr found [expr {[$block findInst $element] ne "NULL"}]
    }
}
set isolations [$block getIsolations]
set signals 0
foreach isolation $isolations {
    incr signals [expr {[$block findNet [$isolation getIsolationSignal]] ne "NULL"}]
}
puts "held: [llength $domains] power domains, $found of $elements elements found as instances,\
    [llength $isolations] isolation strategies, $signals of their signals found as nets,\
    [llength [$block getLevelShifters]] level shifter strategies"
