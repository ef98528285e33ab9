source [file join [file dirname [info script]] setup.tcl]

# SLEW ECO ON THE ROUTED TOP
# The router's own extraction read a wire across a partition row at 113 ps of slew where sign-off's
# read 381 ps, and repair_design on the routed top, given sign-off's parasitics, repaired none of
# the pins that sign-off found over their limit. This stage takes those pins from sign-off's slew
# reports of the routed top, gives each one's driver the strongest buffer (BUFx24 of its own
# threshold voltage, or a BUFx24 after a driver that is no buffer), and routes only the nets that
# changed.
set eco_signoff [input_path ECO_SIGNOFF build/signoff/palila_lpm.routed]
set eco_parasitics [file join $eco_signoff parasitics]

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

# DESIGN, CONSTRAINTS AND SIGN-OFF PARASITICS
read_db [file join $results_dir routed.odb]
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
read_spef -corner slow [file join $eco_parasitics SS.spef]
read_spef -corner fast [file join $eco_parasitics FF.spef]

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
report_corners routed

# PINS OVER THE SLEW LIMIT
set pins [dict create]
foreach report [glob -nocomplain [file join $eco_signoff timing * * max_slew.rpt]] {
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  close $channel
}
puts "slew eco: [dict size $pins] pins over their limit in sign-off's reports"

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLAMP INPUTS
# Repair at placement can put buffers between a switched bank's output and its clamp, where they would stand on
# the always-on rail with a floating input while the bank is off. Each such chain moves behind its clamp, the
# same cells in the same order, so that the path keeps its delay, and the bank's output net is kept.
remove_fillers
set clamps {}
foreach inst [$block getInsts] {
  if {[regexp {^g_return\[[4-7]\]\.g_switched\.u_(scan_)?clamp\.g_bit\[\d+\]\.u_and$} \
      [string map {\\ {}} [$inst getName]]]} {
    lappend clamps $inst
  }
}
set clamp_nets [dict create]
foreach inst $clamps {
  set clamp [string map {\\ {}} [$inst getName]]
  set chain {}
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clamp $clamp has no driver"
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} break
    set chain [linsert $chain 0 $source]
    set net [[$source findITerm A] getNet]
  }
  if {![string match u_bank* [$source getName]]} {
    error "clamp $clamp is not driven by a partition"
  }
  if {[llength $chain]} {
    set masters [lmap buffer $chain {[$buffer getMaster] getName}]
    set names [lmap buffer $chain {$buffer getName}]
    unset_dont_touch [get_cells [$inst getName]]
    remove_buffers {*}$names
    # Each buffer goes between the clamp's output net and its loads, so the last one inserted ends up nearest
    # the loads.
    set output [[$inst findITerm Y] getNet]
    foreach master $masters name $names {
      insert_buffer -net [sta::find_net [$output getName]] -buffer_cell $master -buffer_name ${name}_clamped \
        -net_name ${name}_clamped_in
    }
    set net [[$inst findITerm Y] getNet]
    foreach master $masters {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne $master} {
        error "clamp $clamp: its output does not pass [join $masters {, }] in that order"
      }
      set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    set_dont_touch [get_cells [$inst getName]]
    puts "clamp eco: $names moved behind $clamp"
  }
  set input [[$inst findITerm A] getNet]
  set_dont_touch [get_nets [$input getName]]
  dict set clamp_nets [$input getName] $input
}
puts "clamp eco: [dict size $clamp_nets] clamp inputs driven by their partition alone"

# STRONGER DRIVERS
set driven [dict create]
foreach pin [dict keys $pins] {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq ""} {
    set port [$block findBTerm $pin]
    if {$port eq "NULL"} continue
    set net [$port getNet]
  } else {
    set net [sta::sta_to_db_net [$sta_pin net]]
  }
  if {$net eq "NULL" || [dict exists $driven [$net getName]]} continue
  dict set driven [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} {
    if {$size < 24 && ![$inst isDoNotTouch]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_$flavor]
      puts "slew eco: [$inst getName] $master to BUFx24_ASAP7_75t_$flavor"
    }
  } else {
    set name [regsub -all {[^A-Za-z0-9]} [$net getName] _]
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell BUFx24_ASAP7_75t_R \
      -buffer_name slew_eco_${name} -net_name slew_eco_${name}_drive
    puts "slew eco: BUFx24 after [$inst getName] ($master)"
  }
}

# LEGAL PLACES AND GLOBAL ROUTES
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
detailed_placement
global_route -end_incremental

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach name [dict keys $clamp_nets] {
  dict set touched $name [dict get $clamp_nets $name]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slew eco: [dict size $touched] nets routed again"

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc [file join $results_dir eco_drc.rpt] \
  -verbose 1

# FILL AND CHECKS
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas -report_file [file join $results_dir eco_antenna.rpt]
drt::check_drc -output_file [file join $results_dir eco_drc_check.rpt]

# FINAL DATABASE
write_db [file join $results_dir final.odb]
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir final.v]
