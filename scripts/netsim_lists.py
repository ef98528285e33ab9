#!/usr/bin/env python3
import argparse
import os
import re
import sys

# CELLS THAT HOLD STATE
# Each kit flop and latch keeps its state in a table primitive. The state is read at the pin that follows it, or
# inside the ICG, whose output is gated by the clock. A QN pin holds the state inverted.
STATE_PIN = [
    (re.compile(r"^(SDF[HL]|DFF[HL]QN|DFFASRHQN)x"), "QN"),
    (re.compile(r"^(DFF[HL]Qx|DHLx|DLLx)"), "Q"),
    (re.compile(r"^ICGx"), "int_fwire_IQ"),
]
SEQUENTIAL_HINT = re.compile(r"DFF|SDF|ICG|DHL|DLL|LAT")
BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
CLAMP = re.compile(r"^AND2x")
CLAMP_ENABLE = re.compile(r"clamp_enable")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO = "fakeram_256x128"
SWITCHED_BANKS = range(4, 8)
FAULT_BANK = 4
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

# REGISTERS CHECKED WITH A QUALIFIER
# These may hold an unknown from power-on while nothing reads them. Each is checked whenever its qualifier says
# that it holds data: "loaded" takes the qualifier at the falling clock edge before the rising edge that loads the
# register, "valid" takes it at the check itself. A qualifier lists groups of flops; a group holds when all of its
# flops are 1, and the qualifier holds when any group does. The names are those of the RTL, found by pattern.
SUBBANK = r"g_subbank\[(?P<s>\d)\]\.u_subbank\."


def stage(name):
    return lambda match: [[f"g_subbank[{match['s']}].u_subbank.{name}"]]


def update_in_flight(match):
    return [[f"g_subbank[{s}].u_subbank.{name}"] for s in range(2) for name in ("s5_update", "s6_update", "s7_update")]


VICTIM_WIDTH = {"prefix": 32, "length": 6, "next_hop": 16, "owner": 12}


def victim_pair(index):
    for low in range(16):
        for high in range(low + 1, 16):
            if low * (31 - low) // 2 + high - low - 1 == index:
                return low, high
    fail(f"victim order bit {index} names no pair of entries")


PARTITION_RULES = [
    ("read data, S6", rf"^{SUBBANK}s6_(data|syndrome)\[\d+\]$", "loaded", stage("s5_read")),
    ("read data, S7 lookup", rf"^{SUBBANK}s7_(winner|length|next_hop)\[\d+\]$", "loaded", stage("s6_lookup")),
    ("read data, S7 lookup", rf"^{SUBBANK}s7_(corrected|uncorrectable)$", "loaded", stage("s6_lookup")),
    ("read data, S7 update", rf"^{SUBBANK}s7_(fill_word|count)\[\d+\]$", "loaded", stage("s6_update")),
    ("update arguments", r"^update_(op|bucket|prefix|length|slot|data)\[\d+\]$", "valid", update_in_flight),
]

TOP_RULES = [
    ("victim entries", r"^u_update\.u_victim\.(?P<field>prefix|length|next_hop|owner)\[(?P<bit>\d+)\]$", "valid",
     lambda match: [[f"u_update.u_victim.valid[{int(match['bit']) // VICTIM_WIDTH[match['field']]}]"]]),
    ("victim length order", r"^u_update\.u_victim\.order\[(?P<bit>\d+)\]$", "valid",
     lambda match: [[f"u_update.u_victim.valid[{entry}]" for entry in victim_pair(int(match['bit']))]]),
    ("sub-bank requests", r"^u_arbiter\.req_op\[(?P<bit>\d+)\]$", "valid",
     lambda match: [[f"u_arbiter.req_valid[{int(match['bit']) // 3}]"]]),
    ("sub-bank requests", r"^u_arbiter\.req_bucket\[(?P<bit>\d+)\]$", "valid",
     lambda match: [[f"u_arbiter.req_valid[{int(match['bit']) // 8}]"]]),
    ("S9 returns", r"^return_length_q\[(?P<bit>\d+)\]$", "loaded",
     lambda match: [[f"u_arbiter.tag_mask_stage[8][{int(match['bit']) // 6}]"]]),
    ("S9 returns", r"^return_next_hop_q\[(?P<bit>\d+)\]$", "loaded",
     lambda match: [[f"u_arbiter.tag_mask_stage[8][{int(match['bit']) // 16}]"]]),
]

