source [file join [file dirname [info script]] setup.tcl]

# FUNCTIONAL ECO ON THE ROUTED TOP
# Release 1.1's routed top takes the count of unrequested rail losses. The cones of the new registers and
# of the changed read-data outputs come from the patched netlist (scripts/eco_cones.py), every existing
# cell stays where it is, and only the nets that changed are routed again.
set eco_start [input_path ECO_START build/palila_lpm/final.odb]
set eco_cones [input_path ECO_CONES build/eco/cones.tcl]
set eco_dir [input_path ECO_DIR build/eco]

# CORNERS
set bank_lib_fast [input_path BANK_LIB_FAST build/lpm_bank/lpm_bank_fast.lib]
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $bank_lib_slow
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $bank_lib_fast

# DESIGN AND CONSTRAINTS
read_db $eco_start
set ::clock_tree_built 1
read_sdc $sdc_func
source [file join $platform setRC.tcl]
set_layer_rc -layer M7 -resistance 1.42E-02 -capacitance 2.70E-01
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
source $eco_cones

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# TIMING BEFORE THE ECO
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
report_corners start

set db [ord::get_db]
set block [ord::get_db_block]

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# CELLS BEFORE THE ECO
set before [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
proc existing {name} {
  if {![dict exists $::by_name $name]} {
    error "eco: $name is not in the routed top"
  }
  return [dict get $::by_name $name]
}

remove_fillers
global_route -start_incremental

# NEW CELLS
# Registers keep the patched netlist's names, with brackets escaped as in the rest of the database, and
# come in as scan flops. Copied gates are named eco_cell_N.
set new_cells [dict create]
foreach entry $eco_registers {
  lassign $entry name master
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    error "eco: no scan twin for $name ($master)"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] \
    [string map {[ \\[ ] \\]} $name]]
  dict set new_cells $name $inst
}
foreach entry $eco_gates {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set new_cells $name $inst
}
puts "eco: [llength $eco_registers] registers and [llength $eco_gates] gates added"

# CONNECTIONS
# A pin on a boundary joins the net that the routed top has there: a kept register's output, a
# partition pin, or an input port behind its buffer.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc boundary_net {kind target target_pin} {
  switch $kind {
    new {
      return [new_net $target]
    }
    inst {
      set iterm [[existing $target] findITerm $target_pin]
      if {$iterm eq "NULL"} {
        error "eco: $target has no pin $target_pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "eco_[regsub -all {[^A-Za-z0-9]} $target _]_$target_pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$::block findBTerm $target] getNet]
      set inputs [loads $net]
      if {[llength $inputs] == 1 && [regexp {^(BUF|HB)} [[[lindex $inputs 0] getInst] getMaster] getName]]} {
        return [[[lindex $inputs 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "eco: unknown reference $kind"
}
foreach entry $eco_pins {
  lassign $entry name pin kind target target_pin
  set net [boundary_net $kind $target $target_pin]
  [[dict get $new_cells $name] findITerm $pin] connect $net
  touch $net
}

# CHANGED OUTPUTS
# Each output port keeps its buffer, whose input moves from the old cone to the new one.
set dropped {}
foreach entry $eco_outputs {
  lassign $entry port kind target target_pin
  set port_net [[$block findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "eco: $port has no output buffer"
  }
  set input [[$driver getInst] findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect [boundary_net $kind $target $target_pin]
  touch $old
  touch [$input getNet]
  lappend dropped $old
}

# DEAD GATES
# The old cones of the changed outputs drive nothing now. Gates whose outputs have no load go, one
# level at a time, while registers, partitions, clock gates and kept cells stay.
set removed {}
set queue $dropped
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net getBTerms] ne "" } continue
  if {[llength [loads $net]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || [$inst isDoNotTouch] || [$inst isBlock]} continue
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set other [$iterm getNet]
      if {[llength [loads $other]] || [$other getBTerms] ne ""} {
        set dead 0
      }
    }
  }
  if {!$dead} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
      if {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      }
      touch $pin_net
    }
  }
  lappend removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  lappend queue {*}$inputs
}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [$net getBTerms] eq ""} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] gates of the old cones removed"
set channel [open [file join $eco_dir removed_cells.txt] w]
foreach entry $removed {
  puts $channel [join $entry " "]
}
close $channel

