#!/usr/bin/env python3
import argparse
import glob
import itertools
import math
import os
import re
import sys

# TARGETS
STARTING_UTILIZATION = (50.0, 56.0)
MOST_ASPECT = 1.6
MOST_CHANNEL_UM = 12.0
MOST_CHAIN = 2000
PARTITION_MACROS = 8
PARTITION_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
HALO_UM = 1.0
BUMP_PITCH_UM = 50.0
BUMP_GRID_UM = 0.001

# Flops kept off the chains on purpose: a shifted pattern must never open a clamp onto a bank that is off,
# and the reset synchronizers have no scan twin.
OFF_CHAIN = re.compile(r"clamp_enable_q|power_good_sync|reset_sync")

# Every output of a switched bank passes one clamp of its own, named as in the RTL, and each enable flop
# drives at most one group of clamps.
SWITCHED_BANKS = range(4, 8)
CLAMP = re.compile(r"^g_return\[(\d+)\]\.g_switched\.(u_clamp|u_scan_clamp)\.g_bit\[(\d+)\]\.u_and$")
CLAMP_ENABLE = re.compile(r"^g_return\[(\d+)\]\.g_switched\.clamp_enable_q\[\d+\]")
MOST_CLAMPS_PER_ENABLE = 16

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def read_lef(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        xs = [float(row[0]) / units for row in rows]
        ys = [float(row[1]) / units for row in rows]
        ends = [(float(row[0]) + int(row[2]) * float(row[4])) / units for row in rows]
        design["core"] = (min(xs), min(ys), max(ends), max(ys) + 0.27)
    else:
        design["core"] = tuple(die)
    statements = []
    for raw in text.split("\n"):
        words = raw.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
            section = words[0].lower()
            continue
        if words[0] == "END" and len(words) == 2 and words[1].lower() == section:
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-":
            statements.append((section, raw))
        elif statements:
            statements[-1] = (section, statements[-1][1] + " " + raw)
    for section, line in statements:
        line = " ".join(line.replace(";", " ").split())
        if not line.startswith("- ") or section is None:
            continue
        words = line.split()
        if section == "components":
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            design["components"][words[1]] = {
                "master": words[2],
                "x": float(place.group(2)) / units if place else None,
                "y": float(place.group(3)) / units if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "pins":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            layer = re.search(r"\+ LAYER (\w+)", line)
            direction = re.search(r"\+ DIRECTION (\w+)", line)
            if re.search(r"\+ USE (POWER|GROUND)", line):
                continue
            design["pins"][words[1]] = {
                "x": float(place.group(2)) / units if place else None,
                "y": float(place.group(3)) / units if place else None,
                "layer": layer.group(1) if layer else None,
                "direction": direction.group(1) if direction else None,
            }
        elif section == "nets":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0])
    return design


