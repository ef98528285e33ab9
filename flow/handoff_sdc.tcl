# SETUP
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(LAYOUT_THREADS)

# LIBRARIES
# Both corners of the layout flow, each with the block views of that corner, so that the register chosen as
# the reference of the port budgets is the one nearest the mean clock arrival at both.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${stamp}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $::env(HANDOFF_BLOCK_LIB_[string toupper $corner])
}

# LAYOUT AND PARASITICS
# The level is read from the DEF that its sign-off run judged, with the parasitics that sign-off extracted.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

# CONSTRAINTS
# As after the clock tree in the flow and at sign-off: the budgets count from the registers' mean clock
# arrival, and every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# RESOLVED CONSTRAINTS
# write_sdc names the slow library of every driving cell, which a session of the fast corner alone does not
# hold. The source constraints name the cell alone, and so does the written file.
set out $::env(HANDOFF_SDC_OUT)
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out.written
set channel [open $out.written]
set text [read $channel]
close $channel
set channel [open $out w]
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $channel
file delete $out.written