# FIRST PLACES
# Each new cell starts at the mean place of what it connects to, kept cells weighing as fixed points,
# and is then legalized with every kept cell locked.
set anchors [dict create]
set neighbours [dict create]
foreach name [dict keys $new_cells] {
  dict set anchors $name {}
  dict set neighbours $name {}
}
set new_by_inst [dict create]
dict for {name inst} $new_cells {
  dict set new_by_inst $inst $name
}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $new_by_inst $other_inst]} {
        dict lappend neighbours $name [dict get $new_by_inst $other_inst]
      } else {
        dict lappend anchors $name [$other_inst getLocation]
      }
    }
  }
}
set place [dict create]
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $new_cells {
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      if {[dict exists $place $other]} {
        lappend points [dict get $place $other]
      }
    }
    if {[llength $points] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set place $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
dict for {name inst} $new_cells {
  if {![dict exists $place $name]} {
    error "eco: $name connects to nothing placed"
  }
  lassign [dict get $place $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

proc lock_kept {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}
proc unlock_kept {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
}
lock_kept
detailed_placement
unlock_kept

# CLOCKS
# Each new register hangs on the clock net of the nearest kept register that shares its clock or its
# clock gate's enable in the patched netlist, so it takes a leaf of the existing tree.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set clock_source [dict create]
foreach entry $eco_clocks {
  lassign $entry name candidates
  set inst [dict get $new_cells $name]
  set best ""
  foreach candidate $candidates {
    set other [existing $candidate]
    if {$best eq "" || [distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  set net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  touch $net
  dict set clock_source $name $best
  puts "eco: $name clocked from the leaf [$net getName] of [$best getName]"
}

# SCAN
# Each new register vector becomes a segment of a chain of its own clock, spliced in ahead of the
# nearest scan flop on that clock, and takes that flop's scan enable.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "eco: the clock of [$inst getName] reaches no clock port"
}
set segments [dict create]
foreach entry $eco_registers {
  set name [lindex $entry 0]
  regexp {^(.*)\[\d+\]} $name -> vector
  dict lappend segments $vector $name
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_by_inst $inst]
      && ![regexp {(first|second)_stage} [$inst getName]]} {
    lappend scan_flops $inst
  }
}
dict for {vector names} $segments {
  set names [lsort -dictionary $names]
  set first [dict get $new_cells [lindex $names 0]]
  set port [clock_port $first]
  set next ""
  foreach other $scan_flops {
    if {[[$other findITerm SI] getNet] eq "NULL"} continue
    if {$next ne "" && [distance $first $other] >= [distance $first $next]} continue
    if {[clock_port $other] ne $port} continue
    set next $other
  }
  set chain_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  touch $chain_net
  set enable [[$next findITerm SE] getNet]
  set previous_net $chain_net
  foreach name $names {
    set inst [dict get $new_cells $name]
    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $enable
    set previous_net [[$inst findITerm QN] getNet]
  }
  [$next findITerm SI] connect $previous_net
  touch $enable
  touch $previous_net
  puts "eco: scan segment $vector ([llength $names] flops, $port) ahead of [$next getName]"
}
global_connect

# CHAIN LENGTHS
# Each of the top's own chains is traced back from its scan output, through its gate with scan_mode and
# any buffers, and logged as the stitch logs it, so that the hand-off's chain check reads the new lengths.
set scan_mode_net [[$block findBTerm scan_mode] getNet]
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain] || $chain < 16} continue
  set net [$port getNet]
  set count 0
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: chain $chain breaks at [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr count
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2* $master]} {
      set net [[$inst findITerm A] getNet]
      if {$net eq $scan_mode_net} {
        set net [[$inst findITerm B] getNet]
      }
    } else {
      error "eco: chain $chain passes $master [$inst getName]"
    }
  }
  puts "scan: chain $chain holds $count flops"
}

# REPAIR OF WHAT CHANGED
# Kept cells and untouched nets are held, so repair can only size the new cells and buffer the nets
# that changed.
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_by_inst $inst] && ![$inst isDoNotTouch] && ![$inst isBlock]} {
    lappend held_cells $inst
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 1
  }
}
report_corners placed
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 25 -setup_margin 40
report_corners repaired
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# LEGAL PLACES AND GLOBAL ROUTES
lock_kept
detailed_placement
unlock_kept
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      error "eco: kept cell $name moved or changed"
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again"
set channel [open [file join $eco_dir rerouted_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc [file join $eco_dir eco_drc.rpt] \
  -verbose 1

# FILL AND CHECKS
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas -report_file [file join $eco_dir eco_antenna.rpt]
drt::check_drc -output_file [file join $eco_dir eco_drc_check.rpt]

# FINAL DATABASE
write_db [file join $eco_dir final.odb]
write_def [file join $eco_dir final.def]
write_verilog [file join $eco_dir final.v]

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
report_corners eco
set report [file join $eco_dir final.timing.rpt]
report_tns > $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
