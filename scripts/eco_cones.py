#!/usr/bin/env python3
"""Fan-in cones of the changed registers and outputs, from the patched netlist, for the layout ECO."""
import argparse
import re
import sys

CELL_LINE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
GENERATED = re.compile(r"^(_\d+_|.*\$.*)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells as name -> (master, {pin: net}) and ports as name -> direction, bit by bit."""
    cells = {}
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            port = PORT_LINE.match(line)
            if port:
                direction, high, low, name = port.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            cell = CELL_LINE.match(line)
            if cell:
                if cell.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                current = plain(cell.group(2).strip())
                cells[current] = (cell.group(1), {})
                line = cell.group(3)
            if current is not None:
                for pin, net in PIN.findall(line):
                    cells[current][1][pin] = plain(net.strip())
                if line.rstrip().endswith(");"):
                    current = None
    return cells, ports


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("routed", help="netlist of the routed database that the ECO starts from")
    parser.add_argument("--outputs", nargs="*", default=[], help="output ports whose function changes, bits or ranges such as hrdata[31:24]")
    parser.add_argument("--out", required=True, help="Tcl file with the cells and connections to add")
    args = parser.parse_args()

    outputs = []
    for name in args.outputs:
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            outputs += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            outputs.append(name)
    args.outputs = outputs

    cells, ports = read_netlist(args.patched)
    routed, _ = read_netlist(args.routed)

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    # A partition's outputs are the nets on its pins that no cell drives.
    for name, (master, pins) in cells.items():
        if master.endswith("_ASAP7_75t_R") or master.endswith("_ASAP7_75t_L"):
            continue
        for pin, net in pins.items():
            if net not in drivers and ports.get(net) != "input":
                drivers[net] = (name, pin)

    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    new_registers = sorted(name for name in registers if name not in routed)
    missing = [name for name in registers if name in routed and not is_register(routed[name][0])]
    if missing:
        sys.exit(f"FAIL  registers that are no register in the routed netlist: {missing[:5]}")
    for name in args.outputs:
        if ports.get(name) != "output":
            sys.exit(f"FAIL  {name} is no output port of the patched netlist")

    # CONES
    # Each net of a cone is either a boundary that the routed database already has (a kept register's
    # output, a partition pin, an input port) or a new net driven by a copied gate.
    copied = {}
    references = {}
    order = []

    def reference(net):
        if net in references:
            return references[net]
        if net in ports and ports[net] == "input":
            references[net] = ("port", net, "")
            return references[net]
        if net not in drivers:
            sys.exit(f"FAIL  net {net} has no driver in the patched netlist")
        name, pin = drivers[net]
        master = cells[name][0]
        if name in registers:
            if name in routed:
                references[net] = ("inst", name, pin)
            else:
                references[net] = ("new", f"eco_net_{len(references)}", "")
            return references[net]
        if name in routed and (master == "lpm_bank" or not GENERATED.match(name)):
            references[net] = ("inst", name, pin)
            return references[net]
        if master.startswith("ICG"):
            sys.exit(f"FAIL  a data cone reaches the clock gate {name} at net {net}")
        references[net] = ("new", f"eco_net_{len(references)}", "")
        if name not in copied:
            copied[name] = f"eco_cell_{len(copied)}"
            order.append(name)
            for input_pin, input_net in cells[name][1].items():
                if input_pin not in OUTPUT_PINS:
                    reference(input_net)
        return references[net]

    for name in new_registers:
        for pin, net in cells[name][1].items():
            if pin not in OUTPUT_PINS and pin != "CLK":
                reference(net)
    for port in args.outputs:
        net = port
        reference(net)

    # CLOCKS
    # A new register joins the tree of a kept register that the patched netlist clocks from the same
    # net, or from a clock gate with the same clock and enable.
    def clock_key(net):
        if net in drivers and cells[drivers[net][0]][0].startswith("ICG"):
            gate = cells[drivers[net][0]][1]
            return ("gate", gate["CLK"], gate["ENA"])
        return ("net", net)

    clock_groups = {}
    for name in registers:
        if name in routed:
            clock_groups.setdefault(clock_key(cells[name][1]["CLK"]), []).append(name)

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the patched netlist and the routed netlist.\n")
        out.write(f"# {len(new_registers)} new registers, {len(copied)} copied gates, "
                  f"{len(args.outputs)} changed outputs\n")
        out.write("set eco_registers {}\nset eco_gates {}\nset eco_pins {}\nset eco_outputs {}\nset eco_clocks {}\n")
        for name in new_registers:
            out.write(f"lappend eco_registers [list {{{name}}} {cells[name][0]}]\n")
        for name in order:
            out.write(f"lappend eco_gates [list {copied[name]} {cells[name][0]} {{{name}}}]\n")

        def pin_line(instance, pin, net):
            if net not in references:
                sys.exit(f"FAIL  {instance}/{pin}: net {net} is outside every cone")
            kind, target, target_pin = references[net]
            out.write(f"lappend eco_pins [list {{{instance}}} {pin} {kind} {{{target}}} {target_pin}]\n")

        for name in new_registers:
            for pin, net in sorted(cells[name][1].items()):
                if pin == "CLK":
                    continue
                if pin in OUTPUT_PINS:
                    if net in references and references[net][0] == "new":
                        out.write(f"lappend eco_pins [list {{{name}}} {pin} new {{{references[net][1]}}} {{}}]\n")
                    continue
                pin_line(name, pin, net)
        for name in order:
            for pin, net in sorted(cells[name][1].items()):
                if pin in OUTPUT_PINS:
                    out.write(f"lappend eco_pins [list {copied[name]} {pin} new {{{references[net][1]}}} {{}}]\n")
                else:
                    pin_line(copied[name], pin, net)
        for port in args.outputs:
            kind, target, target_pin = references[port]
            out.write(f"lappend eco_outputs [list {{{port}}} {kind} {{{target}}} {target_pin}]\n")
        for name in new_registers:
            group = clock_groups.get(clock_key(cells[name][1]["CLK"]), [])
            if not group:
                sys.exit(f"FAIL  no kept register shares the clock of {name}")
            out.write(f"lappend eco_clocks [list {{{name}}} [list {' '.join('{' + g + '}' for g in sorted(group))}]]\n")

    print(f"eco cones: {len(new_registers)} new registers, {len(copied)} gates copied, "
          f"{len(args.outputs)} outputs changed")
    for name in new_registers:
        print(f"eco cones:   new register {name} ({cells[name][0]})")


if __name__ == "__main__":
    main()
