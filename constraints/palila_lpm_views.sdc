# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_propagated_clock [all_clocks]

# MODE
# The views are of the functional mode with every bank on.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
# The views keep the top's own derates, as the partition's views keep the partition's. A written view holds
# them in its setup and hold figures but not in its clock-to-output arcs, so it is read with the same cell
# derates on its own cell.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# LOADS
# No input gets a driving cell, clocks included, so that no driver can be counted into the views' arcs. The
# loads set the point at which the views are compared with the layout.
set_load 6 [all_outputs]
set_load 4 [get_ports lkup_ready]
set_load 10 [get_ports res_*]
