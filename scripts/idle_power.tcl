# INPUTS
foreach name {POWER_LIBERTY POWER_TOP_NETLIST POWER_BANK_NETLIST POWER_TOP_SPEF POWER_BANK_SPEF POWER_SDC
        POWER_IDLE_VCD POWER_FULL_VCD POWER_SCOPE POWER_LIMIT_PCT POWER_ANNOTATED_PCT POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  idle power: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(POWER_LIBERTY) $::env(POWER_TOP_NETLIST) $::env(POWER_BANK_NETLIST) \
        $::env(POWER_TOP_SPEF) $::env(POWER_BANK_SPEF) $::env(POWER_SDC) $::env(POWER_IDLE_VCD) \
        $::env(POWER_FULL_VCD)] {
    if {![file readable $file] || [file size $file] == 0} {
        puts "FAIL  idle power: no input $file"
        exit 1
    }
}

# LIBRARIES
# Typical corner of every threshold voltage, and the macro's view so that it links.
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}

# FLAT DESIGN
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_BANK_NETLIST)
link_design palila_lpm

set banks [get_cells u_bank*]
if {[llength $banks] != 8} {
    puts "FAIL  idle power: [llength $banks] partitions in the flat design, 8 expected"
    exit 1
}

# PARASITICS
read_spef $::env(POWER_TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(POWER_BANK_SPEF)
}
report_parasitic_annotation

# CONSTRAINTS
# The routed trees give the clock pins their real slews.
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# WINDOWS
proc captured {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

# The tool groups every macro (the SRAMs) apart, so standard cells are all other groups. The pins of the
# clock ports carry the tool's ideal clock activity, so the clock period is checked by read_vcd itself, which
# warns when the dump's period differs from the constraints'.
proc window_power {name vcd} {
    global banks
    set messages [captured {read_vcd -scope $::env(POWER_SCOPE) $vcd}]
    foreach line [split $messages \n] {
        if {[regexp {differs from SDC|has no vcd transitions} $line]} {
            lappend ::failures "$name window: [string trim $line]"
        }
    }

    set pins 0
    set annotated 0
    foreach line [split [captured {report_activity_annotation}] \n] {
        if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
            incr pins $count
            if {$origin eq "vcd"} {
                incr annotated $count
            }
        }
    }

    foreach line [split [captured {report_power -digits 6}] \n] {
        if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leak total]} {
            set design($group) [list $leak $total]
        }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![info exists design($group)]} {
            puts "FAIL  idle power: no $group row in the power report of the $name window"
            exit 1
        }
    }
    set macro [lindex $design(Macro) 1]
    set standard [expr {[lindex $design(Total) 1] - $macro}]
    set leakage [expr {[lindex $design(Total) 0] - [lindex $design(Macro) 0]}]
    # One timer lists a partition as one row and the other lists its cells.
    set whole 0.0
    set cells 0.0
    set found {}
    foreach line [split [captured {report_power -instances $banks -digits 6}] \n] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(u_bank[0-7])(/\S+)?$} $line -> total bank cell]} {
            if {$cell eq ""} {
                set whole [expr {$whole + $total}]
            } else {
                set cells [expr {$cells + $total}]
            }
            if {$bank ni $found} {
                lappend found $bank
            }
        }
    }
    if {[llength $found] != 8} {
        puts "FAIL  idle power: [llength $found] partitions in the power report of the $name window, 8 expected"
        exit 1
    }
    set partitions [expr {($cells > 0.0 ? $cells : $whole) - $macro}]

    return [dict create standard [expr {$standard * 1e3}] top [expr {($standard - $partitions) * 1e3}] \
        partitions [expr {$partitions * 1e3}] clock [expr {[lindex $design(Clock) 1] * 1e3}] \
        sequential [expr {[lindex $design(Sequential) 1] * 1e3}] \
        combinational [expr {[lindex $design(Combinational) 1] * 1e3}] leakage [expr {$leakage * 1e3}] \
        pins $pins annotated $annotated]
}

set failures {}
set windows [dict create]
foreach name {idle full} vcd [list $::env(POWER_IDLE_VCD) $::env(POWER_FULL_VCD)] {
    if {[catch {window_power $name $vcd} figures]} {
        puts "FAIL  idle power: $name window: $figures"
        exit 1
    }
    dict set windows $name $figures
}

# REPORT
set report [open $::env(POWER_REPORT) w]
puts $report [format "%-6s %10s %10s %10s %10s %10s %10s %10s %10s" window cells_mw top_mw partitions_mw \
    clock_mw flops_mw logic_mw leakage_mw annotated]
dict for {name figures} $windows {
    set share [expr {[dict get $figures pins] > 0 ? 100.0 * [dict get $figures annotated] / [dict get $figures pins] : 0.0}]
    puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %9.2f%%" $name \
        [dict get $figures standard] [dict get $figures top] [dict get $figures partitions] \
        [dict get $figures clock] [dict get $figures sequential] [dict get $figures combinational] \
        [dict get $figures leakage] $share]
    puts [format "%s: %.3f mW in standard cells (top %.3f, partitions %.3f; clock network %.3f, flops %.3f,\
        logic %.3f; leakage %.3f), activity on %.2f%% of %d pins" $name [dict get $figures standard] \
        [dict get $figures top] [dict get $figures partitions] [dict get $figures clock] \
        [dict get $figures sequential] [dict get $figures combinational] [dict get $figures leakage] $share \
        [dict get $figures pins]]
    if {$share < $::env(POWER_ANNOTATED_PCT)} {
        lappend failures [format "%s window: activity on %.2f%% of pins (at least %s%%)" $name $share \
            $::env(POWER_ANNOTATED_PCT)]
    }
}
close $report

set idle [dict get $windows idle standard]
set full [dict get $windows full standard]
if {$full <= 0.0} {
    puts "FAIL  idle power: no standard-cell power at full load"
    exit 1
}
set ratio [expr {100.0 * $idle / $full}]
if {$ratio > $::env(POWER_LIMIT_PCT)} {
    lappend failures [format "idle power is %.2f%% of full load (at most %s%%)" $ratio $::env(POWER_LIMIT_PCT)]
}
foreach failure $failures {
    puts "FAIL  $failure"
}
set summary [format "idle %.3f mW, full load %.3f mW, ratio %.2f%% (at most %s%%)" $idle $full $ratio \
    $::env(POWER_LIMIT_PCT)]
if {[llength $failures] > 0} {
    puts "FAIL  idle power: $summary"
    exit 1
}
puts "PASS  idle power: $summary"
