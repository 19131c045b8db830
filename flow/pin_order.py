#!/usr/bin/env python3
"""Pin order of a level from its DEF"""

import re
import sys

EDGES = ("north", "east", "south", "west")


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    return units, die, pins.split(";")


def signal_pins(statements, units):
    for statement in statements:
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "+ SPECIAL" in statement:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1).lower()
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
        if not layer or not place:
            sys.exit(f"pin_order: {name.group(1)} is not placed")
        if place.group(3) != "N":
            sys.exit(f"pin_order: {name.group(1)} is turned {place.group(3)}")

        # Take the shape's middle
        x1, y1, x2, y2 = (float(value) for value in layer.groups()[1:])
        x = (float(place.group(1)) + (x1 + x2) / 2) / units
        y = (float(place.group(2)) + (y1 + y2) / 2) / units
        yield name.group(1), direction, layer.group(1), x, y


def edge_of(x, y, die):
    left, bottom, right, top = die
    distances = {"north": top - y, "east": right - x, "south": y - bottom, "west": x - left}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_order.py LEVEL DEF OUT")
    level, def_file, out_file = sys.argv[1:]
    units, die, statements = read_def(def_file)

    # Sort each edge from south to north or from west to east
    rows = []
    for name, direction, layer, x, y in signal_pins(statements, units):
        edge = edge_of(x, y, die)
        along = x if edge in ("north", "south") else y
        rows.append((EDGES.index(edge), along, name, direction, edge, layer, x, y))
    rows.sort()

    with open(out_file, "w") as file:
        file.write(f"# {level} signal pins, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um\n")
        file.write("# positions are the pin centers in um from the die's lower left corner\n")
        file.write("# VDD and VSS are the TopMetal1 straps in the LEF abstract\n")
        file.write(f"{'port':<20} {'direction':<9} {'edge':<5} {'layer':<6} {'x':>9} {'y':>9}\n")
        for _, _, name, direction, edge, layer, x, y in rows:
            file.write(f"{name:<20} {direction:<9} {edge:<5} {layer:<6} {x:9.3f} {y:9.3f}\n")

    counts = {edge: sum(1 for row in rows if row[4] == edge) for edge in EDGES}
    print(f"pin_order: {level} {len(rows)} pins,", ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))


if __name__ == "__main__":
    main()
