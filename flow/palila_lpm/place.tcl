source [file join [file dirname [info script]] setup.tcl]

# DESIGN AND TIMING VIEWS
read_db [file join $results_dir 2_pdn.odb]
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $bank_lib_slow
read_sdc $sdc_func
source [file join $platform setRC.tcl]

# Scan flops and clock gates come only from the scan script and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

proc write_stage {name} {
  write_db [file join $::results_dir $name.odb]
  write_def [file join $::results_dir $name.def]
}

proc report_stage {name} {
  set report [file join $::results_dir $name.timing.rpt]
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 30 -fields {slew capacitance fanout} \
    -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_failing_paths -format tsv -max_count 200 -file [file join $::results_dir $name.failing.tsv]
  puts "$name: worst setup slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}

# PARTITIONS AND ROWS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_bank" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
set south_floor [[[dict get $banks 0] getBBox] yMin]
set south_top [[[dict get $banks 0] getBBox] yMax]
set north_floor [[[dict get $banks 4] getBBox] yMin]

# The strip's top row lies below the south row, and the channel's rows between the two rows.
set strip_top 0
set channel_bottom $north_floor
set channel_top $south_top
foreach row [$block getRows] {
  set bottom [lindex [$row getOrigin] 1]
  set top [expr {$bottom + [[$row getSite] getHeight]}]
  if {$top <= $south_floor} {
    set strip_top [expr {max($strip_top, $top)}]
  } elseif {$bottom >= $south_top && $top <= $north_floor} {
    set channel_bottom [expr {min($channel_bottom, $bottom)}]
    set channel_top [expr {max($channel_top, $top)}]
  }
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Span in x of a partition's pins whose names match one of the patterns, with a margin on both sides.
proc pin_span {bank patterns margin} {
  set low ""
  set high ""
  foreach iterm [$bank getITerms] {
    set name [[$iterm getMTerm] getName]
    if {1 ni [lmap pattern $patterns {string match $pattern $name}]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$low eq "" || $x < $low} {
      set low $x
    }
    if {$high eq "" || $x > $high} {
      set high $x
    }
  }
  if {$low eq ""} {
    error "no pin of [$bank getName] matches $patterns"
  }
  return [list [expr {$low - $margin}] [expr {$high + $margin}]]
}

# Cells that a net of one of the given pins drives, where their master matches a pattern.
proc driven_cells {insts pin master_pattern} {
  set found [dict create]
  foreach inst $insts {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match $master_pattern [[$load getMaster] getName]]} {
        dict set found [$load getName] $load
      }
    }
  }
  return [dict values $found]
}

# The cells are held inside the box, which other cells may use too.
proc hold_in_box {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  foreach inst $insts {
    $region addInst $inst
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f um" $name [llength $insts] \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# ISOLATION CLAMPS
# The clamps of banks 4 to 7 stand in the channel between the rows, beside the pins of their own
# partition.
set clamps [dict create]
set clamp_enables [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^g_return\[(\d+)\]\.g_switched\.} [plain_name $inst] -> index]} continue
  if {[string match AND2* [[$inst getMaster] getName]]} {
    dict lappend clamps $index $inst
  } elseif {[string match DFF* [[$inst getMaster] getName]]} {
    dict lappend clamp_enables $index $inst
  }
}
if {[lsort -integer [dict keys $clamps]] ne {4 5 6 7} || [lsort -integer [dict keys $clamp_enables]] ne {4 5 6 7}} {
  error "clamps found for banks [lsort -integer [dict keys $clamps]], expected 4 to 7"
}
dict for {index gates} $clamps {
  lassign [pin_span [dict get $banks $index] {rsp_* scan_out*} [expr {round(2.0 * $dbu)}]] low high
  hold_in_box clamps_bank$index [list $low $channel_bottom $high $channel_top] $gates
}

