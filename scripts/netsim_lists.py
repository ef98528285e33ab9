#!/usr/bin/env python3
import argparse
import os
import re
import sys

# CELLS THAT HOLD STATE
# Each kit flop and latch keeps its state in a table primitive. The state is read at the pin that follows it, or
# inside the ICG, whose output is gated by the clock.
STATE_PIN = [
    (re.compile(r"^(SDF[HL]|DFF[HL]QN|DFFASRHQN)x"), "QN"),
    (re.compile(r"^(DFF[HL]Qx|DHLx|DLLx)"), "Q"),
    (re.compile(r"^ICGx"), "int_fwire_IQ"),
]
SEQUENTIAL_HINT = re.compile(r"DFF|SDF|ICG|DHL|DLL|LAT")

# PAYLOAD REGISTERS
# These load with a valid, or on every cycle from the row, and are read only with a valid, so they may hold
# unknowns while idle and are not checked. The sub-bank stages take the macro's row, which the model makes
# unknown on every cycle without a read and for rows not yet swept. The S9 lookup returns load only under the
# probe mask, so they can keep what an unpowered bank drove before rst_n first closed its clamps. Whatever
# reads them is checked.
PAYLOAD = re.compile(r"^\\?(g_subbank\[\d\]\.u_subbank\.(s6_data|s6_syndrome|s7_winner|s7_length|s7_next_hop|"
                     r"s7_corrected|s7_uncorrectable|s7_count|s7_fill_word)|return_length_q|return_next_hop_q)[\[$]")
MACRO = "fakeram_256x128"
SWITCHED_BANK = 4
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \(", re.M)
PORT = re.compile(r"^ (input|output|inout) (\[\d+:\d+\] )?(\w+);", re.M)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_netlist(path, module):
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    start = text.find(f"module {module} ")
    if start < 0:
        fail(f"no module {module} in {path}")
    end = text.find("endmodule", start)
    body = text[start:end]
    ports = [(kind, width.strip() if width else "", name) for kind, width, name in PORT.findall(body)]
    cells = [(cell, name.strip()) for cell, name in INSTANCE.findall(body)]
    return ports, cells


def storage(cells, path):
    flops = []
    macros = []
    for cell, name in cells:
        if cell == MACRO:
            macros.append(name)
            continue
        pin = next((pin for pattern, pin in STATE_PIN if pattern.match(cell)), None)
        if pin:
            flops.append((name, pin))
        elif SEQUENTIAL_HINT.search(cell):
            fail(f"{path}: sequential cell {cell} ({name}) has no known state pin")
    if not flops:
        fail(f"{path}: no flops found")
    return flops, macros


def plain(name):
    return name[1:] if name.startswith("\\") else name


def state_lines(scope, flops):
    flops = [(name, pin) for name, pin in flops if not PAYLOAD.match(name)]
    words = (len(flops) + 63) // 64
    lines = [f"localparam int STATE_BITS = {len(flops)};", f"localparam int STATE_WORDS = {words};", "",
             "wire [63:0] state [STATE_WORDS];", ""]
    for word in range(words):
        bits = [f"{scope}.{name} .{pin}" for name, pin in flops[64 * word:64 * word + 64]]
        bits += ["1'b0"] * (64 - len(bits))
        lines += [f"assign state[{word}] = {{" + ", ".join(reversed(bits)) + "};"]
    lines += ["", "localparam string STATE_NAMES [STATE_BITS] = '{"]
    lines += [f'  "{plain(name)}"' + ("," if index < len(flops) - 1 else "") for index, (name, _) in enumerate(flops)]
    lines += ["};"]
    return lines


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


def bank_macro_model(path):
    text = open(path).read()
    text, count = re.subn(rf"^module {MACRO} \(", f"module {MACRO}_bank (", text, flags=re.M)
    if count != 1:
        fail(f"{path}: no module {MACRO}")
    drop = ["", "    // RAIL", "    always @(lpm_bank.netsim.drop) begin", "        rd_out = {128{1'bx}};",
            "        for (row = 0; row < 256; row = row + 1) begin", "            memory[row] = {128{1'bx}};",
            "        end", "    end", "", "endmodule"]
    return [text.rsplit("endmodule", 1)[0].rstrip()] + drop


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
    bank_ports, bank_cells = read_netlist(args.bank_netlist, "lpm_bank")
    bank_flops, bank_macros = storage(bank_cells, args.bank_netlist)
    if len(bank_macros) != 8:
        fail(f"{args.bank_netlist}: {len(bank_macros)} macros, 8 expected")
    bank_outputs = [name for kind, _, name in bank_ports if kind == "output"]
    write(args.out_dir, "lpm_bank_state.svh", state_lines("lpm_bank.core", bank_flops))

    write(args.out_dir, "lpm_bank.v", bank_copy(args.bank_netlist, bank_ports, bank_cells))
    write(args.out_dir, "bank_cells.v", bank_cell_models(bank_cells))
    write(args.out_dir, "bank_macro.v", bank_macro_model(args.macro_model))

    # TOP
    top_ports, top_cells = read_netlist(args.top_netlist, "palila_lpm")
    top_flops, _ = storage(top_cells, args.top_netlist)
    banks = [name for cell, name in top_cells if cell == "lpm_bank"]
    if sorted(banks) != [f"u_bank{index}" for index in range(8)]:
        fail(f"{args.top_netlist}: bank instances {banks}")
    write(args.out_dir, "palila_lpm_state.svh", state_lines("palila_lpm", top_flops))

    names = []
    references = []
    for kind, width, name in top_ports:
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

    # CLAMPS OF ONE SWITCHED BANK
    # The return clamps open with their enable flops, and the two scan-out clamps pass their data through.
    enable = sorted(name for name, pin in top_flops
                    if plain(name).startswith(f"g_return[{SWITCHED_BANK}].g_switched.clamp_enable_q["))
    scan = sorted(name for cell, name in top_cells
                  if plain(name).startswith(f"g_return[{SWITCHED_BANK}].g_switched.u_scan_clamp.g_bit["))
    if not enable or len(scan) != 2:
        fail(f"{args.top_netlist}: clamp enable flops {enable}, scan-out clamps {scan}")
    write(args.out_dir, "palila_lpm_clamps.svh",
          [f"force palila_lpm.{name} .QN = 1'b0;" for name in enable]
          + [f"force palila_lpm.{name} .Y = palila_lpm.{name} .A;" for name in scan])

    payload = [sum(1 for name, _ in flops if PAYLOAD.match(name)) for flops in (bank_flops, top_flops)]
    print(f"partition: {len(bank_flops)} flops and latches ({payload[0]} payload), {len(bank_macros)} macros, "
          f"{len(bank_outputs)} outputs; top: {len(top_flops)} flops and latches ({payload[1]} payload), "
          f"{len(names)} output bits")


if __name__ == "__main__":
    main()