STATEMENT = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((\{.*?\}|[^()]*?)\)", re.S)
PORT = re.compile(r"^ (input|output|inout) (\[\d+:\d+\] )?(\w+);", re.M)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register(name):
    return re.sub(r"\$_\w+$", "", plain(name))


def nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",")]
    return [text] if text else []


# NETLIST
class Netlist:
    def __init__(self, path, module, block_outputs=None):
        if not os.path.exists(path):
            fail(f"no netlist {path}")
        text = open(path).read()
        start = text.find(f"module {module} ")
        if start < 0:
            fail(f"no module {module} in {path}")
        body = text[start:text.find("endmodule", start)]
        self.path = path
        self.ports = [(kind, width.strip() if width else "", name) for kind, width, name in PORT.findall(body)]
        self.cells = []
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for cell, name, connections in STATEMENT.findall(body):
            name = name.strip()
            self.cells.append((cell, name))
            pins = {pin: nets(net) for pin, net in CONNECTION.findall(connections)}
            self.pins[name] = pins
            outputs = (block_outputs or {}).get(cell, OUTPUT_PINS)
            for pin, wires in pins.items():
                for net in wires:
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.kind = dict((name, cell) for cell, name in self.cells)

    def storage(self):
        flops = []
        macros = []
        for cell, name in self.cells:
            if cell == MACRO:
                macros.append(name)
                continue
            pin = next((pin for pattern, pin in STATE_PIN if pattern.match(cell)), None)
            if pin:
                flops.append((name, pin))
            elif SEQUENTIAL_HINT.search(cell):
                fail(f"{self.path}: sequential cell {cell} ({name}) has no known state pin")
        if not flops:
            fail(f"{self.path}: no flops found")
        return flops, macros

    # A net followed forward through buffers, and back to the cell that drives it.
    def buffered_loads(self, net):
        found = []
        for name, pin in self.loads.get(net, []):
            if BUFFER.match(self.kind[name]):
                found += self.buffered_loads(self.pins[name]["Y"][0])
            else:
                found.append((name, pin))
        return found

    def source(self, net):
        name, _ = self.driver.get(net, (None, None))
        while name and (BUFFER.match(self.kind[name]) or INVERTER.match(self.kind[name])):
            name, _ = self.driver.get(self.pins[name]["A"][0], (None, None))
        return name


# QUALIFIED REGISTERS
def classify(flops, rules, scope):
    by_register = {}
    for name, pin in flops:
        by_register.setdefault(register(name), []).append((name, pin))

    def value(reg):
        cells = by_register.get(reg, [])
        if len(cells) != 1:
            fail(f"{scope}: qualifier flop {reg} found {len(cells)} times")
        name, pin = cells[0]
        return f"{scope}.{name} .{pin}", pin == "QN"

    compiled = [(label, re.compile(pattern), mode, qualifier) for label, pattern, mode, qualifier in rules]
    always = []
    held = []
    counts = {}
    for name, pin in flops:
        reg = register(name)
        rule = next(((label, match, mode, qualifier) for label, pattern, mode, qualifier in compiled
                     for match in [pattern.match(reg)] if match), None)
        if not rule:
            always.append((name, pin))
            continue
        label, match, mode, qualifier = rule
        terms = []
        for group in qualifier(match):
            parts = []
            for reference, inverted in map(value, group):
                parts.append(f"~{reference}" if inverted else reference)
            terms.append("(" + " & ".join(parts) + ")")
        held.append((name, pin, mode, " | ".join(terms)))
        counts[(label, mode)] = counts.get((label, mode), 0) + 1
    return always, held, counts


def words(count):
    return (count + 63) // 64


def packed(values, filler):
    lines = []
    for word in range(words(len(values))):
        bits = values[64 * word:64 * word + 64]
        bits += [filler] * (64 - len(bits))
        lines.append(", ".join(reversed(bits)))
    return lines


