set corner $::env(CLAMP_CORNER)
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

# DESIGN
# One corner a session, on the routed top with sign-off's parasitics of that corner and the resolved
# functional constraints, so that clocks are propagated and the derates apply.
suppress_msg 1212
foreach library $::env(CLAMP_LIBERTY) {
    guarded "liberty [file tail $library]" {
        read_liberty $library
    }
}
guarded "netlist [file tail $::env(CLAMP_NETLIST)]" {
    read_verilog $::env(CLAMP_NETLIST)
    link_design palila_lpm
}
guarded "parasitics [file tail $::env(CLAMP_SPEF)]" {
    read_spef $::env(CLAMP_SPEF)
}
guarded "constraints [file tail $::env(CLAMP_SDC)]" {
    read_sdc $::env(CLAMP_SDC)
}

# The latest arrival of one edge of clk's rising edge at a pin, in ps, or an empty string.
proc arrival {pin edge {side late}} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    set value [set ${edge}_$side]
    return [expr {[string is double -strict $value] ? $value : ""}]
}

# The cell that drives a pin through buffers and inverters, and the inversions on the way.
proc source_of {pin} {
    set inversions 0
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return [list "" $inversions]
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list $cell $inversions $driver]
        }
        incr inversions [string match INV* $master]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# CLAMPS AND THEIR ENABLE FLOPS
set flops {}
set clamps {}
set scan_clamps {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^g_return\[[4-7]\]\.g_switched\.clamp_enable_q\[\d+\]} $name]} {
        lappend flops $cell
    } elseif {[regexp {^g_return\[[4-7]\]\.g_switched\.u_clamp\.g_bit\[\d+\]\.u_and$} $name]} {
        lappend clamps $cell
    } elseif {[regexp {^g_return\[[4-7]\]\.g_switched\.u_scan_clamp\.g_bit\[\d+\]\.u_and$} $name]} {
        lappend scan_clamps $cell
    }
}
if {[llength $flops] != 24 || [llength $clamps] + [llength $scan_clamps] != 384} {
    fail "found [llength $flops] of 24 enable flops and [llength $clamps] + [llength $scan_clamps] of 384 clamps"
}

# RETURN CLAMPS
# A clamp closes when its enable falls. The path from clk runs through the flop's clock tree, its clock to QN,
# and the inverter and buffers after it, to the clamp's B pin.
set worst {}
set driven [dict create]
foreach clamp $clamps {
    set pin [get_pins -of_objects $clamp -filter "lib_pin_name == B"]
    lassign [source_of $pin] flop inversions output
    if {$flop eq "" || [lsearch -exact $flops $flop] < 0} {
        fail "[get_full_name $clamp]: enable from [expr {$flop eq "" ? "no single driver" : [get_full_name $flop]}]"
        continue
    }
    dict incr driven [get_full_name $flop]
    set at_clamp [arrival $pin fall]
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    set latency [arrival $clock_pin rise]
    set at_output [arrival $output [expr {$inversions % 2 ? "rise" : "fall"}]]
    if {$at_clamp eq "" || $latency eq "" || $at_output eq ""} {
        fail "[get_full_name $clamp]: no arrival from clk"
        continue
    }
    if {![llength $worst] || $at_clamp > [lindex $worst 0]} {
        set worst [list $at_clamp $latency $at_output [get_full_name $flop] [get_full_name $clamp]]
    }
}
if {[dict size $driven] != [llength $flops]} {
    fail "[dict size $driven] of [llength $flops] enable flops drive a clamp"
}

# SCAN-OUT CLAMPS
# Their enable is scan_mode and the synchronized power good, so they switch only in scan mode, and their path
# starts at the synchronizer's second stage.
set_case_analysis 1 [get_ports scan_mode]
set scan_worst {}
foreach clamp $scan_clamps {
    set at_clamp [arrival [get_pins -of_objects $clamp -filter "lib_pin_name == B"] fall]
    if {$at_clamp eq ""} {
        fail "[get_full_name $clamp]: no arrival from clk in scan mode"
    } elseif {![llength $scan_worst] || $at_clamp > $scan_worst} {
        set scan_worst $at_clamp
    }
}

# POWER-GOOD SYNCHRONIZER
# The clock latency of its first stage, and the latest fall of power good at its data input. The port's input
# delay is 0 against clk, so the latter is the wire and buffers from the port.
set first_stage [get_cells -quiet {u_power_good_sync.first_stage*}]
set synchronizer {}
if {[llength $first_stage] == 1} {
    set clock_pin [get_pins -of_objects $first_stage -filter "lib_pin_name == CLK"]
    set data_pin [get_pins -of_objects $first_stage -filter "lib_pin_name == D"]
    set synchronizer [list [arrival $clock_pin rise early] [arrival $clock_pin rise late] [arrival $data_pin fall]]
}
if {[llength $synchronizer] != 3 || "" in $synchronizer} {
    fail "u_power_good_sync.first_stage: [llength $first_stage] cells, arrivals '$synchronizer'"
}

if {[llength $failures]} {
    puts "clamp timing: FAIL, [llength $failures] failures"
    exit 1
}

# REPORT
lassign $worst at_clamp latency at_output flop clamp
set figures [list $at_clamp $latency [expr {$at_output - $latency}] [expr {$at_clamp - $at_output}] $scan_worst \
    {*}$synchronizer]
set out [open $::env(CLAMP_OUT) w]
puts $out [join [list $corner {*}[lmap figure $figures { format %.3f [expr {$figure / 1000.0}] }] $flop $clamp] \t]
close $out
puts "clamp timing: $corner, latest return clamp enable [format %.1f $at_clamp] ps at $clamp from $flop"
puts "clamp timing: PASS"
