set top $::env(READBACK_TOP)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc step {name body} {
    if {[catch {uplevel 1 $body} message]} {
        fail "$name: $message"
    }
}

# LIBRARY AND NETLIST
foreach lef $::env(READBACK_LEFS) {
    step "read_lef [file tail $lef]" {
        read_lef $lef
    }
}
step "read_verilog [file tail $::env(READBACK_NETLIST)]" {
    read_verilog $::env(READBACK_NETLIST)
}
step "link_design $top" {
    link_design $top
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "link: no design"
    puts "placer read-back: FAIL"
    exit 1
}

# INSTANCES
set instances [$block getInsts]
set masters [dict create]
foreach inst $instances {
    dict incr masters [[$inst getMaster] getName]
}
puts "link: [llength $instances] instances of [dict size $masters] masters, [llength [$block getBTerms]] ports,\
    [llength [$block getNets]] nets"
if {![llength $instances]} {
    fail "link: $top has no instances"
}

# SUPPLY PINS
# In a netlist with supplies every supply pin of every instance is on a net. Without them none is.
set connected 0
set open {}
foreach inst $instances {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/[[$iterm getMTerm] getName]
        } else {
            incr connected
        }
    }
}
puts "supply pins: $connected connected, [llength $open] open"
if {$::env(READBACK_SUPPLIES) && [llength $open]} {
    fail "supply pins: [llength $open] open: [lrange $open 0 9]"
}
if {!$::env(READBACK_SUPPLIES) && $connected} {
    fail "supply pins: $connected connected in a netlist without supplies"
}

# SUPPLY DOMAINS
# The instances of the switched domain draw from its rail, and no other instance does.
if {$::env(READBACK_SWITCHED) ne ""} {
    set rail [lindex $::env(READBACK_SWITCHED) 0]
    set members [lrange $::env(READBACK_SWITCHED) 1 end]
    set drawing {}
    set misplaced {}
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "POWER" || [$iterm getNet] eq "NULL"} continue
            set on_rail [expr {[[$iterm getNet] getName] eq $rail}]
            if {$on_rail} {
                lappend drawing [$inst getName]
            }
            if {$on_rail != ([$inst getName] in $members)} {
                lappend misplaced [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    puts "switched rail $rail: [lsort -unique $drawing]"
    if {![llength $members]} {
        fail "supply domains: no instance is named for $rail"
    }
    foreach member $members {
        if {[$block findInst $member] eq "NULL"} {
            fail "supply domains: no instance $member"
        }
    }
    if {[llength $misplaced]} {
        fail "supply domains: [llength $misplaced] power pins on the wrong rail: [lrange $misplaced 0 9]"
    }
}

# SIGNAL PINS
# Every signal pin of a cell is on a net, but for outputs that nothing reads.
set unconnected {}
foreach inst $instances {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT"} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[$mterm getName]
        }
    }
}
if {[llength $unconnected]} {
    fail "inputs: [llength $unconnected] cell inputs are on no net: [lrange $unconnected 0 9]"
}

# ABSTRACT
# Where the netlist is a wrapper of one abstract, the abstract's signal pins must be exactly the wrapper's ports.
if {$::env(READBACK_ABSTRACT) ne ""} {
    set master [[ord::get_db] findMaster $::env(READBACK_ABSTRACT)]
    if {$master eq "NULL"} {
        fail "abstract: no macro $::env(READBACK_ABSTRACT)"
    } else {
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        set pins [lsort [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            $mterm getName
        }]]
        set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
        if {$pins ne $ports} {
            set missing [lmap port $ports { if {$port in $pins} continue; set port }]
            set extra [lmap pin $pins { if {$pin in $ports} continue; set pin }]
            set differences {}
            if {[llength $missing]} {
                lappend differences "missing [lrange $missing 0 9]"
            }
            if {[llength $extra]} {
                lappend differences "extra [lrange $extra 0 9]"
            }
            fail "abstract: pins differ from the netlist's ports, [join $differences {, }]"
        }
        puts [format "abstract: %s, %.3f x %.3f um, %d signal pins" [$master getName] \
            [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] [llength $pins]]
    }
}

# DONT-TOUCH LIST
# Each line of the list must mark exactly one instance of the netlist.
if {[info exists ::env(READBACK_DONT_TOUCH)] && $::env(READBACK_DONT_TOUCH) ne ""} {
    set listed 0
    set list [open $::env(READBACK_DONT_TOUCH)]
    foreach line [split [read $list] "\n"] {
        if {[string match "set_dont_touch *" $line]} {
            incr listed
        }
    }
    close $list
    step "source [file tail $::env(READBACK_DONT_TOUCH)]" {
        source $::env(READBACK_DONT_TOUCH)
    }
    set kept [llength [lmap inst $instances { if {![$inst isDoNotTouch]} continue; set inst }]]
    puts "dont-touch: $kept instances kept, $listed listed"
    if {!$listed || $kept != $listed} {
        fail "dont-touch: $kept instances kept, $listed listed"
    }
}

if {[llength $failures]} {
    puts "placer read-back: FAIL, [llength $failures] failures"
    exit 1
}
puts "placer read-back: PASS"
