include = ["signoff/palila_lpm.limits.toml", "signoff/palila_lpm_bumps.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/palila_lpm/synth.v"
def = "build/bumps/final.def"
gds = "build/bumps/final.gds"

# FROZEN LAYOUT
# The supply layers are drawn last, on the routed top: only V7, M8, V8, M9 and the supply pins on M9 differ.
[frozen]
start = "build/palila_lpm/final.def"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the bumps are placed on one 50 um array after routing, and only the supply layers above M7 change"

# SUPPLY-LAYER TARGETS
# Derived in the specification's section on the bump array and supply layers.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Sign-off counts a supply net whose wiring changed as rerouted: VDD, VDD_SW and VSS are the change itself.
# No signal net may change, which the frozen layers M1 to M7 hold, since every signal wire lies on them.
[[goal]]
figure = "nets_rerouted"
max = 3

# MODES
[[mode]]
name = "func"
sdc = ["constraints/palila_lpm_func.sdc"]

[[mode]]
name = "banks_off"
sdc = ["constraints/palila_lpm_banks_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palila_lpm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "lpm_bank"
lef = "build/lpm_bank/lpm_bank.lef"
gds = "build/lpm_bank/final.gds"
lib = { slow = "build/lpm_bank/lpm_bank_slow.lib", typical = "build/lpm_bank/lpm_bank_typical.lib", fast = "build/lpm_bank/lpm_bank_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after the first global placement"

# POWER
[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "rst_n is asserted asynchronously and released through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_hreset_sync.first_stage", "u_ahb.u_hreset_sync.second_stage"]
reason = "hresetn is asserted asynchronously and released through the fabric side's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["pm_sw_power_good"]
to = ["u_power_good_sync.first_stage"]
reason = "the power manager's power good is asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_ahb.ack", "u_ahb.core_active"]
reason = "the command crossing's four-phase request and acknowledge, and the core's busy flag"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
to = ["u_ahb.u_hclk_core_reset_sync.first_stage", "u_ahb.u_hclk_core_reset_sync.second_stage"]
reason = "the core reset is asserted at once on the AHB side and released through its two-flop reset synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready_q", "u_ahb.power_held"]
to = ["u_ahb.u_status_sync.first_stage"]
reason = "STATUS[9] and POWER as one group from a copy that changes at most once in three clk cycles, each path held to 500 ps; the hclk copy takes a sample only when the next one agrees"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_ctrl.off_req"]
to = ["u_off_req_sync.first_stage"]
reason = "the sequencer's power-off request, a level taken into hclk for the pm_sw_off_req flop"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.payload_*"]
to = ["u_ahb.cmd_*"]
reason = "command payload, held from the request's rise until the acknowledge returns; loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.answer_*"]
to = ["u_ahb.result", "u_ahb.rdata_*"]
reason = "command answer, held from the acknowledge's rise until the request falls; loaded on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: only htrans[1] tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY"
