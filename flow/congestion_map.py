# Congestion map of a global route

import argparse
import math
import os
import re
import struct
import sys
import zlib

MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# Take preferred directions from the technology LEF, because the DEF has tracks both ways on every layer
VERTICAL = {"Metal2", "Metal4"}
BLOCKED = {"Metal2", "Metal3", "Metal4"}
ADJUST = {"Metal2": 0.35, "Metal3": 0.30, "Metal4": 0.05, "Metal5": 0.10}
SCALE = 3


def fail(message):
    sys.exit("congestion_map: error: " + message)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


# Count tracks at or above low and below high
def tracks_between(track, low, high):
    start, count, step = track
    first = max(0, math.ceil((low - start) / step))
    last = min(count - 1, math.ceil((high - start) / step) - 1)
    return max(0, last - first + 1)


# Shade from dark blue through green and yellow to red, magenta above 110%
def color(usage):
    if usage > 1.1:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 110)), (0.4, (0, 170, 60)), (0.7, (240, 220, 0)), (1.0, (220, 0, 0))]
    usage = min(usage, 1.0)
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if usage <= high:
            weight = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_color, high_color))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


# Read the arguments
parser = argparse.ArgumentParser(prog="congestion_map.py")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("guide_file", metavar="GUIDE")
parser.add_argument("png_file", metavar="PNG")
parser.add_argument("--adjust", nargs="+", action="extend", default=[], metavar="LAYER=FRACTION")
parser.add_argument("--regions", metavar="FILE")
parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                  "ihp-sg13g2/libs.ref/sg13g2_sram/lef", MACRO + ".lef"))
arguments = parser.parse_args()
adjust = dict(ADJUST)
for item in arguments.adjust:
    layer, _, fraction = item.partition("=")
    if layer not in ADJUST or not re.fullmatch(r"[01]?\.?\d*", fraction) or not 0 <= float(fraction or 2) < 1:
        fail("bad --adjust " + item)
    adjust[layer] = float(fraction)

# Read the macro size
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", read(arguments.lef), re.M)
if not size:
    fail("no SIZE in " + arguments.lef)

# Read the die, tracks and gcell grid
text = read(arguments.def_file)
units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not units or not die:
    fail("no UNITS or DIEAREA in " + arguments.def_file)
