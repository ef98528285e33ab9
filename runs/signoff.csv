name,figure,value
lpm_bank,bench_cycles_per_lookup,1.744
lpm_bank,bench_cycles_per_lookup_banks_off,2.196
lpm_bank,cell_area_um2,3195.4
lpm_bank,core_area_um2,26010.4
lpm_bank,die_area_um2,26715.3
lpm_bank,excepted_endpoints,0
lpm_bank,exceptions,2
lpm_bank,hold_slack_ns,0.011567
lpm_bank,period_ns,0.943
lpm_bank,power_mw,28.2299
lpm_bank,setup_slack_ns,0.098116
lpm_bank,synth_cells,16947
lpm_bank,timed_endpoints,14930
lpm_bank,wire_length_um,233789
palila_lpm,bench_cycles_per_lookup,1.751
palila_lpm,bench_cycles_per_lookup_banks_off,2.19
palila_lpm,cell_area_um2,4259.88
palila_lpm,core_area_um2,141668
palila_lpm,die_area_um2,262155
palila_lpm,excepted_endpoints,1446
palila_lpm,exceptions,14
palila_lpm,hold_slack_ns,0.020446
palila_lpm,max_delays_ns,2.943
palila_lpm,period_ns,0.943
palila_lpm,power_mw,227.169
palila_lpm,setup_slack_ns,0.078244
palila_lpm,synth_cells,16501
palila_lpm,timed_endpoints,31621
palila_lpm,wire_length_um,610866
palila_lpm_bumps,bench_cycles_per_lookup,1.751
palila_lpm_bumps,bench_cycles_per_lookup_banks_off,2.19
palila_lpm_bumps,cell_area_um2,4192.58
palila_lpm_bumps,core_area_um2,141668
palila_lpm_bumps,die_area_um2,262155
palila_lpm_bumps,excepted_endpoints,1527
palila_lpm_bumps,exceptions,15
palila_lpm_bumps,hold_slack_ns,0.011109
palila_lpm_bumps,max_delays_ns,3.443
palila_lpm_bumps,period_ns,0.943
palila_lpm_bumps,power_mw,226.93
palila_lpm_bumps,setup_slack_ns,0.06244
palila_lpm_bumps,synth_cells,16754
palila_lpm_bumps,timed_endpoints,32065
palila_lpm_bumps,wire_length_um,596551
palila_lpm_eco,bench_cycles_per_lookup,1.751
palila_lpm_eco,bench_cycles_per_lookup_banks_off,2.19
palila_lpm_eco,cell_area_um2,4321.18
palila_lpm_eco,core_area_um2,141668
palila_lpm_eco,die_area_um2,262155
palila_lpm_eco,excepted_endpoints,1494
palila_lpm_eco,exceptions,14
palila_lpm_eco,hold_slack_ns,0.020446
palila_lpm_eco,max_delays_ns,2.943
palila_lpm_eco,period_ns,0.943
palila_lpm_eco,power_mw,227.089
palila_lpm_eco,setup_slack_ns,0.078292
palila_lpm_eco,synth_cells,16462
palila_lpm_eco,timed_endpoints,31813
palila_lpm_eco,wire_length_um,612164
