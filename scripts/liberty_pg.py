import argparse
import re
import sys

# The timing views come with the cell's supply pins but without the pins' relation to them. Every signal pin
# of the block is served by the always-on supplies, so each one gets the same related power and ground pin.
parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="the timing view as written")
parser.add_argument("--out", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--power", action="append", required=True, help="a power supply pin of the cell")
parser.add_argument("--ground", action="append", required=True, help="a ground supply pin of the cell")
parser.add_argument("--related-power", required=True)
parser.add_argument("--related-ground", required=True)
args = parser.parse_args()

with open(args.lib) as lib:
    lines = lib.read().splitlines()
failures = []

# VOLTAGES
nominal = [re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line) for line in lines]
nominal = [match.group(1) for match in nominal if match]
if len(nominal) != 1:
    sys.exit(f"FAIL  {args.lib}: {len(nominal)} nom_voltage lines, expected 1")
mapped = {match.group(1): index for index, match in
          ((index, re.match(r'\s*voltage_map\s*\(\s*"?([A-Za-z0-9_]+)"?\s*,', line)) for index, line in enumerate(lines))
          if match}
if not mapped:
    sys.exit(f"FAIL  {args.lib}: no voltage_map")
added_maps = [f'  voltage_map("{name}", {nominal[0] if name in args.power else "0.00"});'
              for name in args.power + args.ground if name not in mapped]
last_map = max(mapped.values())
lines[last_map + 1:last_map + 1] = added_maps

# SUPPLY PINS
cell_start = [index for index, line in enumerate(lines) if re.match(rf'\s*cell\s*\(\s*"?{args.cell}"?\s*\)', line)]
if len(cell_start) != 1:
    sys.exit(f"FAIL  {args.lib}: {len(cell_start)} cells named {args.cell}, expected 1")
present = {}
for line in lines:
    match = re.match(r'\s*pg_pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
    if match:
        present[match.group(1)] = True
added_pins = []
for name, kind in [(name, "primary_power") for name in args.power] + [(name, "primary_ground") for name in args.ground]:
    if name not in present:
        added_pins += [f'    pg_pin("{name}") {{', f"      pg_type : {kind};", f'      voltage_name : "{name}";', "    }"]
lines[cell_start[0] + 1:cell_start[0] + 1] = added_pins
for name in args.related_power, args.related_ground:
    if name not in args.power + args.ground:
        failures.append(f"related supply {name} is not a supply pin of the cell")

# SIGNAL PINS
out = []
pins = 0
for line in lines:
    out.append(line)
    match = re.match(r'(\s*)pin\s*\(\s*"?[^")]+"?\s*\)\s*\{\s*$', line)
    if match and "pg_pin" not in line:
        indent = match.group(1) + "  "
        out += [f'{indent}related_power_pin : "{args.related_power}";',
                f'{indent}related_ground_pin : "{args.related_ground}";']
        pins += 1
if pins == 0:
    failures.append("no signal pin found")
if any("related_power_pin" in line for line in lines):
    failures.append("the view already relates pins to supplies")

for failure in failures:
    print(f"FAIL  {args.lib}: {failure}")
if failures:
    sys.exit(1)
with open(args.out, "w") as lib:
    lib.write("\n".join(out) + "\n")
print(f"liberty supplies: {args.cell} {pins} pins related to {args.related_power} and {args.related_ground}; "
      f"supply pins {' '.join(args.power + args.ground)}, {len(added_pins) // 4} added, {len(added_maps)} voltages added")