def unescape(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def cell_area(design, sizes, skip):
    total = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            raise SystemExit(f"error: no LEF size for {master}")
        if re.search(skip, master):
            continue
        width, height = sizes[master]
        total += width * height
    return total


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def drivers(design, pins):
    """Maps each net to its driving (instance, pin) or ('PIN', port)."""
    found = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port = design["pins"].get(unescape(pin)) or design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    found[net] = (instance, pin)
                continue
            master = design["components"].get(instance, {}).get("master")
            if master and pins.get(master, {}).get(pin) == "OUTPUT":
                found[net] = (instance, pin)
    return found


def leads_to_chain(design, pins, driver, net_of, net):
    for _ in range(50):
        source = driver.get(net)
        if source is None:
            return False
        instance, pin = source
        if instance == "PIN":
            return unescape(pin).startswith("scan_in")
        master = design["components"][instance]["master"]
        if master.startswith("SDF") or unescape(pin).startswith("scan_out"):
            return True
        inputs = [name for name, direction in pins[master].items() if direction == "INPUT"]
        if len(inputs) != 1:
            return False
        net = net_of.get((instance, inputs[0]))
    return False


def trace_chains(design, pins, report):
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    driver = drivers(design, pins)
    outputs = sorted(name for name in design["pins"] if unescape(name).startswith("scan_out"))
    lengths = []
    for port in outputs:
        net = net_of.get(("PIN", port))
        count = 0
        steps = 0
        through = []
        while net is not None and steps < 100000:
            steps += 1
            source = driver.get(net)
            if source is None:
                break
            instance, pin = source
            if instance == "PIN":
                break
            master = design["components"][instance]["master"]
            if master.startswith("SDF"):
                count += 1
                net = net_of.get((instance, "SI"))
            elif unescape(pin).startswith("scan_out"):
                through.append(unescape(instance))
                net = net_of.get((instance, pin.replace("scan_out", "scan_in")))
            else:
                inputs = [name for name, direction in pins[master].items() if direction == "INPUT"]
                if len(inputs) > 1:
                    # A clamp of a switched bank: follow the input that leads back to a chain.
                    inputs = [name for name in inputs if leads_to_chain(design, pins, driver, net_of,
                                                                         net_of.get((instance, name)))]
                net = net_of.get((instance, inputs[0])) if len(inputs) == 1 else None
        start = driver.get(net) if net else None
        reaches = start is not None and start[0] == "PIN" and unescape(start[1]).startswith("scan_in")
        lengths.append(count)
        partitions = f", through {', '.join(through)}" if through else ""
        report.item(f"chain {unescape(port)}", reaches and (0 < count or through) and count <= MOST_CHAIN,
                    f"{count} flops{partitions}, {'reaches ' + unescape(start[1]) if reaches else 'does not reach a scan input'}")
    flops = sum(1 for component in design["components"].values() if component["master"].startswith("SDF"))
    plain = [unescape(name) for name, component in design["components"].items()
             if re.match(r"DFF|DHL|DLL|ASYNC", component["master"]) and not OFF_CHAIN.search(unescape(name))]
    report.item("scan coverage", flops == sum(lengths) and not plain,
                f"{sum(lengths)} of {flops} scan flops on chains, {len(plain)} flops without scan" +
                (f": {', '.join(plain[:5])}" if plain else ""))


def trace_back(design, pins, driver, net_of, net):
    """Follows a net back through buffers and inverters to its source, and counts the inverters."""
    inverted = 0
    for _ in range(50):
        source = driver.get(net)
        if source is None or source[0] == "PIN":
            return source, inverted
        instance, pin = source
        master = design["components"][instance]["master"]
        if not re.match(r"BUF|HB|INV", master):
            return source, inverted
        inverted += master.startswith("INV")
        inputs = [name for name, direction in pins[master].items() if direction == "INPUT"]
        net = net_of.get((instance, inputs[0]))
    return None, inverted


def check_clamps(design, pins, report, alone):
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(unescape(instance), pin)] = net
    driver = {net: (unescape(source[0]), source[1]) for net, source in drivers(design, pins).items()}
    components = {unescape(name): component for name, component in design["components"].items()}
    design = dict(design, components=components)
    outputs = sorted(pin for pin, direction in pins["lpm_bank"].items() if direction == "OUTPUT")
    scan_outputs = [pin for pin in outputs if pin.startswith("scan_out")]
    returns = len(outputs) - len(scan_outputs)

    for bank in SWITCHED_BANKS:
        partition = f"u_bank{bank}"
        wanted = [f"g_return[{bank}].g_switched.u_clamp.g_bit[{bit}].u_and" for bit in range(returns)]
        wanted += [f"g_return[{bank}].g_switched.u_scan_clamp.g_bit[{bit}].u_and" for bit in range(len(scan_outputs))]
        missing = [name for name in wanted if name not in components]
        found = [name for name in components if (match := CLAMP.match(name)) and int(match.group(1)) == bank]
        extra = sorted(set(found) - set(wanted))
        faults = []
        covered = set()
        clamps_of = {}
        for name in wanted:
            if name in missing:
                continue
            master = components[name]["master"]
            if not master.startswith("AND2x"):
                faults.append(f"{name} is {master}")
                continue
            # After the ECO stage the bank's output must reach its clamp alone, since any other cell on that
            # net sits on the always-on rail with a floating input while the bank is off. Before it, repair
            # buffers may stand there, and the clamp is traced back through them.
            input_net = net_of.get((name, "A"))
            if alone:
                source = driver.get(input_net)
                loads = [unescape(instance) for instance, pin in design["nets"].get(input_net, [])
                         if (unescape(instance), pin) != (name, "A") and unescape(instance) != partition]
            else:
                source, inverted = trace_back(design, pins, driver, net_of, input_net)
                loads = [] if inverted % 2 == 0 else ["an odd number of inverters"]
            if source is None or source[0] != partition or source[1] not in outputs:
                faults.append(f"{name} takes A from {source}")
            elif loads:
                faults.append(f"{partition}/{source[1]} also drives {', '.join(loads)}")
            else:
                covered.add(source[1])
            source, inverted = trace_back(design, pins, driver, net_of, net_of.get((name, "B")))
            if ".u_clamp." not in name:
                continue
            if (source is None or not (match := CLAMP_ENABLE.match(source[0])) or int(match.group(1)) != bank
                    or source[1] != "QN" or inverted % 2 == 0):
                faults.append(f"{name} takes B from {source}")
            else:
                clamps_of[source[0]] = clamps_of.get(source[0], 0) + 1
        open_outputs = [pin for pin in outputs if pin not in covered]
        heaviest = max(clamps_of.values(), default=0)
        detail = (f"{len(wanted) - len(missing)} of {len(wanted)} clamps by name ({returns} return, "
                  f"{len(scan_outputs)} scan-out), {len(clamps_of)} enable flops of at most {heaviest} clamps")
        if missing:
            detail += f", missing: {', '.join(missing[:3])}"
        if extra:
            detail += f", unexpected: {', '.join(extra[:3])}"
        if faults:
            detail += f", wrong: {'; '.join(faults[:3])}"
        if open_outputs:
            detail += f", outputs without a clamp: {', '.join(open_outputs[:3])}"
        report.item(f"clamps {partition}", not missing and not extra and not faults and not open_outputs
                    and 0 < heaviest <= MOST_CLAMPS_PER_ENABLE, detail)


