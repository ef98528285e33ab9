import argparse
import csv
import sys

# A view is optimistic where it asks less of the logic outside than the layout does: a smaller setup or hold
# time, an earlier latest output or a later earliest output.
OPTIMISM = {"setup": 1, "hold": 1, "clock_to_output_max": 1, "clock_to_output_min": -1}

parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=4, action="append", required=True, metavar=("LEVEL", "CORNER", "LAYOUT", "VIEW"),
                    help="the port figures of the layout and of its view, from scripts/port_timing.tcl")
parser.add_argument("--optimism", type=float, required=True, help="ps a view may be optimistic by")
parser.add_argument("--difference", type=float, required=True, help="ps a view may differ by either way")
parser.add_argument("--csv", required=True, help="every figure of both")
parser.add_argument("--table", required=True, help="the worst difference of each kind, as a table")
args = parser.parse_args()


def figures(path):
    try:
        with open(path) as tsv:
            rows = list(csv.DictReader(tsv, delimiter="\t"))
    except OSError as error:
        sys.exit(f"handoff_compare: {error}")
    if not rows:
        sys.exit(f"handoff_compare: no figures in {path}")
    return {(row["port"], row["clock"], row["check"]): (float(row["ps"]), row["path"]) for row in rows}


failures = []
records = []
worst = {}
for level, corner, layout_path, view_path in args.pair:
    layout = figures(layout_path)
    view = figures(view_path)
    for key in sorted(set(layout) ^ set(view)):
        side = "layout" if key in layout else "view"
        failures.append(f"{level} {corner}: {key[2]} of {key[0]} against {key[1]} only in the {side}")
    for key in sorted(set(layout) & set(view)):
        port, clock, check = key
        difference = view[key][0] - layout[key][0]
        optimism = -OPTIMISM[check] * difference
        records.append([level, corner, port, clock, check, f"{layout[key][0]:.2f}", f"{view[key][0]:.2f}",
                        f"{difference:.2f}", layout[key][1]])
        group = (level, corner, clock, check)
        count, largest, largest_port, most, most_port = worst.get(group, (0, 0.0, "", 0.0, ""))
        if abs(difference) > abs(largest):
            largest, largest_port = difference, port
        if optimism > most:
            most, most_port = optimism, port
        worst[group] = (count + 1, largest, largest_port, most, most_port)
        if optimism > args.optimism:
            failures.append(f"{level} {corner}: {check} of {port} against {clock} is {optimism:.1f} ps optimistic")
        elif abs(difference) > args.difference:
            failures.append(f"{level} {corner}: {check} of {port} against {clock} is {difference:+.1f} ps off")

with open(args.csv, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["level", "corner", "port", "clock", "check", "layout_ps", "view_ps", "difference_ps",
                     "layout_path"])
    writer.writerows(records)

header = ["level", "corner", "clock", "check", "ports", "largest difference (ps)", "most optimistic (ps)"]
pairs = [tuple(pair[:2]) for pair in args.pair]
lines = []
for group in sorted(worst, key=lambda key: (pairs.index(key[:2]), key[2], list(OPTIMISM).index(key[3]))):
    count, largest, largest_port, most, most_port = worst[group]
    lines.append([*group, str(count), f"{largest:+.2f} {largest_port}".strip(),
                  f"{most:.2f} {most_port}" if most > 0 else "none"])
widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(args.table, "w") as out:
    out.write(rule + "\n")
    out.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in lines:
        out.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")

for failure in failures:
    print(f"FAIL  {failure}")
print(f"handoff_compare: {len(records)} figures, {len(failures)} failures "
      f"(at most {args.optimism:g} ps optimistic, {args.difference:g} ps either way)")
sys.exit(1 if failures else 0)
