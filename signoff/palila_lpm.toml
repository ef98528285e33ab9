include = ["signoff/palila_lpm.limits.toml", "signoff/palila_lpm.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/palila_lpm/synth.v"
def = "build/palila_lpm/final.def"
gds = "build/palila_lpm/final.gds"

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