def top_layer(script):
    text = open(script).read()
    match = re.search(r"set_routing_layers\s+.*-signal\s+\S+-(\S+)", text)
    return match.group(1) if match else None


def check_partition(args, report, sizes, pins):
    design = read_def(args.def_file)
    die = design["die"]
    core = design["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("aspect", max(width, height) / min(width, height) <= MOST_ASPECT,
                f"{width:.2f} x {height:.2f} um, {max(width, height) / min(width, height):.2f}:1 (at most {MOST_ASPECT})")

    if args.starting:
        starting = read_def(args.starting)
        area = cell_area(starting, sizes, r"TAPCELL|FILLER|DECAP")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100.0 * area / core_area
        report.item("starting utilization", STARTING_UTILIZATION[0] <= utilization <= STARTING_UTILIZATION[1],
                    f"{utilization:.1f}% of the core at the floorplan (target 53%)")

    macros = {name: component for name, component in design["components"].items() if component["master"].startswith("fakeram")}
    report.item("macro count", len(macros) == PARTITION_MACROS, f"{len(macros)} macros")
    columns = sorted({round(component["x"], 3) for component in macros.values()})
    report.item("macro columns", len(columns) == 4, f"columns at x = {', '.join(f'{x:.2f}' for x in columns)}")
    for name, component in macros.items():
        column = columns.index(round(component["x"], 3)) if round(component["x"], 3) in columns else -1
        wanted = "FN" if column in (0, 2) else "N"
        report.item(f"macro orientation {unescape(name)}", component["orient"] == wanted,
                    f"{component['orient']} in column {column}, pins face the logic column ({wanted})")
    report.item("outer columns flush", abs(columns[0] - core[0]) < 0.01 and
                abs(columns[-1] + sizes["fakeram_256x128"][0] - core[2]) < 0.5,
                f"left {columns[0] - core[0]:.2f} um, right {core[2] - columns[-1] - sizes['fakeram_256x128'][0]:.2f} um from the core edge")
    report.item("middle columns back to back", abs(columns[2] - columns[1] - sizes["fakeram_256x128"][0]) < 0.01,
                f"{columns[2] - columns[1]:.2f} um apart")

    boxes = []
    for component in macros.values():
        mwidth, mheight = sizes[component["master"]]
        boxes.append((component["x"], component["y"], component["x"] + mwidth, component["y"] + mheight))
    intruders = 0
    for component in design["components"].values():
        if component["master"].startswith("fakeram") or component["x"] is None:
            continue
        cwidth, cheight = sizes[component["master"]]
        for box in boxes:
            if (component["x"] < box[2] + HALO_UM and component["x"] + cwidth > box[0] - HALO_UM and
                    component["y"] < box[3] + HALO_UM and component["y"] + cheight > box[1] - HALO_UM):
                intruders += 1
                break
    report.item("macro keep-out", intruders == 0, f"{intruders} cells within {HALO_UM} um of a macro")

    wrong = [unescape(name) for name, pin in design["pins"].items() if pin["x"] is None or side_of(pin, die) != "south"]
    report.item("pin side", not wrong, f"{len(design['pins']) - len(wrong)} of {len(design['pins'])} pins on the south edge" +
                (f", not: {', '.join(wrong[:5])}" if wrong else ""))
    clock = design["pins"].get("clk")
    middle = (die[0] + die[2]) / 2
    report.item("clock pin", clock is not None and abs(clock["x"] - middle) < 0.1 * width,
                f"clk at x = {clock['x']:.2f} um, middle {middle:.2f} um" if clock else "no clk pin")

    layer = top_layer(args.flow_script)
    report.item("routing layers", layer == PARTITION_TOP_LAYER, f"signal layers up to {layer} (at most {PARTITION_TOP_LAYER})")

    if args.chains:
        trace_chains(design, pins, report)


