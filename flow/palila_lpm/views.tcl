# SETUP
# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set_thread_count $::env(LAYOUT_THREADS)
set process [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty build/lpm_bank/lpm_bank_$corner.lib

# LAYOUT AND PARASITICS
# The routed top is read from the DEF that sign-off judged, with the parasitics that sign-off extracted from it.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef build/lpm_bank/lpm_bank.lef
read_def $::env(VIEW_DEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
write_timing_model -library_name palila_lpm_$corner -cell_name palila_lpm $::env(VIEW_LIB)
