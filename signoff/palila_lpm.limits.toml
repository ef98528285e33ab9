kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CORE AND FABRIC CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "banks_off"]
period_ns = 0.943
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "banks_off"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

# SCAN SHIFT
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.06]

# LOOKUP, WEST
[[timing.port]]
name = ["lkup_*"]
modes = ["func", "banks_off"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# RESULT, EAST
[[timing.port]]
name = ["res_*"]
modes = ["func", "banks_off"]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# AHB-LITE AND POWER MANAGER, SOUTH
[[timing.port]]
name = ["h*", "pm_*"]
modes = ["func", "banks_off"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# TEST ACCESS, SOUTH
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# SUSTAINED LOOKUP RATE
[[goal]]
figure = "bench_cycles_per_lookup"
max = 2.0

[[goal]]
figure = "bench_cycles_per_lookup_banks_off"
max = 3.0

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 262156