def check_top(args, report, sizes, pins):
    design = read_def(args.def_file)
    die = design["die"]
    banks = {unescape(name): component for name, component in design["components"].items() if component["master"] == "lpm_bank"}
    report.item("partition count", len(banks) == 8, f"{len(banks)} partitions")
    if len(banks) != 8:
        return design
    width, height = sizes["lpm_bank"]
    report.item("partition aspect", max(width, height) / min(width, height) <= MOST_ASPECT,
                f"{width:.2f} x {height:.2f} um")
    for name, bank in sorted(banks.items()):
        report.item(f"orientation {name}", bank["orient"] == "N", f"{bank['orient']} (unmirrored)")
    north = sorted((banks[f"u_bank{index}"] for index in range(4, 8)), key=lambda bank: bank["x"])
    south = sorted((banks[f"u_bank{index}"] for index in range(4)), key=lambda bank: bank["x"])
    report.item("switched row", min(bank["y"] for bank in north) > max(bank["y"] for bank in south),
                "banks 4 to 7 form the north row")
    gaps = []
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gaps.append(right["x"] - left["x"] - width)
    gaps.append(min(bank["y"] for bank in north) - max(bank["y"] for bank in south) - height)
    report.item("channels", all(0 < gap <= MOST_CHANNEL_UM for gap in gaps),
                f"from {min(gaps):.2f} to {max(gaps):.2f} um (at most {MOST_CHANNEL_UM})")
    strip = min(bank["y"] for bank in south) - die[1]
    report.item("strip", strip > 0, f"{strip:.2f} um between the south row and the die edge")

    wanted = {"lkup_": "west", "res_": "east"}
    wrong = []
    for name, pin in design["pins"].items():
        name = unescape(name)
        side = next((value for prefix, value in wanted.items() if name.startswith(prefix)), "south")
        if pin["x"] is None or side_of(pin, die) != side:
            wrong.append(name)
    report.item("pin sides", not wrong, f"{len(design['pins']) - len(wrong)} of {len(design['pins'])} pins on their side" +
                (f", not: {', '.join(wrong[:5])}" if wrong else ""))

    layer = top_layer(args.flow_script)
    report.item("routing layers", layer == TOP_TOP_LAYER, f"signal layers up to {layer} (at most {TOP_TOP_LAYER})")

    check_clamps(design, pins, report, args.clamp_inputs_alone)

    if args.chains:
        trace_chains(design, pins, report)
    return design


NUMBER = r"-?\d+(?:\.\d+)?"
BUMP_LINE = re.compile(rf"^(\S+) (\S+) ({NUMBER}) ({NUMBER})$")


