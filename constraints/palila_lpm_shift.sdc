# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# MODE
# Only the chains are timed here: scan_mode opens every clock gate and releases the bank resets, and scan_en
# selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] palila_lpm_common.sdc]

# LOADS
# In shift every output drives 6 fF, the west and east ones included, as the limits of the shift mode state.
set_load 6 [all_outputs]

# PORT BUDGETS
# Every port has 3 ns against its clock. Chain 19 and the bus are on hclk, the rest on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set core_inputs {lkup_valid lkup_dest* lkup_handle* scan_en scan_mode}
set core_outputs {lkup_ready res_*}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set fabric_inputs {hsel hwrite hready haddr* htrans* hsize* hwdata* scan_in[19]}
set fabric_outputs {hreadyout hresp hrdata* pm_sw_off_req scan_out[19]}

set_input_delay {*}$core -max 3000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 3000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$fabric -max 3000 [get_ports $fabric_inputs]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_inputs]
set_output_delay {*}$fabric -max 3000 [get_ports $fabric_outputs]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_outputs]
