set out $::env(PORT_OUT)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# Runs a step with its messages captured, and fails on an error or a warning.
proc guarded {step body} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$step: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$step: $line"
        }
    }
    return $text
}

# LIBRARIES
suppress_msg 1212
foreach library $::env(PORT_LIBERTY) {
    guarded "liberty [file tail $library]" {
        read_liberty $library
    }
}

# NETLIST
set top $::env(PORT_TOP)
guarded "netlist [file tail $::env(PORT_NETLIST)]" {
    read_verilog $::env(PORT_NETLIST)
    link_design $top
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
set unlinked [lmap cell $leaves { if {[$cell liberty_cell] ne "NULL"} continue; get_full_name $cell }]
if {![llength $leaves]} {
    fail "link: $top has no cells"
} elseif {[llength $unlinked]} {
    fail "link: [llength $unlinked] instances have no library cell: [lrange $unlinked 0 9]"
}
puts "link: [llength $leaves] cells, [llength [get_ports *]] ports"

# PARASITICS
# A driver without parasitics is allowed only where nothing else is on its net, since nothing is timed through it.
if {$::env(PORT_SPEF) ne ""} {
    guarded "parasitics [file tail $::env(PORT_SPEF)]" {
        read_spef $::env(PORT_SPEF)
    }
    set annotation [guarded annotation { report_parasitic_annotation -report_unannotated }]
    set section ""
    set unannotated {}
    set partial {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
            lappend $section $name
        }
    }
    set loaded {}
    foreach name $unannotated {
        if {[string first / $name] >= 0} {
            set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set driver [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        }
        set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
        if {[llength $driver] != 1 || [llength [lsearch -all -inline -not -exact $others $driver]]} {
            lappend loaded $name
        }
    }
    puts "annotation: [llength $unannotated] drivers without parasitics, [llength $loaded] of them with loads,\
        [llength $partial] with parasitics in part"
    if {[llength $loaded]} {
        fail "annotation: [llength $loaded] drivers of timed nets have no parasitics: [lrange $loaded 0 9]"
    }
    if {[llength $partial]} {
        fail "annotation: [llength $partial] drivers have parasitics in part: [lrange $partial 0 9]"
    }
}

# CONSTRAINTS
# The constraints that the view was written with. A view read in place of the netlist takes their cell derates
# on its own arcs, as the top's constraints give them to the partition's view.
guarded "constraints [file tail $::env(PORT_SDC)]" {
    read_sdc $::env(PORT_SDC)
}

# A view that could not be read gives no figures worth comparing.
if {[llength $failures]} {
    puts "port timing: FAIL, [llength $failures] failures"
    exit 1
}

# PORT DELAYS
# Every data port is timed against every clock from the clock's own edge, and paths between the clocks are
# left out. A setup or hold figure is then what the Liberty view would hold for that port.
set clocks [all_clocks]
if {[llength $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks { list -group $clock }]]
}
set sources [lmap clock $clocks { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $sources} continue; set port }]
foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay $inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# PORT CHECKS
# Each figure is in ps, from the worst path of its kind, with the far end of that path: the register pin that an
# input reaches, or the pin that launches an output. The clocks share no period, which the timer warns of for
# every search although no path between them is timed.
suppress_msg 1010
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set rows {}
foreach clock $clocks {
    set name [get_name $clock]
    set period [get_property $clock period]
    foreach port $inputs {
        set port_name [get_full_name $port]
        lassign [worst -from $port -to $clock -path_delay max] slack start end
        if {$slack ne ""} {
            lappend rows [list $port_name $name setup [expr {$period - $slack}] $end]
        }
        lassign [worst -from $port -to $clock -path_delay min] slack start end
        if {$slack ne ""} {
            lappend rows [list $port_name $name hold [expr {-$slack}] $end]
        }
    }
    foreach port [all_outputs] {
        set port_name [get_full_name $port]
        lassign [worst -from $clock -to $port -path_delay max] slack start end
        if {$slack ne ""} {
            lappend rows [list $port_name $name clock_to_output_max [expr {$period - $slack}] $start]
        }
        lassign [worst -from $clock -to $port -path_delay min] slack start end
        if {$slack ne ""} {
            lappend rows [list $port_name $name clock_to_output_min $slack $start]
        }
    }
}
if {![llength $rows]} {
    fail "ports: no port of $top is timed"
}

set file [open $out w]
puts $file "port\tclock\tcheck\tps\tpath"
foreach row $rows {
    lassign $row port clock check value far
    puts $file [format "%s\t%s\t%s\t%.2f\t%s" $port $clock $check $value $far]
}
close $file
puts "ports: [llength $rows] figures"

if {[llength $failures]} {
    puts "port timing: FAIL, [llength $failures] failures"
    exit 1
}
puts "port timing: PASS"