def read_bumps(path):
    bumps = []
    faults = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        return bumps, [f"cannot read {path} ({error.strerror})"]
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        match = BUMP_LINE.match(" ".join(words))
        if match:
            bumps.append((match.group(1), float(match.group(3)), float(match.group(4))))
        else:
            faults.append(f"line {number} not parsed: {line.strip()}")
    if not bumps:
        faults.append(f"{path} lists no bump")
    return bumps, faults


def read_bump_array(path):
    array = {}
    rows = {}
    faults = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        return array, [f"cannot read {path} ({error.strerror})"]
    counts = {"origin": 2, "pitch": 1, "columns": 1, "rows": 1, "pad": 1}
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if (key in counts and key not in array and len(values) == counts[key]
                and all(re.fullmatch(NUMBER, value) for value in values)):
            array[key] = [float(value) for value in values]
        elif key == "row" and len(values) > 1 and values[0].isdigit() and int(values[0]) not in rows:
            rows[int(values[0])] = values[1:]
        else:
            faults.append(f"line {number} not parsed: {line.strip()}")

    missing = [key for key in counts if key not in array]
    if missing:
        return array, faults + [f"no {', '.join(missing)}"]
    array = {key: values[0] if len(values) == 1 else tuple(values) for key, values in array.items()}
    columns, row_count = array["columns"], array["rows"]
    if columns != int(columns) or row_count != int(row_count) or min(columns, row_count, array["pitch"], array["pad"]) <= 0:
        return array, faults + ["columns and rows must be whole and positive, pitch and pad positive"]
    array["columns"], array["rows"] = int(columns), int(row_count)
    if sorted(rows) != list(range(array["rows"])):
        faults.append(f"rows given: {', '.join(str(row) for row in sorted(rows))}, not 0 to {array['rows'] - 1}")
    short = [str(row) for row, nets in sorted(rows.items()) if len(nets) != array["columns"]]
    if short:
        faults.append(f"without {array['columns']} sites: row {', '.join(short)}")
    array["sites"] = {(column, row): net for row, nets in rows.items() for column, net in enumerate(nets) if net != "-"}
    return array, faults


def bump_name(bump):
    return f"{bump[0]} ({bump[1]:.3f}, {bump[2]:.3f})"


