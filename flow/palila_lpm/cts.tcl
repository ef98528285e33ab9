source [file join [file dirname [info script]] setup.tcl]

# CORNERS
# Setup and hold are repaired at the slow and the fast corner, each with the partition's own view of that
# corner, whose clock arcs carry the partition's internal clock insertion.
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
read_db [file join $results_dir 4_place.odb]
read_sdc $sdc_func
source [file join $platform setRC.tcl]

# Clock wires run on M5, which has 19 ohm/um against the platform's estimate of 51.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan flops and clock gates come only from the scan script and the RTL.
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

proc report_clocks {stage} {
  foreach corner {slow fast} {
    puts [format "%s %s: mean clock arrival clk %.1f ps, hclk %.1f ps" $stage $corner \
      [mean_clock_arrival clk $corner] [mean_clock_arrival hclk $corner]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts "$stage: clock arrival at [$inst getName]/clk"
      report_arrival -scene slow -digits 1 [get_pins [$inst getName]/clk]
      report_arrival -scene fast -digits 1 [get_pins [$inst getName]/clk]
    }
  }
  foreach corner {slow fast} {
    puts "$stage $corner: partitions at their clock pins"
    report_clock_latency -scenes $corner -digits 1
    puts "$stage $corner: partitions through their views' insertion"
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
  }
}

# CLOCK TREE
# clk enters at the south centre. The builder takes the partitions' insertion from their views and the
# delay of the bank and issue clock gates into account, so the partitions' flops and the top's registers
# are balanced together. Skew is bounded by the port-skew limit, so that the port registers stay close
# to the mean arrival from which the port budgets count.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 30
report_cts

# KEPT ISOLATION CELLS
# The enable flops of the clamps of banks 4 to 7 are kept from here on like the clamps, so that the isolation
# strategies and the clamp check find them by name. The keep waits for the tree, which has now connected
# their clock pins.
set kept_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^g_return\[[4-7]\]\.g_switched\.clamp_enable_q} [string map {\\ {}} [$inst getName]]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr kept_flops
  }
}
puts "isolation: $kept_flops clamp enable flops kept"

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clocks tree
report_corners tree

# TIMING REPAIR
# Setup keeps room for routing, and hold for the spread between estimates and extraction and for the
# partitions' hold, which reads a few picoseconds worse in flat timing than in their views.
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 25
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clocks 5_cts
report_corners 5_cts
set report [file join $results_dir 5_cts.timing.rpt]
report_tns > $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_failing_paths -format tsv -max_count 200 -file [file join $results_dir 5_cts.failing.tsv]

write_db [file join $results_dir 5_cts.odb]
write_def [file join $results_dir 5_cts.def]
