import argparse
import re

# The wrapper instantiates the top as one cell, port for port, so that its Liberty view and its LEF abstract can
# be linked and timed in place of the netlist.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Verilog netlist whose top module gives the ports")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;")

ports = []
inside = False
with open(args.netlist) as netlist:
    for line in netlist:
        if re.match(rf"^\s*module\s+{re.escape(args.top)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        match = DECLARATION.match(line)
        if match:
            ports.append((match[1], (match[2] or "").strip(), match[3]))
        elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?\S+\s*\(", line):
            break
if not ports:
    raise SystemExit(f"handoff_wrapper: no ports of module {args.top} in {args.netlist}")

with open(args.out, "w") as out:
    names = ",\n    ".join(name for _, _, name in ports)
    out.write(f"module {args.top}_wrapper (\n    {names});\n")
    for direction, width, name in ports:
        out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    out.write(f"\n  {args.top} u_{args.top} (\n    {connections});\nendmodule\n")
print(f"handoff_wrapper: {len(ports)} ports of {args.top}")
