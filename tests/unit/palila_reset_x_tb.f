--timescale 1ns/1ps
rtl/palila_lpm.v
rtl/lpm_lookup_in.v
rtl/lpm_hash.v
rtl/lpm_arbiter.v
rtl/lpm_merge.v
rtl/lpm_update.v
rtl/lpm_victim.v
rtl/lpm_power_ctrl.v
rtl/lpm_ahb.v
rtl/lpm_clock_gate.v
rtl/lpm_sync.v
rtl/lpm_group_sync.v
rtl/lpm_reset_sync.v
rtl/lpm_iso_clamp.v
rtl/lpm_bank.v
rtl/lpm_subbank.v
rtl/lpm_sram.v
rtl/lpm_secded_decode.v
rtl/lpm_secded_encode.v
sim/fakeram_256x128.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tests/unit/palila_reset_x_tb.sv