# COLUMN FEET
# Each column's copy of the broadcast registers stands in the strip at the foot of its column, under
# the partition's request pins. It reaches the south bank straight up and the north bank on M7 over
# the south one. A clock gate that serves only one copy goes with it. The clamp enable flops of the
# column's north bank stand there too, with the inverters that follow them. Beside their clamps in
# the channel they were the tree's farthest sinks, and the mean clock arrival came 140 ps later.
set foot_depth [expr {round(8.0 * $dbu)}]
set copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_arbiter\.g_column\[(\d+)\]\.} [plain_name $inst] -> column]} {
    dict lappend copies $column $inst
  }
}
if {[lsort -integer [dict keys $copies]] ne {0 1 2 3}} {
  error "broadcast copies found for columns [lsort -integer [dict keys $copies]], expected 0 to 3"
}
dict for {column flops} $copies {
  set names [lmap inst $flops {$inst getName}]
  set gates [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $names} {
        set own 0
      }
    }
    if {$own} {
      dict set gates [[$driver getInst] getName] [$driver getInst]
    }
  }
  set enables [dict get $clamp_enables [expr {$column + 4}]]
  set inverters [driven_cells $enables QN INV*]
  lassign [pin_span [dict get $banks $column] {req_key* req_prefix* req_length* req_slot* req_data*} \
    [expr {round(2.0 * $dbu)}]] low high
  hold_in_box column_foot$column [list $low [expr {$strip_top - $foot_depth}] $high $strip_top] \
    [concat $flops [dict values $gates] $enables $inverters]
}

# PLACEMENT SEED
# Timing is judged on more than one seed, so the seed can be set from outside.
if {[info exists ::env(PLACE_SEED)]} {
  set seed $::env(PLACE_SEED)
} else {
  set seed 1
}

# SCAN CHAINS
# A quick placement gives the flops' places, by which the chains and the scan_en tree are built.
global_placement -density 0.5 -random_seed $seed
source [file join $root flow palila_lpm scan.tcl]
top_scan_stitch
scan_buffer_enable

# SCAN OUTPUT BUFFERS
# The clamps of banks 4 to 7 reached their scan_out ports with no buffer after buffer_ports and
# repair. Every scan_out port therefore gets a buffer here, and dont_touch keeps it through repair.
foreach port [[ord::get_db_block] getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} continue
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match BUF* [$driver getName]]} continue
  set buffer [insert_buffer -net [sta::find_net [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_out${chain}_buffer -net_name scan_out${chain}_drive]
  set_dont_touch $buffer
}

# KEPT CLAMPS
# Timing repair rebuilt 4 of the 376 return clamps under other names in a placement without this keep,
# so the clamps are kept from here on, once their scan outputs have their buffers. Their enable flops are
# kept after the clock tree, which must first connect their clock pins.
set kept_clamps 0
dict for {index gates} $clamps {
  foreach inst $gates {
    set_dont_touch [get_cells [$inst getName]]
    incr kept_clamps
  }
}
puts "isolation: $kept_clamps clamps kept"

# The chains' inverters and the scan_en buffers are new cells, and get their supplies only from the
# connection rules applied again.
global_connect
write_stage 3_scan

# GLOBAL PLACEMENT
# The top's cells fill only the strip and the channel between the rows, so the density target
# decides how closely they gather at the strip centre. Global routing found 1,821 edges over
# the adjusted capacity there at 0.6 and 373 at 0.5, with as many wires across the strip.
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
} else {
  set density 0.50
}
global_placement -timing_driven -density $density -random_seed $seed
write_stage global_place

# STRIP CROSSING
# Nets whose pins lie on both sides of the die's centre line with one pin in the strip.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set strip_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_bank"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set west 0
  set east 0
  set low [$die yMax]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [$box yMin]
    }
    if {$x < $centre_x} { set west 1 } else { set east 1 }
    set low [expr {min($low, $y)}]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      if {$x < $centre_x} { set west 1 } else { set east 1 }
      set low [expr {min($low, $y)}]
    }
  }
  if {$west && $east && $low <= $strip_top} {
    incr crossing
  }
}
puts "strip crossing after global placement: $crossing nets span the centre line with a pin in the strip"

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
report_stage repair

# TIMING REPAIR
repair_timing -setup
detailed_placement
improve_placement

# Buffers that repair puts over a partition move up to 95 um to the nearest row, so their
# nets are repaired again once the cells stand.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
estimate_parasitics -placement
report_stage 4_place

# CHECKS
# A failed check ends the run before the placed design is written.
source [file join $root flow palila_lpm checks.tcl]
write_stage 4_place
write_verilog [file join $results_dir 4_place.v]
