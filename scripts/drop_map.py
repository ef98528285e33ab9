"""Draw one rail's static drop over the top as a PNG, from sign-off's ir/NET.voltage.csv.

Sign-off's drop check writes the voltage at every instance's supply terminal. At the top these are the
strip's and the channel's cells, drawn one pixel each, and the eight partitions, whose terminal stands for the
whole partition, so each partition's outline is filled with its terminal's drop. The rail's bumps are drawn as
white squares of their pad's size, the other rails' as grey outlines, and the worst terminal as a white cross.
The scale runs from no drop (dark blue) to the drop limit of the top (red), and the figures stand in the
picture's caption line. Generated pictures are committed with this script (make drop-maps).
"""
import argparse
import csv
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--voltage", required=True, help="sign-off's ir/NET.voltage.csv")
parser.add_argument("--net", required=True)
parser.add_argument("--volts", type=float, required=True, help="the supply; 0 V for ground")
parser.add_argument("--ground", action="store_true", help="the rail is ground: drop is the voltage itself")
parser.add_argument("--limit", type=float, required=True, help="percent of the supply, the top of the scale")
parser.add_argument("--def", dest="def_path", required=True, help="the routed top, for the die and partitions")
parser.add_argument("--partition-size", required=True, help="W,H of a partition in um")
parser.add_argument("--bumps", required=True, help="bump list: net layer x_um y_um")
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"drop_map: FAIL  {message}")


# DIE AND PARTITIONS
die = None
partitions = {}
units = None
with open(args.def_path) as def_file:
    for line in def_file:
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(v) for v in match.groups()]
        match = re.match(r"\s*- (u_bank\d) lpm_bank \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            partitions[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        if line.startswith("PINS") or line.startswith("SPECIALNETS"):
            break
if units is None or die is None or len(partitions) != 8:
    fail(f"{args.def_path}: units {units}, die {die}, {len(partitions)} partitions (8 expected)")
die_w = (die[2] - die[0]) / units
die_h = (die[3] - die[1]) / units
part_w, part_h = (float(v) for v in args.partition_size.split(","))

# TERMINALS
points = []
with open(args.voltage) as voltage_file:
    reader = csv.DictReader(voltage_file)
    for row in reader:
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            fail(f"{args.voltage}: unparsed line {row}")
        drop = volts if args.ground else args.volts - volts
        points.append((row["Instance"], x, y, 100.0 * drop / args.volts))
if not points:
    fail(f"{args.voltage} holds no terminal")
worst = max(points, key=lambda point: point[3])

# RASTER
width = int(die_w * args.scale) + 1
height = int(die_h * args.scale) + 1
bar = 24
image = bytearray(b"\x30\x30\x30" * (width * (height + bar)))


def colour(pct):
    """Dark blue at 0, through cyan, green and yellow, to red at the limit."""
    t = max(0.0, min(1.0, pct / args.limit))
    stops = [(0.0, (20, 20, 120)), (0.25, (0, 150, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 0)),
             (1.0, (220, 20, 20))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def put(px, py, rgb):
    if 0 <= px < width and 0 <= py < height + bar:
        i = 3 * (py * width + px)
        image[i:i + 3] = bytes(rgb)


def pixel(x_um, y_um):
    return int(x_um * args.scale), height - 1 - int(y_um * args.scale)


def box(x0, y0, x1, y1, rgb, fill=True):
    px0, py1 = pixel(x0, y0)
    px1, py0 = pixel(x1, y1)
    for py in range(py0, py1 + 1):
        for px in range(px0, px1 + 1):
            if fill or py in (py0, py1) or px in (px0, px1):
                put(px, py, rgb)


for name, x, y, pct in points:
    if name in partitions:
        px, py = partitions[name]
        box(px / units, py / units, px / units + part_w, py / units + part_h, colour(pct))
for name, x, y, pct in points:
    if name not in partitions:
        put(*pixel(x, y), colour(pct))
for name, (px, py) in partitions.items():
    box(px / units, py / units, px / units + part_w, py / units + part_h, (200, 200, 200), fill=False)

with open(args.bumps) as bump_file:
    bumps = [line.split() for line in bump_file if line.strip() and not line.startswith("#")]
if not bumps:
    fail(f"{args.bumps} lists no bump")
half = args.pad / 2
own = 0
for net, _layer, x, y in bumps:
    x, y = float(x), float(y)
    if net == args.net:
        own += 1
        box(x - half, y - half, x + half, y + half, (255, 255, 255), fill=False)
        box(x - 1.5, y - 1.5, x + 1.5, y + 1.5, (255, 255, 255))
    else:
        box(x - half, y - half, x + half, y + half, (110, 110, 110), fill=False)
if own == 0:
    fail(f"{args.bumps} lists no {args.net} bump")

wx, wy = pixel(worst[1], worst[2])
for d in range(-12, 13):
    for w in (-1, 0, 1):
        put(wx + d, wy + w, (255, 255, 255))
        put(wx + w, wy + d, (255, 255, 255))

# Scale bar along the foot: 0% at the left, the limit at the right.
for px in range(width):
    rgb = colour(args.limit * px / (width - 1))
    for py in range(height + 6, height + bar - 4):
        put(px, py, rgb)


def png(path, data, w, h):
    raw = b"".join(b"\x00" + bytes(data[3 * w * row:3 * w * (row + 1)]) for row in range(h))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", w, h, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


png(args.out, image, width, height + bar)
print(f"drop_map: {args.net}: {len(points)} terminals, {own} bumps, worst {worst[3]:.3f}% "
      f"({worst[3] * args.volts * 10:.2f} mV) at {worst[0]} ({worst[1]:.3f}, {worst[2]:.3f}) um; "
      f"scale 0 to {args.limit}%; {args.out}")
