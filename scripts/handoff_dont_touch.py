#!/usr/bin/env python3
import argparse
import math
import re
import sys

# CLAMPS AND THEIR ENABLE FLOPS
# Each output of a switched bank has a clamp of its own, and the return clamps take their enable in groups of
# at most 16 from one flop each.
SWITCHED_BANKS = range(4, 8)
CLAMP_GROUP = 16
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
ENABLE = re.compile(r"^g_return\[(\d+)\]\.g_switched\.clamp_enable_q\[(\d+)\]")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the top's routed netlist")
parser.add_argument("--lef", required=True, help="the partition's abstract, whose outputs each need a clamp")
parser.add_argument("--out", required=True)
args = parser.parse_args()

outputs = []
pin = None
with open(args.lef) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs.append(pin)
        elif pin and words[:2] == ["END", pin]:
            pin = None
scan_outputs = [name for name in outputs if name.startswith("scan_out")]
returns = len(outputs) - len(scan_outputs)
if returns == 0:
    sys.exit(f"FAIL  dont-touch: no outputs in {args.lef}")

masters = {}
with open(args.netlist) as netlist:
    for line in netlist:
        match = INSTANCE.match(line)
        if match and match[1] not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match[2].lstrip("\\")] = match[1]

failures = []
cells = []
for bank in SWITCHED_BANKS:
    clamps = [f"g_return[{bank}].g_switched.u_clamp.g_bit[{bit}].u_and" for bit in range(returns)]
    clamps += [f"g_return[{bank}].g_switched.u_scan_clamp.g_bit[{bit}].u_and" for bit in range(len(scan_outputs))]
    missing = [name for name in clamps if name not in masters]
    wrong = [name for name in clamps if name in masters and not masters[name].startswith("AND2x")]
    enables = sorted((name for name in masters if (match := ENABLE.match(name)) and int(match[1]) == bank),
                     key=lambda name: int(ENABLE.match(name)[2]))
    groups = math.ceil(returns / CLAMP_GROUP)
    if missing:
        failures.append(f"u_bank{bank}: {len(missing)} of {len(clamps)} clamps missing, first {missing[0]}")
    if wrong:
        failures.append(f"u_bank{bank}: {wrong[0]} is {masters[wrong[0]]}")
    if [int(ENABLE.match(name)[2]) for name in enables] != list(range(groups)):
        failures.append(f"u_bank{bank}: enable flops {len(enables)}, expected {groups}")
    cells += [name for name in clamps if name in masters] + enables
    print(f"u_bank{bank}: {len(clamps) - len(missing)} of {len(clamps)} clamps, {len(enables)} enable flops")

for failure in failures:
    print(f"FAIL  dont-touch: {failure}")
if failures:
    sys.exit(1)

with open(args.out, "w") as out:
    out.write("# Isolation clamps of banks 4 to 7 and their enable flops, which must keep their names and cells\n")
    out.write("# in any flow that reads the top's netlist.\n")
    for name in cells:
        pattern = name.replace("[", "\\[").replace("]", "\\]")
        out.write(f"set_dont_touch [get_cells {{{pattern}}}]\n")
print(f"PASS  dont-touch: {len(cells)} cells")
