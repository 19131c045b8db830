# Abstracts of two releases

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"compare_abstracts: {text}", flush=True)


# Read one abstract
def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"compare_abstracts: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise SystemExit(f"compare_abstracts: no SIZE in {path}")
    pins = {}
    order = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        name, block = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(round(float(value), 3) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", sorted(shapes))
        order.append(name)
    if not pins:
        raise SystemExit(f"compare_abstracts: no pins in {path}")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, order


# Read a pin order table
def read_order(path):
    rows = [line.split() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not rows:
        raise SystemExit(f"compare_abstracts: no rows in {path}")
    return rows


# The die of a pin order table, from its first line
def table_die(path):
    die = re.search(r"die (\S+) x (\S+) um", Path(path).read_text().splitlines()[0])
    if not die:
        raise SystemExit(f"compare_abstracts: no die in the first line of {path}")
    return float(die.group(1)), float(die.group(2))


# A shape as seen from the edge it stands on
# On a derivative outline a shape keeps its layer and size, and its place along the north or south edge;
# a shape on the north edge keeps its distance from that edge; a strap from the south to the north edge
# keeps its x; shapes on the west and east edges keep their distance from the edge, and their order along
# it is compared apart. Any other shape keeps its place.
def edge_form(shape, size):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    south, north = abs(y1) < 0.001, abs(y2 - height) < 0.001
    west, east = abs(x1) < 0.001, abs(x2 - width) < 0.001
    if south and north:
        return (layer, "strap", x1, x2)
    if north:
        return (layer, "north", x1, x2, round(height - y1, 3))
    if south:
        return (layer, "south", x1, x2, y2)
    if west:
        return (layer, "west", x2, round(y2 - y1, 3))
    if east:
        return (layer, "east", round(width - x1, 3), round(y2 - y1, 3))
    return (layer, "inside", x1, y1, x2, y2)


# Pins on the west and east edges, from south to north
def side_order(pins, size):
    order = {}
    for name, (_, _, shapes) in pins.items():
        for shape in shapes:
            form = edge_form(shape, size)
            if form[1] in ("west", "east"):
                order.setdefault(form[1], []).append((shape[2], name))
    return {edge: [name for _, name in sorted(names)] for edge, names in order.items()}


# Compare two abstracts of a derivative outline
def compare_derivative(args, outline, faults):
    old_name, old_size, old_pins, old_order = read_lef(args.old_lef)
    new_name, new_size, new_pins, new_order = read_lef(args.new_lef)
    if old_name != new_name:
        faults.append(f"cell {old_name} became {new_name}")
    if abs(new_size[0] - outline[0]) > 0.001 or abs(new_size[1] - outline[1]) > 0.001:
        faults.append(f"outline {new_size[0]:g} x {new_size[1]:g} um is not the planned "
                      f"{outline[0]:g} x {outline[1]:g} um")
    else:
        say(f"{new_name}: outline {old_size[0]:g} x {old_size[1]:g} um became the planned "
            f"{new_size[0]:g} x {new_size[1]:g} um")

    # Names, directions, edges, sizes and places along the edges
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} is gone")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} is new")
    shared = sorted(set(old_pins) & set(new_pins))
    moved = []
    for name in shared:
        old_direction, old_use, old_shapes = old_pins[name]
        new_direction, new_use, new_shapes = new_pins[name]
        old_forms = sorted(edge_form(shape, old_size) for shape in old_shapes)
        new_forms = sorted(edge_form(shape, new_size) for shape in new_shapes)
        if (old_direction, old_use, old_forms) != (new_direction, new_use, new_forms):
            moved.append(name)
            faults.append(f"pin {name} differs: {old_direction} {old_forms[:2]} against {new_direction} {new_forms[:2]}")
    shapes = sum(len(old_pins[name][2]) for name in shared)
    say(f"{new_name}: {len(shared)} pins in both, {shapes} shapes, {len(moved)} differ in edge, size or place "
        f"along the edge")

    # Order along the west and east edges, whose pins are spread over the new length
    old_sides = side_order(old_pins, old_size)
    new_sides = side_order(new_pins, new_size)
    for edge in sorted(set(old_sides) | set(new_sides)):
        if old_sides.get(edge) != new_sides.get(edge):
            faults.append(f"the {edge} edge lists its pins in another order")
        else:
            say(f"{new_name}: {len(new_sides[edge])} pins on the {edge} edge in the same order")
    if old_order != new_order:
        faults.append("the abstracts list their pins in another order")

    # Pin order tables: same rows in the same order, places compared as for the shapes
    if args.old_pins and args.new_pins:
        old_die, new_die = table_die(args.old_pins), table_die(args.new_pins)
        if abs(new_die[1] - outline[1]) > 0.001 or abs(new_die[0] - outline[0]) > 0.001:
            faults.append(f"the pin order table's die {new_die[0]:g} x {new_die[1]:g} um is not the planned outline")

        def table_form(row, die):
            if len(row) == 6 and row[2] in ("north", "south", "west", "east"):
                port, direction, edge, layer, x, y = row[0], row[1], row[2], row[3], float(row[4]), float(row[5])
                place = {"north": (x, round(die[1] - y, 3)), "south": (x, y),
                         "west": (x,), "east": (round(die[0] - x, 3),)}[edge]
                return (port, direction, edge, layer) + place
            if len(row) == 6 and row[0] in ("VDD", "VSS"):
                net, layer, x1, x2, y1, y2 = row[0], row[1], *(float(value) for value in row[2:])
                return (net, layer, x1, x2, y1, round(die[1] - y2, 3))
            return tuple(row)

        old_rows = [table_form(row, old_die) for row in read_order(args.old_pins)]
        new_rows = [table_form(row, new_die) for row in read_order(args.new_pins)]
        if old_rows != new_rows:
            changed = sum(1 for a, b in zip(old_rows, new_rows) if a != b) + abs(len(old_rows) - len(new_rows))
            first = next((f"{a} against {b}" for a, b in zip(old_rows, new_rows) if a != b), "")
            faults.append(f"pin order tables differ in {changed} of {len(old_rows)} rows: {first}")
        else:
            say(f"{new_name}: pin order table of {len(new_rows)} rows the same in edge, order and place along "
                f"the edge")
    return new_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_lef")
    parser.add_argument("new_lef")
    parser.add_argument("--old-pins", help="the older release's pin order table")
    parser.add_argument("--new-pins", help="the newer release's pin order table")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a derivative's planned outline in um: the newer abstract must have it, and its pins "
                             "keep their names, edges, order and places along the north and south edges")
    args = parser.parse_args()

    if args.outline:
        faults = []
        name = compare_derivative(args, args.outline, faults)
        for fault in faults:
            say(f"FAIL {fault}")
        if faults:
            say(f"{name}: FAILED with {len(faults)} differences")
            sys.exit(1)
        say(f"{name}: PASSED, planned outline, and pins in the same edges, order and places along the edges")
        return

    old_name, old_size, old_pins, old_order = read_lef(args.old_lef)
    new_name, new_size, new_pins, new_order = read_lef(args.new_lef)
    faults = []

    # Compare cell and outline
    if old_name != new_name:
        faults.append(f"cell {old_name} became {new_name}")
    if old_size != new_size:
        faults.append(f"outline {old_size[0]:g} x {old_size[1]:g} um became {new_size[0]:g} x {new_size[1]:g} um")
    else:
        say(f"{new_name}: outline {new_size[0]:g} x {new_size[1]:g} um in both")

    # Compare pins and their shapes
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} is gone")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} is new")
    shared = sorted(set(old_pins) & set(new_pins))
    moved = [name for name in shared if old_pins[name] != new_pins[name]]
    for name in moved:
        faults.append(f"pin {name} differs: {old_pins[name][:2]} {old_pins[name][2][:2]} against "
                      f"{new_pins[name][:2]} {new_pins[name][2][:2]}")
    shapes = sum(len(old_pins[name][2]) for name in shared)
    say(f"{new_name}: {len(shared)} pins in both, {shapes} shapes, {len(moved)} differ")

    # Compare pin order
    if old_order != new_order:
        faults.append("the abstracts list their pins in another order")
    if args.old_pins and args.new_pins:
        old_rows = read_order(args.old_pins)
        new_rows = read_order(args.new_pins)
        if old_rows != new_rows:
            changed = sum(1 for a, b in zip(old_rows, new_rows) if a != b) + abs(len(old_rows) - len(new_rows))
            faults.append(f"pin order tables differ in {changed} of {len(old_rows)} rows")
        else:
            say(f"{new_name}: pin order table of {len(new_rows)} rows the same")

    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"{new_name}: FAILED with {len(faults)} differences")
        sys.exit(1)
    say(f"{new_name}: PASSED, outline, pins and pin order unchanged")


if __name__ == "__main__":
    main()
