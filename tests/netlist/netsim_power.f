--timescale 1ns/1ps
+incdir+build/netsim
build/netsim/lpm_bank.v
build/netsim/bank_cells.v
build/netsim/bank_macro.v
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
tb/palila_lpm_tb.sv
tests/netlist/netsim_bank.sv
tests/netlist/netsim_top.sv
tests/netlist/netsim_power.sv
