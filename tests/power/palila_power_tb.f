--timescale 1ns/1ps
build/palila_lpm/final.v
build/lpm_bank/final.v
sim/fakeram_256x128.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
build/scan/cells/asap7sc7p5t_AO_LVT_TT_201020.v
build/scan/cells/asap7sc7p5t_INVBUF_LVT_TT_201020.v
build/scan/cells/asap7sc7p5t_OA_LVT_TT_201020.v
build/scan/cells/asap7sc7p5t_SEQ_LVT_TT_220101.v
build/scan/cells/asap7sc7p5t_SIMPLE_LVT_TT_201020.v
build/scan/cells/empty_LVT.v
build/scan/cells/asap7sc7p5t_AO_SLVT_TT_201020.v
build/scan/cells/asap7sc7p5t_INVBUF_SLVT_TT_201020.v
build/scan/cells/asap7sc7p5t_OA_SLVT_TT_201020.v
build/scan/cells/asap7sc7p5t_SEQ_SLVT_TT_220101.v
build/scan/cells/asap7sc7p5t_SIMPLE_SLVT_TT_201020.v
build/scan/cells/empty_SLVT.v
tb/lpm_tb_pkg.sv
tests/power/palila_power_tb.sv
