set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# Runs a step with its messages captured, and fails on an error.
proc captured {step body} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$step: $message"
    }
    return $text
}

# The same, failing also on any warning that the step prints.
proc guarded {step body} {
    set text [uplevel 1 [list captured $step $body]]
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$step: $line"
        }
    }
    return $text
}

# The pin or port of a name as the reports print it. The brackets in a flattened register's name are its own,
# and those of a bus port are an index.
proc object {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set found [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    if {![llength $found]} {
        set found [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    }
    return $found
}

# LIBRARIES
# The sequential cells are read from copies whose clock gates have no condition on their clock arcs, because
# the timer stops every gated clock in shift otherwise.
suppress_msg 1212
set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [file join $nldm asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz]
    }
    read_liberty [file join $::env(FLAT_SEQUENTIAL) asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# The macro has a typical view only, so the same view is read at both corners. The top's constraints give it
# 10% on its arcs and checks, as the partition's own do, once its library is loaded.
read_liberty [file join $nldm fakeram_256x128.lib]

# NETLISTS
guarded netlists {
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_BANK_NETLIST)
    link_design palila_lpm
}

# LINK
set copies {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
foreach copy $copies {
    set instance [get_cells -quiet $copy]
    if {![llength $instance] || [get_property $instance ref_name] ne "lpm_bank"} {
        fail "link: $copy is not an instance of lpm_bank"
    } elseif {![llength [get_cells -quiet $copy/*]]} {
        fail "link: $copy is empty"
    }
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
set unlinked [lmap cell $leaves { if {[$cell liberty_cell] ne "NULL"} continue; get_full_name $cell }]
if {[llength $unlinked]} {
    fail "link: [llength $unlinked] instances have no library cell: [lrange $unlinked 0 9]"
}
puts "link: [llength $leaves] cells"

# PARASITICS
# The top's file comes first. Each copy's file then adds its own side of the nets that cross its boundary to
# the network that the top's file began, so the order matters.
guarded "parasitics of palila_lpm" {
    read_spef $::env(FLAT_TOP_SPEF)
}
foreach copy $::env(FLAT_SPEF_COPIES) {
    guarded "parasitics of $copy" {
        read_spef -path $copy $::env(FLAT_BANK_SPEF)
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
guarded "constraints of $mode" {
    read_sdc [file join $root constraints palila_lpm_$mode.sdc]
}
set_propagated_clock [all_clocks]

# PARTITION CONSTRAINTS
# The partition's own files hold its clock, which reaches each copy through the top's tree, the same
# uncertainties and derates as the top's, port budgets, which the flat paths replace, and the case value of
# scan_en, which sets the copy's mode. No set_case_analysis is repeated on the copies' pins, because one there
# would hide a top that drives scan_en wrongly. Instead the top's own case value must be seen inside every copy.
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
foreach copy $copies {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $copy/scan_en] -filter "is_hierarchical == 0"]
    set values [lsort -unique [lmap pin $pins { sta::pin_sim_logic_value $pin }]]
    if {![llength $pins] || $values ne $scan_value} {
        fail "partition mode: $copy/scan_en is [join $values /] inside the copy, not $scan_value"
    }
}

# ANNOTATION
# A driver without parasitics is allowed only where no other pin or port is on its net (the full adders' unused
# CON outputs, an unused input port), since nothing is timed through it. A pin across a copy's boundary counts.
set annotation [guarded annotation { report_parasitic_annotation -report_unannotated }]
set file [open [file join $out annotation.rpt] w]
puts -nonewline $file $annotation
close $file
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
    set driver [object $name]
    if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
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

# CONSTRAINED
# In banks_off the clocks of banks 4 to 7 are stopped at their gates before the rail goes down, so nothing in
# those copies is timed there, and their untimed pins are expected.
set stopped [expr {$mode eq "banks_off" ? {u_bank[4-7]/*} : ""}]
set report [captured "constraint gaps" { check_setup -verbose }]
set file [open [file join $out check_setup.rpt] w]
puts -nonewline $file $report
close $file
set heading ""
set excused 0
foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)} $line -> name] && $heading ne ""} {
        if {$stopped ne "" && [string match $stopped $name]} {
            incr excused
        } else {
            dict lappend gaps $heading $name
        }
    } elseif {[string trim $line] ne ""} {
        set heading [string trim $line]
    }
}
puts "constraint gaps: $excused pins in the stopped copies"
if {[info exists gaps]} {
    dict for {heading names} $gaps {
        fail "constrained: $heading [llength $names]: [lrange $names 0 9]"
    }
}

# PATHS
# The slow corner is the one for setup and the fast one for hold, but both are checked at each. Crossing paths
# pass a copy's pins, and the paths inside run from a register or macro of a copy to one of the same copy.
# Each search frees the paths of the one before, so only their figures and names are kept.
proc copy_of {name} {
    if {[regexp {^(u_bank\d)/} $name -> copy]} {
        return $copy
    }
    return top
}

set bank_inputs [get_pins {u_bank*/req_* u_bank*/bank_reset u_bank*/scan_en u_bank*/scan_in*}]
set bank_outputs [get_pins {u_bank*/rsp_* u_bank*/scan_out*}]
set bank_ends [get_cells -filter "ref_name == fakeram_256x128" u_bank*/*]
foreach register [all_registers -cells] {
    if {[copy_of [get_full_name $register]] ne "top"} {
        lappend bank_ends $register
    }
}

set parts [list all {} 5 into [list -through $bank_inputs] 5 out [list -through $bank_outputs] 5 \
    inside [list -from $bank_ends -to $bank_ends] 400]
set found {}
foreach {side check} {max setup min hold} {
    foreach {part filter count} $parts {
        set rows {}
        foreach path [find_timing_paths -path_delay $side -sort_by_slack -endpoint_path_count 1 \
                -group_path_count $count {*}$filter] {
            set from [get_full_name [get_property $path startpoint]]
            set to [get_full_name [get_property $path endpoint]]
            if {$part ne "inside" || [copy_of $from] eq [copy_of $to]} {
                lappend rows [list [get_property $path slack] $from $to]
            }
        }
        dict set found $check $part $rows
    }
}

# REPORTS
proc described {row} {
    lassign $row slack from to
    format "%+8.1f ps  %s>%s  %s -> %s" $slack [copy_of $from] [copy_of $to] $from $to
}

set titles {all "worst paths" into "into the copies" out "out of the copies" inside "inside the copies"}
foreach {side check} {max setup min hold} {
    set file [file join $out $check.rpt]
    set channel [open $file w]
    dict for {part title} $titles {
        set rows [dict get $found $check $part]
        puts $channel "[string totitle $check], $title"
        foreach row [lrange $rows 0 4] {
            puts $channel [described $row]
        }
        if {$part eq "inside"} {
            foreach copy $copies {
                set row [lsearch -inline -index 1 -glob $rows $copy/*]
                puts $channel [expr {$row eq "" ? "  $copy has none among the [llength $rows] worst" : \
                    "  $copy worst [described $row]"}]
            }
        }
        puts $channel ""
    }
    close $channel

    # The worst path of each part in full, found again by its two ends.
    dict for {part title} $titles {
        set row [lindex [dict get $found $check $part] 0]
        if {$row eq ""} continue
        set from [object [lindex $row 1]]
        if {[string first / [lindex $row 1]] >= 0} {
            set from [get_cells -of_objects $from]
        }
        set text [captured "full $check path $title" {
            report_checks -path_delay $side -from $from -to [object [lindex $row 2]] \
                -fields {slew capacitance input_pin} -digits 1
        }]
        set channel [open $file a]
        puts -nonewline $channel $text
        close $channel
    }
}

# SLACK
foreach check {setup hold} {
    set row [lindex [dict get $found $check all] 0]
    if {$row eq ""} {
        fail "slack: no $check path is timed"
    } elseif {[lindex $row 0] < 0} {
        fail "slack: $check [described $row]"
    }
}

# SUMMARY
proc figure {check part} {
    set row [lindex [dict get $::found $check $part] 0]
    if {$row eq ""} {
        return none
    }
    format %+.1f [lindex $row 0]
}

set first [expr {$corner eq "SS" ? "setup" : "hold"}]
set second [expr {$corner eq "SS" ? "hold" : "setup"}]
set line [format "%-4s  %-9s %s  %s %s ps (into banks %s, out of banks %s, inside banks %s), %s %s ps" \
    [expr {[llength $failures] ? "FAIL" : "PASS"}] $mode $corner $first [figure $first all] [figure $first into] \
    [figure $first out] [figure $first inside] $second [figure $second all]]
if {[llength $failures]} {
    append line ", [llength $failures] failures"
}
set file [open [file join $out summary.txt] w]
puts $file $line
close $file
puts $line
exit [expr {[llength $failures] > 0}]