def check_bumps(args, report, design, sizes):
    bumps, faults = read_bumps(args.bumps)
    counts = {}
    for net, *_ in bumps:
        counts[net] = counts.get(net, 0) + 1
    detail = f"{len(bumps)} bumps" + (f" ({', '.join(f'{count} {net}' for net, count in sorted(counts.items()))})" if bumps else "")
    if faults:
        detail += f", {'; '.join(faults[:3])}" + (f" and {len(faults) - 3} more" if len(faults) > 3 else "")
    report.item("bump list", not faults, detail)
    array, array_faults = read_bump_array(args.bump_array)
    if not array_faults:
        report.item("bump array", True, f"{array['columns']} columns by {array['rows']} rows at {array['pitch']:.3f} um from "
                    f"({array['origin'][0]:.3f}, {array['origin'][1]:.3f}), {len(array['sites'])} sites, pads of {array['pad']:.3f} um")
    else:
        report.item("bump array", False, f"{args.bump_array}: {'; '.join(array_faults[:3])}")
    if faults or array_faults:
        for name in ("bump spacing", "bump sites", "VDD_SW pads", "VDD pads"):
            report.item(name, False, "not judged, since the bump list or the bump array did not read")
        return

    # Spacing
    # Distances are rounded to the list's 0.001 um, so that bumps exactly one pitch apart pass.
    nearest = None
    closer = 0
    for first, second in itertools.combinations(bumps, 2):
        distance = round(math.hypot(first[1] - second[1], first[2] - second[2]), 3)
        closer += distance < BUMP_PITCH_UM
        if nearest is None or distance < nearest[0]:
            nearest = (distance, first, second)
    if nearest:
        detail = f"nearest {bump_name(nearest[1])} and {bump_name(nearest[2])}, {nearest[0]:.3f} um apart (at least {BUMP_PITCH_UM})"
    else:
        detail = "a single bump"
    report.item("bump spacing", closer == 0, detail + (f", closer pairs: {closer}" if closer else ""))

    # Sites
    origin_x, origin_y = array["origin"]
    pitch = array["pitch"]
    off = []
    wrong = []
    taken = {}
    for bump in bumps:
        net, x, y = bump
        column = round((x - origin_x) / pitch)
        row = round((y - origin_y) / pitch)
        if (not 0 <= column < array["columns"] or not 0 <= row < array["rows"]
                or round(abs(origin_x + pitch * column - x), 6) > BUMP_GRID_UM
                or round(abs(origin_y + pitch * row - y), 6) > BUMP_GRID_UM):
            off.append(bump_name(bump))
            continue
        taken.setdefault((column, row), []).append(bump)
        rail = array["sites"].get((column, row), "-")
        if net != rail:
            wrong.append(f"{bump_name(bump)} on column {column} row {row} of {rail}")
    empty = [f"column {column} row {row} of {net}" for (column, row), net in sorted(array["sites"].items()) if (column, row) not in taken]
    doubled = [", ".join(bump_name(bump) for bump in held) for held in taken.values() if len(held) > 1]
    detail = f"{len(bumps) - len(off)} of {len(bumps)} bumps on the array, {len(array['sites']) - len(empty)} of {len(array['sites'])} sites held"
    for label, found in (("off the array", off), ("on another rail's site", wrong), ("sites without a bump", empty),
                         ("sites with more than one bump", doubled)):
        if found:
            detail += f", {label}: {'; '.join(found[:3])}" + (f" and {len(found) - 3} more" if len(found) > 3 else "")
    report.item("bump sites", not (off or wrong or empty or doubled), detail)

    # Pads against the north row
    components = {unescape(name): component for name, component in design["components"].items()}
    boxes = []
    unplaced = []
    for index in SWITCHED_BANKS:
        bank = components.get(f"u_bank{index}")
        if bank is None or bank["x"] is None or bank["master"] not in sizes:
            unplaced.append(f"u_bank{index}")
            continue
        width, height = sizes[bank["master"]]
        boxes.append((bank["x"], bank["y"], bank["x"] + width, bank["y"] + height))
    if unplaced:
        for name in ("VDD_SW pads", "VDD pads"):
            report.item(name, False, f"no north row, since {', '.join(unplaced)} has no placed box")
        return
    north = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
    half = array["pad"] / 2
    area = f"the north row ({north[0]:.3f}, {north[1]:.3f}) to ({north[2]:.3f}, {north[3]:.3f})"

    switched = [bump for bump in bumps if bump[0] == "VDD_SW"]
    outside = [bump_name(bump) for bump in switched if not (north[0] <= bump[1] - half and bump[1] + half <= north[2]
                                                             and north[1] <= bump[2] - half and bump[2] + half <= north[3])]
    report.item("VDD_SW pads", bool(switched) and not outside, f"{len(switched) - len(outside)} of {len(switched)} pads wholly over {area}" +
                (f", not: {'; '.join(outside[:5])}" if outside else ""))
    always_on = [bump for bump in bumps if bump[0] == "VDD"]
    over = [bump_name(bump) for bump in always_on if bump[1] - half < north[2] and bump[1] + half > north[0]
            and bump[2] - half < north[3] and bump[2] + half > north[1]]
    report.item("VDD pads", bool(always_on) and not over, f"{len(always_on) - len(over)} of {len(always_on)} pads clear of {area}" +
                (f", over it: {'; '.join(over[:5])}" if over else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--starting", help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--flow-script", required=True, help="the script that sets the routing layers")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the partition's abstract")
    parser.add_argument("--chains", action="store_true", help="trace the scan chains")
    parser.add_argument("--clamp-inputs-alone", action="store_true",
                        help="each switched output must drive its clamp with no cell between")
    parser.add_argument("--bumps", help="the grid script's bump list (net layer x_um y_um)")
    parser.add_argument("--bump-array", help="the package's bump array, with each site's rail")
    args = parser.parse_args()
    if (args.bumps is None) != (args.bump_array is None) or (args.bumps and args.level != "top"):
        parser.error("--bumps and --bump-array go together, at the top level only")

    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", "fakeram_256x128.lef")] + args.lef
    sizes, pins = read_lef(lefs)
    report = Report()
    if args.level == "partition":
        check_partition(args, report, sizes, pins)
    else:
        design = check_top(args, report, sizes, pins)
        if args.bumps:
            check_bumps(args, report, design, sizes)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