def state_lines(scope, always, held):
    if not held:
        fail(f"{scope}: no register matched a qualified rule")
    lines = [f"localparam int STATE_BITS = {len(always)};", f"localparam int STATE_WORDS = {words(len(always))};", "",
             "wire [63:0] state [STATE_WORDS];", ""]
    for word, bits in enumerate(packed([f"{scope}.{name} .{pin}" for name, pin in always], "1'b0")):
        lines.append(f"assign state[{word}] = {{{bits}}};")
    lines += ["", "localparam string STATE_NAMES [STATE_BITS] = '{"]
    lines += [f'  "{plain(name)}"' + ("," if index < len(always) - 1 else "") for index, (name, _) in enumerate(always)]
    lines += ["};", ""]

    lines += [f"localparam int HELD_BITS = {len(held)};", f"localparam int HELD_WORDS = {words(len(held))};", "",
              "wire [63:0] held [HELD_WORDS];", "wire [63:0] held_valid [HELD_WORDS];",
              "wire [63:0] held_loaded [HELD_WORDS];", ""]
    values = [f"{scope}.{name} .{pin}" for name, pin, _, _ in held]
    valid = [qualifier if mode == "valid" else "1'b0" for _, _, mode, qualifier in held]
    loaded = [qualifier if mode == "loaded" else "1'b0" for _, _, mode, qualifier in held]
    for array, bits in (("held", values), ("held_valid", valid), ("held_loaded", loaded)):
        for word, text in enumerate(packed(bits, "1'b0")):
            lines.append(f"assign {array}[{word}] = {{{text}}};")
    lines += ["", "localparam string HELD_NAMES [HELD_BITS] = '{"]
    lines += [f'  "{plain(name)}"' + ("," if index < len(held) - 1 else "") for index, (name, *_) in enumerate(held)]
    lines += ["};"]
    return lines


def report(level, always, held, counts):
    print(f"{level}: {len(always)} flops checked at every edge, {len(held)} checked with a qualifier")
    for (label, mode), count in sorted(counts.items()):
        print(f"  {label:24s} {mode:7s} {count:6d}")


# SWITCHED PARTITION
# Writing the notifiers of 25,000 kit cells from the bench slows the simulator many times over, so the partition
# runs on copies of its sequential cells with the notifier brought out to a pin. That pin is driven by one bit
# of the bench module bound into the bank, and a toggle of it makes every flop and latch of the bank unknown at
# once. The macro model gets the same bit, and a wrapper drives every output of the bank unknown while its rail
# is off.
def bank_copy(path, ports, cells):
    text = open(path).read()
    text = text.replace("module lpm_bank (", "module lpm_bank_core (drop,\n    ", 1)
    header = text.index(");\n") + 3
    text = text[:header] + " input drop;\n" + text[header:]
    renamed = sorted({cell for cell, _ in cells if any(pattern.match(cell) for pattern, _ in STATE_PIN)})
    count = 0
    for cell in renamed:
        text, done = re.subn(rf"^ {cell} (\\\S+ |\w+) \(", rf" {cell}_BANK \1 (.DROP(drop),\n    ", text, flags=re.M)
        count += done
    if count != sum(1 for cell, _ in cells if cell in renamed):
        fail(f"{path}: {count} sequential cells given the notifier pin")
    text = re.sub(rf"^ {MACRO} ", f" {MACRO}_bank ", text, flags=re.M)

    declarations = []
    connections = ["    .drop(netsim.drop)"]
    drives = []
    for kind, width, name in ports:
        declarations.append(f"  {kind} {width + ' ' if width else ''}{name};")
        if kind == "output":
            declarations.append(f"  wire {width + ' ' if width else ''}core_{name};")
            connections.append(f"    .{name}(core_{name})")
            drives.append(f"  assign {name} = netsim.off ? 'x : core_{name};")
        else:
            connections.append(f"    .{name}({name})")
    wrapper = [f"module lpm_bank ({', '.join(name for _, _, name in ports)});"] + declarations + [
        "", "  lpm_bank_core core (", ",\n".join(connections), "  );", ""] + drives + ["endmodule"]
    return [text.rstrip(), ""] + wrapper


