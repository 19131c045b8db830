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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_lef")
    parser.add_argument("new_lef")
    parser.add_argument("--old-pins", help="the older release's pin order table")
    parser.add_argument("--new-pins", help="the newer release's pin order table")
    args = parser.parse_args()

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
