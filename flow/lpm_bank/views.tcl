# SETUP
# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(LAYOUT_OUT)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(LAYOUT_THREADS)
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $out/final.odb
read_sdc constraints/lpm_bank_views.sdc
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# TIMING VIEW
write_timing_model -library_name lpm_bank_$corner -cell_name lpm_bank $out/lpm_bank_$corner.lib
