import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

# Every file of the hand-off is listed with what it is and where it came from. A file that was taken or
# written from a signed-off input must come from exactly the content that its sign-off run judged, so each
# such input is checked against the hash in that run's report.
TOP = "palila_lpm"
PARTITION = "lpm_bank"

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="the hand-off folder")
parser.add_argument("--top-signoff", required=True, help="the top's sign-off run folder")
parser.add_argument("--partition-signoff", required=True, help="the partition's sign-off run folder")
parser.add_argument("--top-layout", default=f"build/{TOP}", help="the folder of the top's final DEF and GDS")
parser.add_argument("--top-configuration", default=f"signoff/{TOP}.toml", help="the top's sign-off configuration")
parser.add_argument("--top-change", action="append", default=[],
                    help="a change that built the top from an earlier release: an ECO's RTL patch, or its script "
                         "and inputs; once for each")
parser.add_argument("--out", required=True)
args = parser.parse_args()

PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}
failures = []
hashes = {}


def digest(path):
    if path not in hashes:
        sha = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                sha.update(block)
        hashes[path] = sha.hexdigest()
    return hashes[path]


def report(folder):
    try:
        with open(os.path.join(folder, "report.json")) as report_file:
            return json.load(report_file)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_manifest: no sign-off report in {folder}: {error}")


reports = {TOP: report(args.top_signoff), PARTITION: report(args.partition_signoff)}
folders = {TOP: args.top_signoff, PARTITION: args.partition_signoff}
runs = {level: f"{folders[level]} (SIGNOFF {reports[level].get('verdict', 'unknown')})" for level in reports}
for level in reports:
    if reports[level].get("verdict") != "PASS":
        failures.append(f"{folders[level]} did not give SIGNOFF PASS")

# An ECO's top names its configuration and change in every entry that its sign-off run covers.
configurations = {TOP: args.top_configuration, PARTITION: f"signoff/{PARTITION}.toml"}
if args.top_change:
    runs[TOP] += f" with {args.top_configuration}, ECO {' + '.join(args.top_change)}"
    for path in (args.top_configuration, *args.top_change):
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")


def signed_off(path, level=TOP):
    """The run whose report holds this input, the level's own first, after its content is checked."""
    judged = [key for key in (level, TOP, PARTITION) if path in reports[key].get("inputs", {})]
    if not judged:
        failures.append(f"{path} is an input of neither sign-off run")
        return "none"
    if not os.path.isfile(path):
        failures.append(f"{path} is missing")
        return "none"
    for key in set(judged):
        if reports[key]["inputs"][path] != digest(path):
            failures.append(f"{path} is not the content that {folders[key]} judged")
    return runs[judged[0]]


def same(copy, source):
    if not os.path.isfile(source):
        failures.append(f"{source} is missing")
    elif digest(copy) != digest(source):
        failures.append(f"{copy} differs from {source}")


# GIT STATE
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain").splitlines()
tree = "clean" if not changes else f"modified ({len(changes)} paths)"

# SOURCES
rows = []


def add(path, kind, level, condition, source, run, copied=False, notes=""):
    full = os.path.join(args.handoff, path)
    if not os.path.isfile(full) or os.path.getsize(full) == 0:
        failures.append(f"{full} is missing or empty")
        return
    if copied:
        same(full, source)
    rows.append([path, kind, level, condition, source, run, notes])


top_def = f"{args.top_layout}/final.def"
top_gds = f"{args.top_layout}/final.gds"
partition_def = f"build/{PARTITION}/final.def"
top_run = signed_off(top_def)
partition_run = signed_off(partition_def, PARTITION)

# LAYOUT AND ABSTRACTS
MACRO_NOTE = ("fakeram_256x128 is an empty cell of its abstract's name: the platform has no layout of the SRAM, "
              "so the macro's own GDS must be merged before tape-out")
add(f"gds/{TOP}.gds", "GDS, partitions merged", TOP, "", top_gds, signed_off(top_gds), copied=True, notes=MACRO_NOTE)
add(f"gds/{PARTITION}.gds", "GDS", PARTITION, "", f"build/{PARTITION}/final.gds",
    signed_off(f"build/{PARTITION}/final.gds", PARTITION), copied=True, notes=MACRO_NOTE)
