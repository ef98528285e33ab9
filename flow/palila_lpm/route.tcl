source [file join [file dirname [info script]] setup.tcl]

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
read_db [file join $results_dir 5_cts.odb]
set ::clock_tree_built 1
read_sdc $sdc_func
source [file join $platform setRC.tcl]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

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

# GLOBAL ROUTE
# Over the partitions only M7 is free, which the obstructions of the floorplan enforce. It runs there
# between close neighbours, and sign-off's extraction gave its crossings of the south row 0.27 fF/um
# and 14 ohm/um against the platform's 0.147 fF/um and 12.5 ohm/um, so repair at global route takes
# sign-off's values.
set_layer_rc -layer M7 -resistance 1.42E-02 -capacitance 2.70E-01
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [file join $results_dir 6_groute_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corners global_route

# REPAIR AT GLOBAL ROUTE
repair_design
repair_timing -setup -setup_margin 15

# Hold buffers at the hash stage's registers also lengthen its long paths, and detailed routing
# took 40 ps more from them than the global route showed. Hold repair therefore keeps 40 ps of
# setup slack in hand wherever it pads.
# Sign-off read hold at the lookup inputs' first registers 11 ps below the flow's extracted figure
# and 34 ps below its placement estimate (lkup_dest[29], +0.3 ps), so those registers get 30 ps
# more hold uncertainty while hold is repaired, and the constraint's 10 ps again afterwards.
set port_capture_clocks [get_pins -hierarchical {u_lookup_in.s0_*/CLK u_lookup_in.credits*/CLK}]
set_clock_uncertainty -hold 40 $port_capture_clocks
repair_timing -hold -hold_margin 25 -setup_margin 40
set_clock_uncertainty -hold 10 $port_capture_clocks

# Hold repair shrinks the drivers of long scan nets. One such net met its slew limit on the
# global route and read 20% over it after extraction, so limits are repaired again with a margin.
repair_design -slew_margin 20

# INPUT BUFFERS
# Timing repair can rebuild a cone so that a gate reads the input port itself (lkup_valid in run T9),
# and sign-off wants a buffer between every port and its logic. Each such input gets a buffer back.
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in {clk hclk}} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set name [regsub -all {[^A-Za-z0-9]} [$port getName] _]
  insert_buffer -net [sta::find_net [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${name}_buffer -net_name ${name}_drive
  puts "input buffer added on [$port getName]"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
report_corners 6_groute
set report [file join $results_dir 6_groute.timing.rpt]
report_tns > $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
write_db [file join $results_dir 6_groute.odb]
write_def [file join $results_dir 6_groute.def]

# DETAILED ROUTE
# The router must run in the session of the global route. In a session of its own, the layer values of
# setRC.tcl read again on the globally routed database made it leave the guides' layers (M6 3 mm, M2 286 mm)
# and stop with 117,000 violations, mostly M2 shorts in the strip's logic.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc [file join $results_dir 7_route_drc.rpt] \
  -verbose 1
write_db [file join $results_dir 7_route.odb]
write_def [file join $results_dir 7_route.def]

# FILL
# Each threshold flavour has its own fillers, which the rows beside its cells need.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ROUTING CHECKS
check_antennas -report_file [file join $results_dir 7_route_antenna.rpt]
drt::check_drc -output_file [file join $results_dir 7_route_drc_check.rpt]

# ROUTED DATABASE
# Written before extraction, which drops the router's patches. The slew ECO (eco.tcl) takes it on to
# the final database.
write_db [file join $results_dir routed.odb]
write_def [file join $results_dir routed.def]
write_verilog [file join $results_dir routed.v]

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
report_corners routed
set report [file join $results_dir routed.timing.rpt]
report_tns > $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} >> $report
}
