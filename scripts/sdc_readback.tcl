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
}

# LIBRARIES
# The corners of the layout flow, so that a reference register is chosen as the flow chose it. The kit's fast
# SIMPLE_RVT library lacks a few XOR arcs of the slow one, which the timer reports for every pair of corners,
# and the macro's one typical view serves both corners, which the timer reports as a library read twice.
suppress_msg 1212
suppress_msg 1111
suppress_msg 1140
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(SDC_LIBERTY_[string toupper $corner]) {
        guarded "liberty [file tail $library]" {
            read_liberty -corner $corner $library
        }
    }
}

# NETLIST AND PARASITICS
guarded "netlist [file tail $::env(SDC_NETLIST)]" {
    read_verilog $::env(SDC_NETLIST)
    link_design $::env(SDC_TOP)
}
foreach corner {slow fast} {
    guarded "parasitics [file tail $::env(SDC_SPEF_[string toupper $corner])]" {
        read_spef -corner $corner $::env(SDC_SPEF_[string toupper $corner])
    }
}

# CONSTRAINTS
# The source constraints take their budgets from the registers' mean clock arrival once the tree is built. A
# resolved file must give the same constraints without that help.
set ::clock_tree_built 1
guarded "constraints [file tail $::env(SDC_FILE)]" {
    read_sdc $::env(SDC_FILE)
}
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
    fail "clocks: none defined"
}

# CONSTRAINTS AS HELD
# The timer writes what it holds, so both sessions are compared in one form.
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
puts "clocks: [llength [all_clocks]], ports: [llength [all_inputs]] in, [llength [all_outputs]] out"

# REFERENCE REGISTERS
# The clock arrival at each register that a port budget counts from, midway between early and late, as the
# sign-off helper measures it.
set channel [open $::env(SDC_OUT)]
set references [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $pin $clock
    }
}
close $channel
set anchors [open $::env(SDC_ANCHORS) w]
puts $anchors "clock\tregister\tcorner\tps"
dict for {pin clock} $references {
    foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            puts $anchors [format "%s\t%s\t%s\t%.3f" $clock $pin $corner [expr {($early + $late) / 2}]]
        } else {
            fail "reference register $pin: no rising arrival of $clock at $corner"
        }
    }
}
close $anchors

if {[llength $failures]} {
    puts "sdc read-back: FAIL, [llength $failures] failures"
    exit 1
}
puts "sdc read-back: PASS"
