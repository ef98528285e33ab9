--timescale 1ps/1ps
rtl/lpm_sync.v
rtl/lpm_group_sync.v
rtl/lpm_reset_sync.v
rtl/lpm_ahb.v
tests/unit/lpm_ahb_tb.sv