def bank_cell_models(cells):
    kit = open(os.path.join(KIT_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")).read()
    models = []
    for cell in sorted({cell for cell, _ in cells if any(pattern.match(cell) for pattern, _ in STATE_PIN)}):
        source = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        match = re.search(rf"^module {source} \((.*?)\);(.*?^endmodule)", kit, re.S | re.M)
        if not match:
            fail(f"no kit model of {source}")
        body, count = re.subn(r"^(\s*)reg notifier;", r"\1reg notifier;\n\1input DROP;", match.group(2), flags=re.M)
        body, uses = re.subn(r"^(\s*altos_\w+ \(\w+, )notifier,", r"\1DROP,", body, flags=re.M)
        if count != 1 or uses != 1:
            fail(f"kit model of {source}: notifier declared {count} and used {uses} times in the table, once expected")
        models += ["`timescale 1ns/10ps", "`celldefine", f"module {cell}_BANK ({match.group(1)}, DROP);" + body,
                   "`endcelldefine", ""]
    return models


# The rows alone can also be made unknown, with the read port and every flop left as they are, for the run that
# must find a read of a lost row.
def bank_macro_model(path):
    text = open(path).read()
    text, count = re.subn(rf"^module {MACRO} \(", f"module {MACRO}_bank (", text, flags=re.M)
    if count != 1:
        fail(f"{path}: no module {MACRO}")
    drop = ["", "    // RAIL", "    always @(lpm_bank.netsim.drop) begin", "        rd_out = {128{1'bx}};",
            "        for (row = 0; row < 256; row = row + 1) begin", "            memory[row] = {128{1'bx}};",
            "        end", "    end", "", "    always @(lpm_bank.netsim.lose_rows) begin",
            "        for (row = 0; row < 256; row = row + 1) begin", "            memory[row] = {128{1'bx}};",
            "        end", "    end", "", "endmodule"]
    return [text.rsplit("endmodule", 1)[0].rstrip()] + drop


# CLAMPS OF THE SWITCHED BANKS
# The clamps are found from each switched bank's output pins, through any buffers, and their enable flops by name
# behind the clamps' other inputs, through buffers and inverters, so renamed clamps and split enables are found
# too. Timing repair may have merged a clamp into a wider gate. The scan-out clamps take their enable from a gate
# with scan_mode.
def clamps(top, bank_outputs, bank):
    found = []
    enables = {}
    connections = top.pins[f"u_bank{bank}"]
    for output in bank_outputs:
        for net in connections.get(output, []):
            loads = top.buffered_loads(net)
            if len(loads) != 1:
                fail(f"u_bank{bank}.{output}: net {net} reaches {loads}, one clamp expected")
            name, pin = loads[0]
            found.append((name, pin))
            if output.startswith("scan_out"):
                continue
            sources = {other: top.source(wires[0]) for other, wires in top.pins[name].items()
                       if other not in OUTPUT_PINS and other != pin}
            enable = [other for other, source in sources.items() if source and CLAMP_ENABLE.search(plain(source))]
            if len(enable) != 1:
                fail(f"clamp {plain(name)} of u_bank{bank}.{output}: {len(enable)} inputs from a clamp-enable flop")
            net = top.pins[name][enable[0]][0]
            enables.setdefault(net, (name, enable[0], top.source(net)))
    return found, list(enables.values())


def write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("bank_netlist")
    parser.add_argument("macro_model")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    # PARTITION
    bank = Netlist(args.bank_netlist, "lpm_bank")
    bank_flops, bank_macros = bank.storage()
    if len(bank_macros) != 8:
        fail(f"{args.bank_netlist}: {len(bank_macros)} macros, 8 expected")
    bank_outputs = [name for kind, _, name in bank.ports if kind == "output"]
    always, held, counts = classify(bank_flops, PARTITION_RULES, "lpm_bank.core")
    write(args.out_dir, "lpm_bank_state.svh", state_lines("lpm_bank.core", always, held))
    report("partition", always, held, counts)

    write(args.out_dir, "lpm_bank.v", bank_copy(args.bank_netlist, bank.ports, bank.cells))
    write(args.out_dir, "bank_cells.v", bank_cell_models(bank.cells))
    write(args.out_dir, "bank_macro.v", bank_macro_model(args.macro_model))

    # TOP
    top = Netlist(args.top_netlist, "palila_lpm", {"lpm_bank": set(bank_outputs)})
    top_flops, _ = top.storage()
    banks = [name for cell, name in top.cells if cell == "lpm_bank"]
    if sorted(banks) != [f"u_bank{index}" for index in range(8)]:
        fail(f"{args.top_netlist}: bank instances {banks}")
    always, held, counts = classify(top_flops, TOP_RULES, "palila_lpm")
    write(args.out_dir, "palila_lpm_state.svh", state_lines("palila_lpm", always, held))
    report("top", always, held, counts)

    names = []
    references = []
    for kind, width, name in top.ports:
        if kind != "output":
            continue
        references.append(f"palila_lpm.{name}")
        if not width:
            names.append(name)
            continue
        high, low = (int(end) for end in width[1:-1].split(":"))
        names += [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    write(args.out_dir, "palila_lpm_outputs.svh", [
        f"localparam int OUTPUT_BITS = {len(names)};",
        "",
        "wire [OUTPUT_BITS-1:0] outputs = {" + ", ".join(references) + "};",
        "",
        "localparam string OUTPUT_NAMES [OUTPUT_BITS] = '{" + ", ".join(f'"{name}"' for name in reversed(names)) + "};",
    ])

    # CLAMPS
    # The power steps watch the state of every clamp-enable flop of banks 4 to 7, where 1 opens the clamps. The
    # fault run forces the clamps of one bank open, each passing the input that comes from the bank.
    enable_values = []
    flop_pins = dict(top_flops)
    for index in SWITCHED_BANKS:
        gates, enables = clamps(top, bank_outputs, index)
        flops = sorted({source for _, _, source in enables})
        if any(flop not in flop_pins for flop in flops):
            fail(f"u_bank{index}: clamp enables come from {[plain(str(flop)) for flop in flops]}, flops expected")
        for flop in flops:
            reference = f"palila_lpm.{flop} .{flop_pins[flop]}"
            enable_values.append(f"~{reference}" if flop_pins[flop] == "QN" else reference)
        print(f"u_bank{index}: {len(gates)} clamps on {len(enables)} enable nets from "
              f"{', '.join(plain(flop) for flop in flops)}")
        # A clamp merged into a wider gate cannot be forced open alone, so only the fault run stops on it.
        if index == FAULT_BANK:
            merged = [plain(name) for name, _ in gates if not CLAMP.match(top.kind[name])]
            forces = [f"force palila_lpm.{name} .Y = palila_lpm.{name} .{pin};" for name, pin in gates]
            if merged:
                print(f"u_bank{index}: clamps merged into wider gates: {', '.join(merged)}")
                forces = [f'$fatal(1, "clamps of u_bank{index} merged into wider gates");']
            write(args.out_dir, "palila_lpm_clamps.svh", forces)
    write(args.out_dir, "palila_lpm_power.svh", [
        f"localparam int CLAMP_ENABLES = {len(enable_values)};",
        "",
        "wire [CLAMP_ENABLES-1:0] clamp_enables = {" + ", ".join(enable_values) + "};",
        "wire [3:0] switched_reset = {" + ", ".join(f"u_bank{index}.bank_reset" for index in
                                                   reversed(SWITCHED_BANKS)) + "};",
        "wire [3:0] switched_init_done = {" + ", ".join(f"u_bank{index}.rsp_init_done" for index in
                                                       reversed(SWITCHED_BANKS)) + "};",
    ])

    print(f"partition: {len(bank_flops)} flops and latches, {len(bank_macros)} macros, {len(bank_outputs)} outputs; "
          f"top: {len(top_flops)} flops and latches, {len(names)} output bits")


if __name__ == "__main__":
    main()
