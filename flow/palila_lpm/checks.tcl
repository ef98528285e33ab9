set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# check_setup covers unconstrained endpoints, ports without a delay, unclocked registers and loops.
if {![check_setup -verbose]} {
  lappend failures "constraints: check_setup found gaps"
}

# PARTITIONS
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "partition [$inst getName]: not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "partition [$inst getName]: outside the core"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "partition [$inst getName]: turned to [$inst getOrient]"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SUPPLIES
# Banks 4 to 7 take VDD_SW, and every other cell, added ones included, VDD.
set unconnected {}
foreach inst [$block getInsts] {
  set power [expr {[regexp {^u_bank[4-7]$} [$inst getName]] ? "VDD_SW" : "VDD"}]
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER {set supply $power}
      GROUND {set supply VSS}
      default {continue}
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  lappend failures "supplies: [llength $unconnected] pins off their rails, such as [lrange $unconnected 0 4]"
}

# SCAN CHAINS
# Each chain is walked from its scan_in port, through the buffers and inverters that repair put on
# the way, and every flop must be on the chain's own clock as the timer sees it.
set register_clock [dict create]
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [get_full_name $cell] $clock
  }
}

proc next_scan_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set through [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
      if {[string match scan_chain*_gate [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set through 1
      }
      if {[$iterm isInputSignal] && $through} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$port in [$net getBTerms]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set through [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
      if {[string match scan_chain*_gate [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set through 1
      }
      if {[$iterm isInputSignal] && $through} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set chained 0
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set inst [next_scan_flop $net]
      if {$inst eq ""} break
      set name [get_full_name [get_cells [$inst getName]]]
      if {![dict exists $register_clock $name] || [dict get $register_clock $name] ne $clock} {
        lappend failures "scan chain $chain: $name is not on $clock"
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$length == 0 || $length > $scan_chain_limit} {
      lappend failures "scan chain $chain: $length flops"
    }
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] [$block findBTerm "scan_out\[$chain\]"]]} {
      lappend failures "scan chain $chain: does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *.first_stage* [$last getName]]} {
      lappend failures "scan chain $chain: ends on the synchronizer stage [$last getName]"
    }
    puts "checks: scan chain $chain holds $length $clock flops"
    incr chained $length
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend failures "scan chains: $chained of $scan_flops scan flops are on a chain"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAILED $failure"
  }
  error "[llength $failures] layout checks failed"
}
puts "checks: constraints, partitions, placement, supplies and scan chains pass"
