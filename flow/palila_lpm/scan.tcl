# LOCATION HELPERS
# The partition's procedures order flops and scan_en loads by location.
source [file join $root flow lpm_bank scan.tcl]

# FLOPS KEPT OFF THE CHAINS
# The reset synchronizers clear asynchronously, which no scan flop can. The power-good synchronizer
# and the clamp enables stay plain flops, so that a shifted pattern can never open a clamp onto a
# bank that is off.
set scan_kept_off {*reset_sync.* u_power_good_sync.* *.clamp_enable_q*}

proc scan_is_kept_off {name} {
  foreach pattern $::scan_kept_off {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc top_scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    if {[scan_is_kept_off [$inst getName]]} {
      lappend kept [$inst getName]
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
      error "scan: no scan twin for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $term] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped for scan flops, [llength $kept] kept off the chains"
  foreach name [lsort $kept] {
    puts "scan:   kept off $name"
  }
}

# TEST ENABLE OF THE CLOCK GATES
# Synthesis ties the test enable of the gates that it adds to a tie-low cell. Each takes scan_en
# instead, so that shift clocks every flop behind it, and the tie cells that are left unread go.
proc top_scan_gates {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq "NULL"} {
      error "scan: clock gate [$inst getName] has no test enable"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $test disconnect
    $test connect $enable
    dict set ties [[$driver getInst] getName] $net
    incr count
  }
  set removed 0
  dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan: $count clock gates take scan_en as test enable, $removed tie cells removed"
}

# CLOCK OF A FLOP
# The clock pin is traced back through buffers, inverters and clock gates to its port.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: the clock of [$inst getName] reaches no clock port"
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage feeds its own second stage alone, so the chain runs from the first
# stage straight into the second, and never ends on a first stage.
proc scan_pair_stages {order} {
  set by_name [dict create]
  foreach inst $order {
    dict set by_name [$inst getName] $inst
  }
  set paired {}
  foreach inst $order {
    set name [$inst getName]
    if {[string match *.second_stage* $name]} {
      set first [string map {.second_stage .first_stage} $name]
      if {[dict exists $by_name $first]} continue
    }
    lappend paired $inst
    if {[string match *.first_stage* $name]} {
      set second [string map {.first_stage .second_stage} $name]
      if {![dict exists $by_name $second]} {
        error "scan: $name has no second stage on its clock"
      }
      lappend paired [dict get $by_name $second]
    }
  }
  return $paired
}

# SCAN OUTPUT
# Synthesis tied each unused output low through a buffer. The port is freed, and every cell on the
# way back to the tie cell goes once it drives nothing.
proc scan_free_output {port} {
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} break
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} break
    set input NULL
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# One chain from its scan_in port through the members to its scan_out port. The chain inverts at
# every stage, so a chain of odd length gets an inverter before its output.
proc scan_connect_chain {chain members} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
    $port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  scan_free_output $port
  if {[llength $members] % 2} {
    set out [odb::dbNet_create $block "scan_chain${chain}_out"]
    set inst [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_chain${chain}_invert"]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $out
    set previous $out
  }

  # The RTL drives these outputs low, and a chain can end on a flop without reset. An AND with
  # scan_mode keeps the output low outside test, as in the RTL.
  set out [odb::dbNet_create $block "scan_chain${chain}_gated"]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_chain${chain}_gate"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm Y] connect $out
  $port connect $out
  puts "scan: chain $chain holds [llength $members] flops"
}

# CHAINS
# Chains 16 to 18 share the clk flops evenly and chain 19 takes the hclk flops, so no chain mixes
# clocks. Each clock's flops are ordered in a serpentine over strips of 10 um.
set scan_chains {clk {16 17 18} hclk {19}}
set scan_chain_limit 2000

proc top_scan_stitch {} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [scan_clock_port $inst] [list {*}[scan_location $inst] $inst]
    }
  }
  foreach clock [dict keys $flops] {
    if {![dict exists $::scan_chains $clock]} {
      error "scan: [llength [dict get $flops $clock]] flops on $clock, which has no chain"
    }
  }

  dict for {clock chains} $::scan_chains {
    set order [scan_pair_stages [scan_serpentine [dict get $flops $clock] 10.0]]
    set length [expr {int(ceil(double([llength $order]) / [llength $chains]))}]
    if {$length > $::scan_chain_limit} {
      error "scan: $clock chains of $length flops exceed $::scan_chain_limit"
    }
    set index 0
    foreach chain $chains {
      set members {}
      while {$index < [llength $order]} {
        set inst [lindex $order $index]
        if {[llength $members] >= $length && ![string match *.first_stage* [[lindex $members end] getName]]} {
          break
        }
        lappend members $inst
        incr index
      }
      scan_connect_chain $chain $members
    }
    if {$index != [llength $order]} {
      error "scan: [expr {[llength $order] - $index}] $clock flops left off the chains"
    }
  }
}