units = int(units.group(1))
die = [int(value) for value in die.groups()]
tracks = {}
for axis, start, count, pitch, layer in re.findall(r"^\s*TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
    tracks[(layer, axis)] = (int(start), int(count), int(pitch))
for layer in LAYERS:
    if (layer, "X" if layer in VERTICAL else "Y") not in tracks:
        fail("no preferred-direction TRACKS for %s in %s" % (layer, arguments.def_file))

# Take the gcell size from GCELLGRID, or else the 7.2 um gcells of the slice
grid = dict(re.findall(r"^\s*GCELLGRID ([XY]) -?\d+ DO \d+ STEP (\d+)", text, re.M))
step = (int(grid.get("X", 7.2 * units)), int(grid.get("Y", 7.2 * units)))
columns, rows = (max(1, (die[2 + axis] - die[axis]) // step[axis]) for axis in (0, 1))


# Find gcell edges, with the die's remainder in the last gcell
def edge(index, axis):
    return die[2 + axis] if index == (columns, rows)[axis] else die[axis] + index * step[axis]


# Find the macros
macros = []
section = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.M | re.S)
pattern = r"^\s*-\s+(\S+)\s+%s\b[^;]*?\b(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)" % MACRO
for name, x, y, orientation in re.findall(pattern, section.group(0) if section else "", re.M):
    width, height = (round(float(value) * units) for value in size.groups())
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((name, int(x), int(y), int(x) + width, int(y) + height))
macros.sort(key=lambda macro: macro[2])

# Take the halo from the placement blockages around the macros
ends = {macro[0]: macro[3] for macro in macros}
blockages = re.findall(r"PLACEMENT .*?COMPONENT (\S+) RECT \( \S+ \S+ \) \( (-?\d+) \S+ \)", text)
halo = max([int(x2) - ends[name] for name, x2 in blockages if name in ends], default=0)
print("congestion_map: %s die %.2f x %.2f um, %d x %d gcells, %d macros, halo %.2f um"
      % (arguments.def_file, (die[2] - die[0]) / units, (die[3] - die[1]) / units, columns, rows, len(macros), halo / units))

# Count the capacity of each gcell and layer
# The SRAM blocks Metal2 to Metal4 and leaves Metal5 open. A gcell partly over it loses its blocked
# tracks in proportion to the covered length.
capacity = {layer: [0.0] * (columns * rows) for layer in LAYERS}
for layer in LAYERS:
    across = 0 if layer in VERTICAL else 1
    track = tracks[(layer, "X" if layer in VERTICAL else "Y")]
    for row in range(rows):
        for column in range(columns):
            low = (edge(column, 0), edge(row, 1))
            high = (edge(column + 1, 0), edge(row + 1, 1))
            free = tracks_between(track, low[across], high[across])
            for macro in macros if layer in BLOCKED else []:
                start = (max(low[0], macro[1]), max(low[1], macro[2]))
                end = (min(high[0], macro[3]), min(high[1], macro[4]))
                if end[0] > start[0] and end[1] > start[1]:
                    covered = (end[1 - across] - start[1 - across]) / (high[1 - across] - low[1 - across])
                    free -= tracks_between(track, start[across], end[across]) * covered
            capacity[layer][row * columns + column] = free * (1 - adjust[layer])

# Read the guides and count distinct nets per gcell and layer
demand = {layer: [0] * (columns * rows) for layer in LAYERS}
nets = 0
state = "name"
for number, line in enumerate(read(arguments.guide_file).splitlines(), 1):
    fields = line.split()
    where = "%s:%d" % (arguments.guide_file, number)
    if state == "name" and len(fields) == 1 and fields[0] not in "()":
        state = "open"
    elif state == "open" and fields == ["("]:
        covered = {layer: set() for layer in LAYERS}
        state = "box"
    elif state == "box" and fields == [")"]:
        for layer in LAYERS:
            for index in covered[layer]:
                demand[layer][index] += 1
        nets += 1
        state = "name"
    elif state == "box" and len(fields) == 5 and all(re.fullmatch(r"-?\d+", value) for value in fields[:4]):
        x1, y1, x2, y2 = (int(value) for value in fields[:4])
        layer = fields[4]
        if (layer, "X") not in tracks and (layer, "Y") not in tracks:
            fail("%s: unknown layer %s" % (where, layer))
        if layer not in LAYERS:
            continue
        if x2 <= x1 or y2 <= y1 or x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            fail("%s: box outside the die or empty" % where)
        first = ((x1 - die[0]) // step[0], (y1 - die[1]) // step[1])
        last = (min(columns - 1, (x2 - 1 - die[0]) // step[0]), min(rows - 1, (y2 - 1 - die[1]) // step[1]))
        for row in range(min(first[1], rows - 1), last[1] + 1):
            covered[layer].update(range(row * columns + min(first[0], columns - 1), row * columns + last[0] + 1))
    else:
        fail("%s: cannot parse %r" % (where, line))
if state != "name":
    fail("%s: unterminated net at end of file" % arguments.guide_file)
if nets == 0:
    fail("%s: no nets" % arguments.guide_file)
print("congestion_map: %s %d nets" % (arguments.guide_file, nets))

# Work out the usage of each gcell
totals = [sum(capacity[layer][index] for layer in LAYERS) for index in range(columns * rows)]
usage = [sum(demand[layer][index] for layer in LAYERS) / total if total > 0 else None for index, total in enumerate(totals)]

# Define the regions in um from the file or from the macros
regions = {"die": [(die[0], die[1], die[2], die[3])]}
if arguments.regions:
    regions = {}
    for number, line in enumerate(read(arguments.regions).splitlines(), 1):
        found = re.fullmatch(r"\s*(\S.*?)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*", line)
        if found:
            regions.setdefault(found.group(1), []).append(tuple(round(float(value) * units) for value in found.groups()[1:]))
        elif line.strip() and not line.lstrip().startswith("#"):
            fail("%s:%d: expected NAME X1 Y1 X2 Y2" % (arguments.regions, number))
elif macros:
    west, east = min(macro[1] for macro in macros), max(macro[3] for macro in macros)
    gaps = [(west, lower[4], east, upper[2]) for lower, upper in zip(macros, macros[1:])]
    middle = len(macros) // 2 - 1 if len(macros) % 2 == 0 else None
    bands = [gap for index, gap in enumerate(gaps) if index != middle]
    for index, band in enumerate(reversed(bands)):
        regions["band %d" % index] = [band]
    regions["east column"] = [(east + halo, die[1], die[2], die[3])]
    if middle is not None:
        regions["middle gap"] = [gaps[middle]]
    regions["macro column over macros"] = [macro[1:] for macro in macros]

# Summarize each region by the gcells whose centres lie in it
print("congestion_map: %-26s %7s %7s %7s %7s %9s" % ("region", "gcells", "mean", "p95", "max", "over100"))
for name, rectangles in regions.items():
    values = []
    for row in range(rows):
        y = (edge(row, 1) + edge(row + 1, 1)) / 2
        for column in range(columns):
            x = (edge(column, 0) + edge(column + 1, 0)) / 2
            inside = any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in rectangles)
            if inside and usage[row * columns + column] is not None:
                values.append(usage[row * columns + column])
    if not values:
        print("congestion_map: %-26s %7d" % (name, 0))
        continue
    values.sort()
    print("congestion_map: %-26s %7d %6.1f%% %6.1f%% %6.1f%% %9d"
          % (name, len(values), 100 * sum(values) / len(values), 100 * values[math.ceil(0.95 * len(values)) - 1],
             100 * values[-1], sum(value > 1 for value in values)))

# Report the tightest gcell
tightest = max((index for index in range(columns * rows) if usage[index] is not None), key=lambda index: usage[index])
column, row = tightest % columns, tightest // columns
print("congestion_map: tightest gcell (%.2f %.2f) (%.2f %.2f) um usage %.1f%%, %s"
      % (edge(column, 0) / units, edge(row, 1) / units, edge(column + 1, 0) / units, edge(row + 1, 1) / units,
         100 * usage[tightest],
         ", ".join("%s %d/%.1f" % (layer, demand[layer][tightest], capacity[layer][tightest]) for layer in LAYERS)))

# Paint one block per gcell with north at the top
width, height = columns * SCALE, rows * SCALE
pixels = [bytearray(width * 3) for _ in range(height)]
for row in range(rows):
    for column in range(columns):
        value = usage[row * columns + column]
        shade = bytes(color(value) if value is not None else (0, 0, 0)) * SCALE
        for line in range(SCALE):
            pixels[height - 1 - row * SCALE - line][column * SCALE * 3:(column + 1) * SCALE * 3] = shade

# Outline the macros in grey
for name, x1, y1, x2, y2 in macros:
    left, right = (min(width - 1, round((x - die[0]) / step[0] * SCALE)) for x in (x1, x2))
    top, bottom = (height - 1 - min(height - 1, round((y - die[1]) / step[1] * SCALE)) for y in (y2, y1))
    for x in range(left, right + 1):
        pixels[top][x * 3:x * 3 + 3] = pixels[bottom][x * 3:x * 3 + 3] = b"\xa0\xa0\xa0"
    for y in range(top, bottom + 1):
        pixels[y][left * 3:left * 3 + 3] = pixels[y][right * 3:right * 3 + 3] = b"\xa0\xa0\xa0"

# Write the PNG
raw = b"".join(b"\x00" + bytes(line) for line in pixels)
os.makedirs(os.path.dirname(os.path.abspath(arguments.png_file)), exist_ok=True)
with open(arguments.png_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
print("congestion_map: wrote %s (%d x %d px, %d px per gcell)" % (arguments.png_file, width, height, SCALE))