add(f"lef/{TOP}.lef", "LEF abstract", TOP, "", f"written from {top_def}", top_run)
add(f"lef/{PARTITION}.lef", "LEF abstract", PARTITION, "", f"build/{PARTITION}/{PARTITION}.lef",
    signed_off(f"build/{PARTITION}/{PARTITION}.lef", PARTITION), copied=True)

# TIMING VIEWS AND PARASITICS
SUPPLY_NOTE = "every pin related to VDD and VSS (checks/liberty_supplies.txt)"
for corner, process in PROCESS.items():
    spef = os.path.join(args.top_signoff, "parasitics", f"{process}.spef")
    add(f"lib/{TOP}_{corner}.lib", "Liberty timing view", TOP, f"{corner} ({process}), mode func",
        f"written from {top_def} and {spef}", top_run, notes=SUPPLY_NOTE + ", VDD_SW a supply pin of its own")
    source = f"build/{PARTITION}/{PARTITION}_{corner}.lib"
    add(f"lib/{PARTITION}_{corner}.lib", "Liberty timing view", PARTITION, f"{corner} ({process}), mode func",
        source, signed_off(source, PARTITION),
        notes=SUPPLY_NOTE + "; the view that the top was built and signed off on, from the router's extraction")
for level in (TOP, PARTITION):
    for corner, process in PROCESS.items():
        source = os.path.join(folders[level], "parasitics", f"{process}.spef")
        add(f"spef/{level}_{corner}.spef", "SPEF, sign-off extraction", level, f"{corner} ({process})", source,
            runs[level], copied=True)

# NETLISTS
for level, design in ((TOP, top_def), (PARTITION, partition_def)):
    run = top_run if level == TOP else partition_run
    add(f"netlist/{level}.v", "Verilog netlist", level, "", f"written from {design}", run)
    add(f"netlist/{level}.pg.v", "Verilog netlist with supplies", level, "", f"written from {design}", run)

# CONSTRAINTS
# Each mode's files as the sign-off configuration names them, and the files that they source beside them, go
# to sdc/source. The file that a receiver reads is the resolved one of each mode in sdc/.
SOURCE_NOTE = ("as sign-off read it, kept for reference; its port budgets need the sign-off installation's "
               "/opt/signoff/sdc.tcl, so read sdc/LEVEL_MODE.sdc instead")
RESOLVED_NOTE = ("read this one: budgets written as numbers against a fixed reference register, so it reads without "
                 "/opt/signoff/sdc.tcl; read back in the timer against the source files (checks/sdc.txt)")
