# Clock gates and their registers

import collections
import math
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: gate_places.py ROUTED_DEF")
text = open(sys.argv[1]).read()

# Read the units, the cells and the nets
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
components = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
if not units or not components:
    sys.exit(f"gate_places: no units or components in {sys.argv[1]}")
dbu = int(units.group(1))
cells = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \)", components, re.M):
    cells[match.group(1)] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)

output_net = {}
net_pins = collections.defaultdict(list)
for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))+)", text[text.find("\nNETS"):], re.M):
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    net_pins[match.group(1)] = pins
    for cell, pin in pins:
        if pin in ("X", "GCLK"):
            output_net[(cell, pin)] = match.group(1)

# Follow each register group's gate through its tree to the clock pins
# The dividers' gates make clocks of their own and are left out.
rows = []
for name, (master, x, y) in cells.items():
    if not master.startswith("sg13g2_slgcp") or re.search(r"u_(acc|smp|active)_gate", name):
        continue
    places = []
    pending = [output_net.get((name, "GCLK"))]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for cell, pin in net_pins[net]:
            if cell == "PIN":
                continue
            if pin == "A" and cells[cell][0].startswith("sg13g2_buf"):
                pending.append(output_net.get((cell, "X")))
            elif pin in ("CLK", "GATE", "GATE_N"):
                places.append(cells[cell][1:])
    if not places:
        continue
    centre_x = sum(place[0] for place in places) / len(places)
    centre_y = sum(place[1] for place in places) / len(places)
    distance = math.hypot(x - centre_x, y - centre_y)
    spread = max(math.hypot(place[0] - centre_x, place[1] - centre_y) for place in places)
    rows.append((name, len(places), distance, spread))

# Report the farthest gates
if not rows:
    sys.exit("gate_places: no register clock gates found")
rows.sort(key=lambda row: -row[2])
median = sorted(row[2] for row in rows)[len(rows) // 2]
print(f"gate_places: {len(rows)} gates, farthest {rows[0][2]:.1f} um and median {median:.1f} um "
      "from the centroid of their registers")
for name, count, distance, spread in rows[:5]:
    print(f"gate_places:   {name} {count} registers, {distance:.1f} um from their centroid, "
          f"which they lie within {spread:.1f} um of")
