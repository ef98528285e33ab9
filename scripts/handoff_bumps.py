import argparse
import csv
import re
import sys
import tomllib

# The grid script writes one line for each bump and, for sign-off, five feed points along each M9 strap or finger
# under each pad, which stand committed in the sign-off configuration. The list is written from the bumps and checked
# against both files of feed points.
parser = argparse.ArgumentParser()
parser.add_argument("--bumps", required=True, help="the grid script's bump list (net layer x_um y_um)")
parser.add_argument("--sources", required=True, help="sign-off's feed points, as committed")
parser.add_argument("--flow-sources", required=True, help="the feed points that the grid script wrote")
parser.add_argument("--lef", required=True, help="the top's abstract, for the die")
parser.add_argument("--size", type=float, required=True, help="um, the side of a bump's pad")
parser.add_argument("--fingers", type=int, default=1,
                    help="M9 fingers under a pad, on tracks --finger-pitch apart and centred on the bump")
parser.add_argument("--finger-pitch", type=float, default=0.0, help="um between the fingers' centres")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Five feed points along each finger under the pad.
FEED_POINTS = 5 * args.fingers
failures = []


def feed_points(path):
    try:
        with open(path, "rb") as toml:
            table = tomllib.load(toml)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL  {path}: {error}")
    table = table.get("power", table)
    return {key.split(".", 1)[1] if "." in key else key: [tuple(point) for point in points]
            for key, points in table.get("sources", {}).items()}


# FEED POINTS
committed = feed_points(args.sources)
written = feed_points(args.flow_sources)
if committed != written:
    failures.append(f"{args.sources} and {args.flow_sources} hold different feed points")
if not committed:
    failures.append(f"{args.sources} holds no feed points")

# DIE
die = None
with open(args.lef) as lef:
    for line in lef:
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match:
            die = (float(match.group(1)), float(match.group(2)))
            break
if die is None:
    sys.exit(f"FAIL  {args.lef}: no SIZE")

# BUMPS
bumps = []
with open(args.bumps) as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        net, layer, x, y = line.split()
        bumps.append((net, layer, float(x), float(y)))
if not bumps:
    failures.append(f"{args.bumps} lists no bump")

# Each bump must hold its own five feed points under its pad, and every feed point must belong to a bump.
half = args.size / 2
claimed = set()
short = []
outside = []
for net, layer, x, y in bumps:
    tracks = [x + args.finger_pitch * (k - (args.fingers - 1) / 2) for k in range(args.fingers)]
    points = [point for point in committed.get(net, [])
              if point[0] == layer and any(abs(point[1] - track) < 1e-6 for track in tracks)
              and abs(point[2] - y) <= half]
    if len(points) != FEED_POINTS:
        short.append(f"{net} ({x:.3f}, {y:.3f}) {len(points)}")
    claimed.update((net, *point) for point in points)
    if x - half < 0 or y - half < 0 or x + half > die[0] or y + half > die[1]:
        outside.append(f"{net} ({x:.3f}, {y:.3f})")
if short:
    failures.append(f"{len(short)} bumps without {FEED_POINTS} feed points under the pad: {', '.join(short[:4])}")
unclaimed = sum(len(points) for points in committed.values()) - len(claimed)
if unclaimed:
    failures.append(f"{unclaimed} feed points belong to no bump")
if outside:
    failures.append(f"{len(outside)} bumps of {args.size:g} um reach past the die of {die[0]:.3f} x {die[1]:.3f} um: "
                    f"{', '.join(outside[:4])}")

with open(args.out, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["net", "x_um", "y_um", "layer", "size_um"])
    for net, layer, x, y in bumps:
        writer.writerow([net, f"{x:.3f}", f"{y:.3f}", layer, f"{args.size:g}"])

counts = {}
for net, *_ in bumps:
    counts[net] = counts.get(net, 0) + 1
for failure in failures:
    print(f"FAIL  {failure}")
print(f"bumps: {len(bumps)} ({', '.join(f'{count} {net}' for net, count in sorted(counts.items()))}), "
      f"{len(claimed)} feed points, die {die[0]:.3f} x {die[1]:.3f} um: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
