lassign $argv design out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, RVT and LVT. SLVT is left to timing repair in layout.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib

# CELLS NOT TO USE
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and be swapped for SDFH after the floorplan.
# Scan flops come only from the scan script.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*}

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that the equivalence proof and the
# register checks at sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Enables of eight bits or more become the kit's clock gate where SYNTH_CLOCK_GATING is set, so that
# the idle top stops the clocks of its wide registers. Their test enable is tied low here, and the
# top's scan script joins it to scan_en.
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING) ne ""} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

# DESIGN
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl {*}$::env(SYNTH_RTL)
link_design $design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# Aim at 90% of the period. The estimate otherwise sizes every path down to about zero slack, and
# placement along the strip then takes 50 to 100 ps of wire that synthesis cannot see.
set_layout_estimate -figures {aim 0.9}
synthesize -effort high -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/synth_timing.rpt
report_wns > $out/synth_wns.rpt
report_tns >> $out/synth_wns.rpt
