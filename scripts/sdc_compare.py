import argparse
import csv
import re
import sys

# Both files are the timer's own write_sdc of what it held, once after reading the source constraints and once
# after reading the resolved ones. Clocks, port delays and every other constraint must be the same, line for
# line. Only the register that a port budget counts from may differ, because the source constraints ask for
# the register nearest the mean clock arrival, which two timers can resolve to different registers. Those
# registers' arrivals must then lie within the tolerance at every corner.
parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="level and mode, for the messages")
parser.add_argument("--source", nargs=2, required=True, metavar=("SDC", "ANCHORS"),
                    help="the constraints held after reading the source files, and their reference registers")
parser.add_argument("--written", nargs=2, required=True, metavar=("SDC", "ANCHORS"),
                    help="the same after reading the resolved file")
parser.add_argument("--anchor-tolerance", type=float, required=True,
                    help="ps the reference registers of one clock may lie apart")
args = parser.parse_args()

CLOCK_COMMANDS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                  "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense"}
DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
PORT = re.compile(r"\[get_ports \{([^}]*)\}\]$")
failures = []


def commands(path):
    groups = {"clocks": [], "port delays": [], "other constraints": []}
    try:
        with open(path) as sdc:
            text = sdc.read().replace("\\\n", " ")
    except OSError as error:
        sys.exit(f"FAIL  {args.name}: {error}")
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        word = line.split()[0]
        group = "clocks" if word in CLOCK_COMMANDS else "port delays" if word in DELAY_COMMANDS else "other constraints"
        groups[group].append(REFERENCE.sub(" -reference_pin REFERENCE", line) if group == "port delays" else line)
    return groups


def anchors(path):
    found = {}
    try:
        with open(path) as tsv:
            for row in csv.DictReader(tsv, delimiter="\t"):
                found.setdefault(row["clock"], {}).setdefault(row["register"], {})[row["corner"]] = float(row["ps"])
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL  {args.name}: {error}")
    return found


source = commands(args.source[0])
written = commands(args.written[0])

# CLOCKS, PORT DELAYS AND THE REST
for group in source:
    held, read = source[group], written[group]
    if not held:
        failures.append(f"{group}: none in the source constraints")
        continue
    lost = sorted(set(held) - set(read))
    added = sorted(set(read) - set(held))
    if group == "port delays":
        ports = {PORT.search(line).group(1) for line in held if PORT.search(line)}
        detail = f"{len(held)} delays at {len(ports)} ports"
    else:
        detail = f"{len(held)} lines"
    if lost or added or len(held) != len(read):
        example = (lost or added or ["a line twice"])[0]
        failures.append(f"{group}: {len(lost)} of the source's {detail} missing or changed in the resolved file, "
                        f"{len(added)} new there, e.g. {example}")
    else:
        print(f"{args.name} {group}: {detail}, the same")

# REFERENCE REGISTERS
held, read = anchors(args.source[1]), anchors(args.written[1])
if sorted(held) != sorted(read):
    failures.append(f"reference registers: clocks {sorted(held)} in the source, {sorted(read)} in the resolved file")
for clock in sorted(set(held) & set(read)):
    if len(held[clock]) != 1 or len(read[clock]) != 1:
        failures.append(f"reference registers of {clock}: {len(held[clock])} in the source, {len(read[clock])} "
                        f"in the resolved file, one expected")
        continue
    (source_pin, source_times), = held[clock].items()
    (written_pin, written_times), = read[clock].items()
    if source_pin == written_pin:
        print(f"{args.name} reference register of {clock}: {source_pin} in both")
        continue
    gaps = {corner: written_times[corner] - source_times[corner] for corner in sorted(source_times)}
    text = ", ".join(f"{gap:+.2f} ps at {corner}" for corner, gap in gaps.items())
    message = f"reference register of {clock}: {source_pin} in the source, {written_pin} in the resolved file ({text})"
    if set(gaps) != set(written_times) or any(abs(gap) > args.anchor_tolerance for gap in gaps.values()):
        failures.append(message)
    else:
        print(f"{args.name} {message}")

for failure in failures:
    print(f"FAIL  {args.name} {failure}")
print(f"sdc compare: {args.name} {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