for level in (TOP, PARTITION):
    with open(configurations[level], "rb") as configuration:
        modes = tomllib.load(configuration).get("mode", [])
    if not modes:
        failures.append(f"{configurations[level]} names no mode")
    used = {}
    for mode in modes:
        pending = list(mode["sdc"])
        while pending:
            source = pending.pop()
            used.setdefault(source, set()).add(mode["name"])
            with open(source) as sdc:
                for name in re.findall(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", sdc.read()):
                    pending.append(os.path.join(os.path.dirname(source), name))
    for source, names in sorted(used.items()):
        run = signed_off(source, level) if any(source in report.get("inputs", {}) for report in reports.values()) \
            else runs[level]
        add(f"sdc/source/{os.path.basename(source)}", "SDC, source", level, "modes " + " ".join(sorted(names)),
            source, run, copied=True, notes=SOURCE_NOTE)
    design = top_def if level == TOP else partition_def
    for mode in modes:
        add(f"sdc/{level}_{mode['name']}.sdc", "SDC, port budgets resolved", level, f"mode {mode['name']}",
            f"written from {design} and {' '.join(mode['sdc'])}", top_run if level == TOP else partition_run,
            notes=RESOLVED_NOTE)
add(f"sdc/{TOP}_views.sdc", "SDC of the timing views", TOP, "mode func", f"constraints/{TOP}_views.sdc", "",
    copied=True)
add(f"sdc/{PARTITION}_views.sdc", "SDC of the timing views", PARTITION, "mode func",
    f"constraints/{PARTITION}_views.sdc", "", copied=True)
add(f"sdc/{TOP}_dont_touch.tcl", "dont-touch list of the isolation clamps of banks 4 to 7 and their enable flops",
    TOP, "", f"written by scripts/handoff_dont_touch.py from netlist/{TOP}.v", top_run,
    notes="every line marks one instance of the netlist in the placer (checks/placer.txt)")

# POWER INTENT AND DROP
add(f"upf/{TOP}.upf", "UPF", TOP, "", f"upf/{TOP}.upf", "", copied=True,
    notes="names the RTL's signals and runs Tcl loops; checked against the netlist in checks/upf.txt")
add(f"upf/{TOP}.netlist.upf", "UPF, loops unrolled, names of the netlist", TOP, "",
    f"written by scripts/upf_check.tcl from upf/{TOP}.upf and netlist/{TOP}.v", top_run,
    notes="each isolation signal is the net that carries it in netlist/palila_lpm.v")
for level in (TOP, PARTITION):
    rails = [item["name"][len("drop/"):] for item in reports[level].get("checks", {}).get("ir", {}).get("items", [])
             if item["name"].startswith("drop/")]
    if not rails:
        failures.append(f"{folders[level]} has no drop per rail")
    for rail in rails:
        for suffix, kind in (("log", "static IR summary"), ("voltage.csv", "static IR, voltage at each cell pin")):
            source = os.path.join(folders[level], "ir", f"{rail}.{suffix}")
            add(f"ir/{level}_{rail}.{suffix}", kind, level, f"rail {rail}", source, runs[level], copied=True)
add("ir/ir_total.txt", "static IR of both levels summed at 1.25 times peak", "both", "",
    "scripts/ir_total.py", f"{runs[TOP]}, {runs[PARTITION]}")

# BUMPS, SCAN CHAINS AND CLAMP TIMING
add(f"bumps/{TOP}_bumps.csv", "bump list: net, centre, layer, pad size", TOP, "",
    f"build/{TOP}/bumps.txt and signoff/{TOP}.bumps.toml", top_run,
    notes="each bump holds its five feed points of sign-off's drop analysis under its pad (checks/bumps.txt)")
add(f"scan/{TOP}_chains.csv", "scan chains: ports, clock, length, flops in shift order", TOP, "mode shift",
    f"traced in netlist/{TOP}.v and netlist/{PARTITION}.v", top_run,
    notes="position 1 is next to scan_in; inverted marks a flop that holds the complement of the bit shifted in")
add("reports/clamp_enable_timing.tsv", "clamp enable timing of banks 4 to 7, each corner", TOP,
    "slow typical fast, mode func", f"netlist/{TOP}.v, sign-off's parasitics, sdc/{TOP}_func.sdc", top_run,
    notes="ns from the clk edge at the port: latest clamp enable input, its flop's latency and clock to output, "
          "and the power-good synchronizer's first stage")

# CHECKS
for name, kind in (("gds.txt", "read-back of the GDS"), ("placer.txt", "read-back of LEF and netlists"),
                   ("timing.txt", "read-back of Liberty and SPEF"),
                   ("liberty_vs_layout.txt", "timing views against the layouts' own port timing, worst of each kind"),
                   ("liberty_vs_layout.csv", "timing views against the layouts' own port timing, every port"),
                   ("liberty_supplies.txt", "supply pins and pin relations added to the timing views"),
                   ("sdc.txt", "resolved constraints against the source constraints, in the timer"),
                   ("upf.txt", "UPF strategies against the routed top's netlist"),
                   ("upf_readers.txt", "what the available UPF readers accept of the UPF"),
                   ("bumps.txt", "bump list against sign-off's feed points and the die"),
                   ("scan_chains.txt", "scan chains against the netlist's scan flops and the stitch")):
    add(f"checks/{name}", kind, "both", "", "make handoff", "")

# UNLISTED FILES
listed = {row[0] for row in rows}
for folder, _, files in os.walk(args.handoff):
    for name in files:
        path = os.path.relpath(os.path.join(folder, name), args.handoff)
        if path not in listed and not name.startswith("MANIFEST.csv"):
            failures.append(f"{path} is in the hand-off but has no entry")

with open(args.out, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["file", "kind", "level", "corner or mode", "source", "sign-off run", "notes", "commit",
                     "tree", "bytes", "sha256"])
    for row in rows:
        full = os.path.join(args.handoff, row[0])
        writer.writerow(row + [commit, tree, os.path.getsize(full), digest(full)])

for failure in failures:
    print(f"FAIL  {failure}")
change = f", ECO {' + '.join(args.top_change)}" if args.top_change else ""
print(f"handoff_manifest: {len(rows)} files, commit {commit[:12]}, tree {tree}, "
      f"{TOP} {reports[TOP].get('verdict')}{change}, {PARTITION} {reports[PARTITION].get('verdict')}")
sys.exit(1 if failures else 0)
