# SETUP
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(LAYOUT_THREADS)

# LAYOUT
# Each level is read from the DEF that its sign-off run judged.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# NETLISTS
# Fillers and taps have no signal pin and are left out of both netlists, as sign-off's own export does.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "left out of the netlists: [lsort $physical]"
file mkdir $out/netlist
write_verilog -remove_cells $physical $out/netlist/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/netlist/$design.pg.v

# ABSTRACT
if {$::env(HANDOFF_ABSTRACT)} {
    file mkdir $out/lef
    write_abstract_lef -bloat_occupied_layers $out/lef/$design.lef
}
