# CLOCK TREE STATE
# The flow sets this to 1 after clock tree synthesis and reads the constraints again, so that the port budgets
# count from the registers' mean clock arrival instead of the ideal clock edge.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The partitions' views cover their own macros. A flat timing run of the whole hierarchy sees the macros,
# which have a typical view only, so their arcs and their setup and hold then carry 10%.
if {[llength [get_lib_cells -quiet */fakeram_256x128]]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]
set_load 4 [get_ports lkup_ready]
set_load 10 [get_ports res_*]

# ASYNCHRONOUS INPUTS
# Each reset is asserted at once and released through its own synchronizer, and the power-good level is
# synchronized into clk. They get no budget: each is launched at the edge of the clock that takes it, and its
# paths are bounded to that clock's period with no hold check. Sign-off's crossings check covers the three
# inputs by the reset entries for rst_n and hresetn and the synchronizer entry for pm_sw_power_good in
# signoff/palila_lpm.toml, and the bench's resets and power tests drive them.
set_input_delay -clock clk 0 [get_ports {rst_n pm_sw_power_good}]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n pm_sw_power_good}]
set_false_path -hold -from [get_ports {rst_n pm_sw_power_good}]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# Commands cross from hclk to clk as a four-phase handshake over held data, and status, results and the
# power-off request cross back. Every crossing path ends at a synchronizer or at data that is held until the
# synchronized request or acknowledge is seen, so it is bounded to the capturing clock's period in place of a
# timed check, and has no hold check. Sign-off's crossings check checks each scheme, as listed in
# signoff/palila_lpm.toml; the bench's update, bus and reset tests drive the handshake.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# STATUS GROUP
# STATUS[9] and POWER cross as one group, and the hclk side takes a sample only when the next one, a period
# later, agrees. Each path of the group is held to a quarter of the hclk period, so a sample can mix old and
# new bits only within 500 ps of a change, and two successive samples are never both mixed.
set_max_delay 500 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_ahb.u_status_sync.first_stage*/D]
