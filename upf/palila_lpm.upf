upf_version 2.1

# SUPPLY PORTS
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

# The block holds no switch cell. VDD_SW is switched outside it by the power manager, which
# follows pm_sw_off_req and reports the rail on pm_sw_power_good, so the switch appears here
# only as the states of the VDD_SW port. Both rails run at the same voltage.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# SUPPLY NETS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# SUPPLY SETS
create_supply_set SS_ALWAYS_ON -function {power VDD} -function {ground VSS}
create_supply_set SS_SWITCHED -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
# The top's scope holds its own logic and u_bank0 to u_bank3.
create_power_domain PD_ALWAYS_ON -elements {.} -supply {primary SS_ALWAYS_ON}
create_power_domain PD_SWITCHED -elements {u_bank4 u_bank5 u_bank6 u_bank7} \
  -supply {primary SS_SWITCHED}

# POWER STATE TABLE
create_pst PST_PALILA -supplies {VDD VDD_SW VSS}
add_pst_state ALL_ON -pst PST_PALILA -state {ON ON GND}
add_pst_state BANKS_OFF -pst PST_PALILA -state {ON OFF GND}

# ISOLATION
# The clamps already exist in the RTL as kit AND gates in the lpm_iso_clamp instances
# g_return[4..7].g_switched.u_clamp and u_scan_clamp of palila_lpm, placed in the always-on
# channel beside each partition's pins. These strategies describe them, and no tool is to insert
# further cells.
#
# A bank's return bits are clamped in groups of 16, counted from rsp_hit in the order below, and
# group k takes its enable from the flop g_return[b]/g_switched/clamp_enable_q[k], which the
# netlists name g_return[b].g_switched.clamp_enable_q[k]. Six flops serve the 94 bits, the last
# of them 14 bits.
set return_ports {rsp_hit 1 rsp_length 6 rsp_next_hop 16 rsp_corrected 1 rsp_uncorrectable 1 \
  rsp_done 1 rsp_status 3 rsp_rdata 64 rsp_init_done 1}
set clamp_group 16
set scan_outputs {}

foreach bank {4 5 6 7} {
  set bits {}
  foreach {port width} $return_ports {
    if {$width == 1} {
      lappend bits u_bank$bank/$port
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "u_bank$bank/$port\[$bit\]"
      }
    }
  }
  lappend scan_outputs u_bank$bank/scan_out

  for {set group 0} {$group * $clamp_group < [llength $bits]} {incr group} {
    set first [expr {$group * $clamp_group}]
    set strategy iso_return_${bank}_$group
    set_isolation $strategy -domain PD_SWITCHED \
      -elements [lrange $bits $first [expr {$first + $clamp_group - 1}]] \
      -applies_to outputs \
      -isolation_supply SS_ALWAYS_ON \
      -isolation_signal "g_return\[$bank\]/g_switched/clamp_enable_q\[$group\]" \
      -isolation_sense low \
      -clamp_value 0 \
      -location parent
    use_interface_cell ${strategy}_and -domain PD_SWITCHED -strategy $strategy \
      -lib_cells {AND2x2_ASAP7_75t_R}
  }
}

# The scan-out clamps open only in scan_mode, and like the others only with power good.
set_isolation iso_scan_out -domain PD_SWITCHED \
  -elements $scan_outputs \
  -applies_to outputs \
  -isolation_supply SS_ALWAYS_ON \
  -isolation_signal scan_clamp_open \
  -isolation_sense low \
  -clamp_value 0 \
  -location parent
use_interface_cell iso_scan_out_and -domain PD_SWITCHED -strategy iso_scan_out \
  -lib_cells {AND2x2_ASAP7_75t_R}

# LEVEL SHIFTERS
set_level_shifter no_shift_switched -domain PD_SWITCHED -applies_to both -no_shift
