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


def supply_straps(statements, units):
    for statement in statements:
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "+ SPECIAL" not in statement:
            continue

        # Place each port's shapes and join those of one strap
        columns = {}
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", port)
            if not place or place.group(3) != "N":
                sys.exit(f"pin_order: a port of {name.group(1)} is not placed upright")
            x0, y0 = float(place.group(1)), float(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                key = (layer, (x0 + float(x1)) / units, (x0 + float(x2)) / units)
                columns.setdefault(key, []).append(((y0 + float(y1)) / units, (y0 + float(y2)) / units))
        for (layer, x1, x2), spans in columns.items():
            yield name.group(1), layer, x1, min(low for low, _ in spans), x2, max(high for _, high in spans)


def edge_of(x, y, die):
    left, bottom, right, top = die
    distances = {"north": top - y, "east": right - x, "south": y - bottom, "west": x - left}
    return min(distances, key=distances.get)


def read_pins(path):
    level = None
    pins = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if line.startswith("# ") and level is None:
                level = words[1]
            elif len(words) == 6 and words[2] in EDGES:
                pins.append((words[0], words[2], words[3], float(words[4]), float(words[5])))
    if level is None or not pins:
        sys.exit(f"pin_order: {path} holds no pins")
    return level, pins


def bus_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_table(paths):
    print(".. list-table::\n   :header-rows: 1\n   :widths: 12 8 19 6 22 25 8\n")
    print("   * - Level\n     - Edge\n     - Port\n     - Bits\n     - Span along the edge (µm)\n"
          "     - Order from the west or south end\n     - Layer")
    for path in paths:
        level, pins = read_pins(path)
        for edge in EDGES:
            on_edge = [pin for pin in pins if pin[1] == edge]
            coordinate = 3 if edge in ("north", "south") else 4
            axis = "x" if coordinate == 3 else "y"
            groups = {}
            for position, pin in enumerate(on_edge):
                groups.setdefault(bus_of(pin[0])[0], []).append((position, pin))

            # Describe each port or bus, from the start of the edge
            for bus, members in sorted(groups.items(), key=lambda item: item[1][0][1][coordinate]):
                places = [pin[coordinate] for _, pin in members]
                bits = [bus_of(pin[0])[1] for _, pin in members]
                layers = sorted({pin[2] for _, pin in members})
                positions = [position for position, _ in members]
                together = positions[-1] - positions[0] == len(positions) - 1
                if bits[0] is None:
                    name, order = f"``{bus}``", ""
                else:
                    name = f"``{bus}[{max(bits)}:{min(bits)}]``"
                    steps = {second - first for first, second in zip(bits, bits[1:])}
                    ends = f"bit {bits[0]} first, bit {bits[-1]} last"
                    if not together:
                        order = f"{ends}, among other pins"
                    elif steps <= {1} or steps <= {-1}:
                        order = f"{ends}, in bit order"
                    else:
                        order = f"{ends}, in any order"
                span = f"{axis} = {places[0]:,.2f}" if len(places) == 1 else \
                    f"{axis} = {min(places):,.2f} to {max(places):,.2f}"
                cells = [f"``{level}``", edge, name, str(len(members)), span, order, ", ".join(layers)]
                print("\n".join(f"   {'*' if index == 0 else ' '} - {cell}".rstrip() for index, cell in enumerate(cells)))


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--table":
        write_table(sys.argv[2:])
        return
    if len(sys.argv) != 4:
        sys.exit("usage: pin_order.py LEVEL DEF OUT, or pin_order.py --table PINS...")
    level, def_file, out_file = sys.argv[1:]
    units, die, statements = read_def(def_file)

    # Sort each edge from south to north or from west to east
    rows = []
    for name, direction, layer, x, y in signal_pins(statements, units):
        edge = edge_of(x, y, die)
        along = x if edge in ("north", "south") else y
        rows.append((EDGES.index(edge), along, name, direction, edge, layer, x, y))
    rows.sort()

    # Sort the supply straps from west to east
    straps = sorted(supply_straps(statements, units), key=lambda strap: (strap[2], strap[0]))
    if not straps:
        sys.exit(f"pin_order: {def_file} has no supply pins")

    with open(out_file, "w") as file:
        file.write(f"# {level} pins, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um\n")
        file.write("# signal pins: positions are the pin centers in um from the die's lower left corner\n")
        file.write(f"{'port':<20} {'direction':<9} {'edge':<5} {'layer':<6} {'x':>9} {'y':>9}\n")
        for _, _, name, direction, edge, layer, x, y in rows:
            file.write(f"{name:<20} {direction:<9} {edge:<5} {layer:<6} {x:9.3f} {y:9.3f}\n")
        file.write("# supply pins: straps in um from the die's lower left corner\n")
        file.write(f"{'net':<20} {'layer':<9} {'x1':>9} {'x2':>9} {'y1':>9} {'y2':>9}\n")
        for net, layer, x1, y1, x2, y2 in straps:
            file.write(f"{net:<20} {layer:<9} {x1:9.3f} {x2:9.3f} {y1:9.3f} {y2:9.3f}\n")

    counts = {edge: sum(1 for row in rows if row[4] == edge) for edge in EDGES}
    nets = {net: sum(1 for strap in straps if strap[0] == net) for net in sorted({strap[0] for strap in straps})}
    print(f"pin_order: {level} {len(rows)} signal pins,", ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
          + ";", ", ".join(f"{count} {net} straps" for net, count in nets.items()))


if __name__ == "__main__":
    main()
