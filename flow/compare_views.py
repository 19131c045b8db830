#!/usr/bin/env python3
"""Hand-off views against the routed level and its sign-off"""

import argparse
import math
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")
SUPPLIES = ("VDD", "VSS")
STRAP_LAYER = "TopMetal1"

# Positions must agree to the database grid, one nanometre
TOLERANCE_UM = 0.001


def say(text):
    print(f"compare_views: {text}", flush=True)


class Findings:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        say(f"FAIL {text}")


def edge_of(x, y, die):
    left, bottom, right, top = die
    distances = {"north": top - y, "east": right - x, "south": y - bottom, "west": x - left}
    return min(distances, key=distances.get)


# LEF abstract

def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"compare_views: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        raise SystemExit(f"compare_views: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        name, block = match.groups()
        use = re.search(r"USE (\S+) ;", block)
        direction = re.search(r"DIRECTION (\S+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


# Routed DEF

def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)

    # Take each signal pin's shape on its placed location
    pins = {}
    for statement in pins_section.split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "+ SPECIAL" in statement:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
        if not layer or not place:
            raise SystemExit(f"compare_views: DEF pin {name.group(1)} is not placed")
        if place.group(3) != "N":
            raise SystemExit(f"compare_views: DEF pin {name.group(1)} is turned {place.group(3)}")
        x0, y0 = float(place.group(1)), float(place.group(2))
        x1, y1, x2, y2 = (float(value) for value in layer.groups()[1:])
        pins[name.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "shape": (layer.group(1), (x0 + x1) / units, (y0 + y1) / units, (x0 + x2) / units, (y0 + y2) / units),
        }

    # Collect the supply stripes on the strap layer
    straps = {net: [] for net in SUPPLIES}
    if special:
        for block in re.split(r"^\s*- ", special.group(1), flags=re.M):
            net = block.split(None, 1)[0] if block.strip() else ""
            if net not in straps:
                continue
            for segment in re.finditer(
                    rf"(?:ROUTED|NEW) {STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)",
                    block):
                width = float(segment.group(1)) / units
                xa, ya, xb, yb = segment.groups()[1:]
                xb = xa if xb == "*" else xb
                yb = ya if yb == "*" else yb
                xa, ya, xb, yb = (float(value) / units for value in (xa, ya, xb, yb))
                straps[net].append((min(xa, xb) - width / 2, max(xa, xb) + width / 2, min(ya, yb), max(ya, yb)))
    return {"design": design, "die": die, "pins": pins, "straps": straps}


def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1] + TOLERANCE_UM:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(span) for span in merged]


def vertical_straps(rects):
    columns = {}
    for x1, x2, y1, y2 in rects:
        columns.setdefault((round(x1, 3), round(x2, 3)), []).append((y1, y2))
    return {column: merge_spans(spans) for column, spans in columns.items()}


def compare_abstract(level, lef, routed, findings):
    say(f"{level}: abstract {lef['name']} against the routed DEF of {routed['design']}")
    if lef["name"] != level or routed["design"] != level:
        findings.fault(f"abstract {lef['name']} and DEF {routed['design']} are not both {level}")

    # Compare the outline
    left, bottom, right, top = routed["die"]
    width, height = right - left, top - bottom
    lef_width, lef_height = lef["size"]
    if abs(lef_width - width) > TOLERANCE_UM or abs(lef_height - height) > TOLERANCE_UM \
            or any(abs(value) > TOLERANCE_UM for value in lef["origin"]) \
            or abs(left) > TOLERANCE_UM or abs(bottom) > TOLERANCE_UM:
        findings.fault(f"outline: abstract {lef_width:g} x {lef_height:g} um, DEF {width:g} x {height:g} um")
    else:
        say(f"{level}: outline {width:g} x {height:g} um in both")

    # Compare every signal pin: side, layer and shape
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(routed["pins"]) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(routed["pins"]))
    for name in missing:
        findings.fault(f"pin {name} is in the DEF and not in the abstract")
    for name in extra:
        findings.fault(f"pin {name} is in the abstract and not in the DEF")
    matched = 0
    for name in sorted(set(routed["pins"]) & set(lef_signals)):
        layer, x1, y1, x2, y2 = routed["pins"][name]["shape"]
        shapes = lef_signals[name]["shapes"]
        if len(shapes) != 1:
            findings.fault(f"pin {name} has {len(shapes)} shapes in the abstract, the DEF one")
            continue
        lef_layer, a1, b1, a2, b2 = shapes[0]
        lef_edge = edge_of((a1 + a2) / 2, (b1 + b2) / 2, routed["die"])
        def_edge = edge_of((x1 + x2) / 2, (y1 + y2) / 2, routed["die"])
        if lef_layer != layer:
            findings.fault(f"pin {name} on {lef_layer} in the abstract, {layer} in the DEF")
        elif lef_edge != def_edge:
            findings.fault(f"pin {name} on the {lef_edge} edge in the abstract, {def_edge} in the DEF")
        elif max(abs(a1 - x1), abs(b1 - y1), abs(a2 - x2), abs(b2 - y2)) > TOLERANCE_UM:
            findings.fault(f"pin {name} at ({(a1 + a2) / 2:.3f}, {(b1 + b2) / 2:.3f}) in the abstract, "
                           f"({(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f}) in the DEF")
        elif lef_signals[name]["direction"] != routed["pins"][name]["direction"]:
            findings.fault(f"pin {name} is {lef_signals[name]['direction']} in the abstract, "
                           f"{routed['pins'][name]['direction']} in the DEF")
        else:
            matched += 1
    say(f"{level}: {matched} of {len(routed['pins'])} signal pins agree in side, layer and position")

    # Compare the supply straps with the routed stripes
    for net in SUPPLIES:
        pin = lef["pins"].get(net)
        if pin is None:
            findings.fault(f"supply {net} is not a pin of the abstract")
            continue
        other_layers = sorted({shape[0] for shape in pin["shapes"] if shape[0] != STRAP_LAYER})
        if other_layers:
            findings.fault(f"supply {net} has shapes on {', '.join(other_layers)} in the abstract")
        lef_columns = vertical_straps([(x1, x2, y1, y2) for layer, x1, y1, x2, y2 in pin["shapes"]
                                       if layer == STRAP_LAYER])
        def_columns = vertical_straps(routed["straps"][net])
        if not def_columns:
            findings.fault(f"supply {net} has no {STRAP_LAYER} stripe in the DEF")
            continue
        faults_before = len(findings.faults)
        for column in sorted(set(def_columns) | set(lef_columns)):
            if column not in lef_columns:
                findings.fault(f"{net} strap x = {column[0]:g} to {column[1]:g} um is routed but not in the abstract")
            elif column not in def_columns:
                findings.fault(f"{net} strap x = {column[0]:g} to {column[1]:g} um is in the abstract but not routed")
            elif any(abs(a - b) > TOLERANCE_UM for span_lef, span_def in zip(lef_columns[column], def_columns[column])
                     for a, b in zip(span_lef, span_def)) or len(lef_columns[column]) != len(def_columns[column]):
                findings.fault(f"{net} strap x = {column[0]:g} to {column[1]:g} um spans "
                               f"{lef_columns[column]} in the abstract, {def_columns[column]} in the DEF")
        if len(findings.faults) == faults_before:
            pitches = sorted({round(b[0] - a[0], 3) for a, b in zip(sorted(def_columns), sorted(def_columns)[1:])})
            say(f"{level}: {net} {len(def_columns)} {STRAP_LAYER} straps agree, "
                f"{min(def_columns)[0]:g} to {max(def_columns)[1]:g} um, pitch {', '.join(f'{p:g}' for p in pitches)} um")


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            following = tokens[position] if position < len(tokens) else ";"
            if following == ":":
                position += 1
                value = tokens[position]
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attrs"][name] = value.strip('"')
            elif following == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"][name] = values
            elif following == ";":
                position += 1
        return node

    return group("file", [])


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",") if value.strip()]


class Library:
    def __init__(self, path):
        root = parse_liberty(Path(path).read_text())
        libraries = [node for node in root["groups"] if node["kind"] == "library"]
        if not libraries:
            raise SystemExit(f"compare_views: no library in {path}")
        self.node = libraries[0]
        self.name = self.node["args"][0]
        self.templates = {node["args"][0]: node for node in self.node["groups"] if node["kind"] == "lu_table_template"}

    def cell(self, name):
        for node in self.node["groups"]:
            if node["kind"] == "cell" and node["args"][0] == name:
                return node
        raise SystemExit(f"compare_views: no cell {name} in {self.name}")

    def lookup(self, table, point):
        template = self.templates.get(table["args"][0], {"attrs": {}})
        axes = []
        for number in (1, 2):
            variable = template["attrs"].get(f"variable_{number}")
            index = table["attrs"].get(f"index_{number}", template["attrs"].get(f"index_{number}"))
            if variable is None or index is None:
                continue
            axes.append((variable, numbers(index)))
        values = numbers(table["attrs"]["values"])
        if not axes:
            return values[0]
        for variable, _ in axes:
            if variable not in point:
                raise SystemExit(f"compare_views: no value for {variable} in {self.name}")
        if len(axes) == 1:
            return interpolate(axes[0][1], values, point[axes[0][0]])
        (first, first_index), (second, second_index) = axes
        rows = [values[row * len(second_index):(row + 1) * len(second_index)] for row in range(len(first_index))]
        column = [interpolate(second_index, row, point[second]) for row in rows]
        return interpolate(first_index, column, point[first])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < at:
        upper += 1
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def pins_of(cell):
    for node in cell["groups"]:
        if node["kind"] == "pin":
            yield node
        elif node["kind"] == "bus":
            yield from (child for child in node["groups"] if child["kind"] == "pin")


def driver(library, cell_name, load):
    pin = next(pin for pin in pins_of(library.cell(cell_name)) if pin["attrs"].get("direction") == "output")
    tables = [table for timing in pin["groups"] if timing["kind"] == "timing" for table in timing["groups"]]
    loaded = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    unloaded = {"input_net_transition": 0.0, "total_output_net_capacitance": 0.0}
    slews = [library.lookup(table, loaded) for table in tables if table["kind"] in ("rise_transition", "fall_transition")]
    delays = [library.lookup(table, loaded) - library.lookup(table, unloaded)
              for table in tables if table["kind"] in ("cell_rise", "cell_fall")]
    if not slews or not delays:
        raise SystemExit(f"compare_views: {cell_name} has no delay or transition table")
    return {"slew": max(slews), "early": min(delays), "late": max(delays)}


def pin_capacitances(library, level):
    return {pin["args"][0]: float(pin["attrs"].get("capacitance", "0")) for pin in pins_of(library.cell(level))}


def model_arcs(library, level, drivers, loads):
    pins = {pin["args"][0]: pin for pin in pins_of(library.cell(level))}
    figures = {"insertion": {}, "setup": {}, "hold": {}, "late": {}, "early": {}}

    # Read the clock tree paths at the clock pin's slew
    for name, pin in pins.items():
        for timing in pin["groups"]:
            kind = timing["attrs"].get("timing_type", "")
            if timing["kind"] == "timing" and kind in ("min_clock_tree_path", "max_clock_tree_path") and name in drivers:
                values = [library.lookup(table, {"input_net_transition": drivers[name]["slew"]})
                          for table in timing["groups"] if table["kind"] in ("cell_rise", "cell_fall")]
                side = kind.split("_")[0]
                figures["insertion"][(name, side)] = min(values) if side == "min" else max(values)

    # Read each port's arcs at the sign-off's driver slew and load
    for name, pin in pins.items():
        for timing in pin["groups"]:
            related = timing["attrs"].get("related_pin", "")
            kind = timing["attrs"].get("timing_type", "")
            if timing["kind"] != "timing" or related not in drivers:
                continue
            point = {"related_pin_transition": drivers[related]["slew"],
                     "constrained_pin_transition": drivers.get(name, {"slew": 0.0})["slew"],
                     "input_net_transition": drivers[related]["slew"],
                     "total_output_net_capacitance": loads.get(name, 0.0)}
            if kind in ("setup_rising", "hold_rising"):
                values = [library.lookup(table, point) for table in timing["groups"]
                          if table["kind"] in ("rise_constraint", "fall_constraint")]
                figures[kind.split("_")[0]][name] = max(values)
            elif kind == "rising_edge":
                values = [library.lookup(table, point) for table in timing["groups"]
                          if table["kind"] in ("cell_rise", "cell_fall")]
                # The early clock-to-output stands in the arc with an sdf_cond
                if "sdf_cond" in timing["attrs"]:
                    figures["early"][name] = min(values)
                else:
                    figures["late"][name] = max(values)
    return figures


# Sign-off timing facts

def read_facts(path):
    facts = {"clocks": {}, "reference": {}, "setup_uncertainty": {}, "hold_uncertainty": {}, "input_delay": {},
             "output_delay": {}, "multicycle": {}, "sinks": {}, "slack": {}, "derate": {"early": 1.0, "late": 1.0},
             "drivers": {}, "loads": {}, "masters": {}, "sources": {}, "macro_pins": set()}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            command = fields[1] if kind == "sdc" else ""
            if kind == "clock":
                facts["clocks"][fields[1]] = float(fields[2])
                facts["masters"][fields[1]] = fields[3]
                facts["sources"][fields[1]] = fields[4]
            elif kind == "reference":
                facts["reference"][fields[1]] = float(fields[3])
            elif kind == "macro_pin":
                facts["macro_pins"].add(fields[1])
            elif kind == "sink":
                facts["sinks"].setdefault(fields[2].rsplit("/", 1)[0], (fields[1], float(fields[3])))
            elif kind == "slack":
                facts["slack"].setdefault((fields[1], fields[2]), []).append((float(fields[4]), fields[5], fields[6]))
            elif command == "set_clock_uncertainty":
                facts[f"{fields[2][1:]}_uncertainty"][fields[4]] = float(fields[3])
            elif command == "set_timing_derate" and len(fields) == 4:
                facts["derate"][fields[2][1:]] = float(fields[3])
            elif command == "set_driving_cell":
                facts["drivers"][fields[-1].split(":", 1)[1]] = fields[3]
            elif command == "set_load":
                facts["loads"][fields[-1].split(":", 1)[1]] = float(fields[3]) / 1000.0
            elif command in ("set_input_delay", "set_output_delay"):
                value, clock, side = float(fields[2]), fields[4].split(":", 1)[1], fields[5][1:]
                port = fields[-1].split(":", 1)[1]
                facts[command[4:]].setdefault(port, {})[side] = (clock, value)
            elif command == "set_multicycle_path" and fields[2] == "-setup" and fields[3] == "-from" \
                    and fields[4].startswith("ports:") and len(fields) == 6:
                for port in fields[4].split():
                    facts["multicycle"][port.strip("{}").split(":", 1)[1]] = int(fields[5])
    if not facts["clocks"] or not facts["slack"] or not facts["reference"]:
        raise SystemExit(f"compare_views: {path} holds no clocks, slacks or reference arrivals")

    # Trace each clock to its port
    facts["root"] = {}
    for clock in facts["clocks"]:
        root = clock
        while facts["masters"].get(root):
            root = facts["masters"][root]
        facts["root"][clock] = facts["sources"][root]
    return facts


def sign_off_figures(facts, drivers):
    figures = {"setup": {}, "hold": {}, "late": {}, "early": {}}
    period = facts["clocks"]
    early, late = facts["derate"]["early"], facts["derate"]["late"]

    def relation(launch, capture, cycles=1):
        # Clocks come from one root and rise together, so the closest edges are the shorter period apart
        setup = min(period[launch], period[capture]) + (cycles - 1) * period[capture]
        return setup, (cycles - 1) * period[capture]

    # A path from a block's pin takes the level's clock where the mode has only one, as shift mode does
    only_clock = next(iter(period)) if len(period) == 1 else None

    def clock_of(pin):
        clock = facts["sinks"].get(pin.rsplit("/", 1)[0], (None, None))[0]
        return only_clock if clock is None and pin in facts["macro_pins"] else clock

    # Refer every figure to the pins, leaving out the drivers' delays, which the sign-off counts and the model
    # does not. An input's budget starts at the reference register's clock arrival with the derate of the
    # data path, and the capture clock takes the other side.
    for (side, check), kind in ((("max", "setup"), "setup"), (("min", "hold"), "hold")):
        for slack, endpoint, start in facts["slack"].get((side, check), []):
            delays = facts["input_delay"].get(start)
            capture = clock_of(endpoint)
            if not delays or side not in delays or capture is None or start not in drivers:
                continue
            clock, delay = delays[side]
            root = drivers[facts["root"][capture]]
            setup_relation, hold_relation = relation(clock, capture, facts["multicycle"].get(start, 1))
            reference = facts["reference"][clock]
            if kind == "setup":
                value = setup_relation - facts["setup_uncertainty"].get(capture, 0.0) - delay \
                    - late * (reference + drivers[start]["late"]) - slack + early * root["early"]
            else:
                value = early * (reference + drivers[start]["early"]) + delay - hold_relation \
                    - facts["hold_uncertainty"].get(capture, 0.0) - slack - late * root["late"]
            figures[kind][start] = max(value, figures[kind].get(start, -math.inf))

    # An output's budget ends at the reference register's clock arrival, which the timer takes on the same
    # side as the data path: the late arrival for setup and the early one for hold. The data arrival is then
    # the required time plus or less the slack.
    for (side, check), kind in ((("max", "output setup"), "late"), (("min", "output hold"), "early")):
        for slack, port, start in facts["slack"].get((side, check), []):
            delays = facts["output_delay"].get(port)
            launch = clock_of(start)
            if not delays or side not in delays or launch is None:
                continue
            clock, delay = delays[side]
            root = drivers[facts["root"][launch]]
            setup_relation, hold_relation = relation(launch, clock)
            reference = facts["reference"][clock]
            if kind == "late":
                value = setup_relation + late * reference - delay - facts["setup_uncertainty"].get(clock, 0.0) \
                    - slack - late * root["late"]
                figures[kind][port] = max(value, figures[kind].get(port, -math.inf))
            else:
                value = hold_relation + early * reference - delay + facts["hold_uncertainty"].get(clock, 0.0) \
                    + slack - early * root["early"]
                figures[kind][port] = min(value, figures[kind].get(port, math.inf))
    return figures


def view_label(mode, corner):
    return corner if mode == "func" else f"{mode} {corner}"


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_timing(level, mode, corner, library, model, signoff, gross, findings, rows, uncompared):
    label = view_label(mode, corner)
    say(f"{level} {label}: Liberty {library.name} against the sign-off's port paths")
    names = {"setup": "input setup", "hold": "input hold", "late": "clock to output, late", "early": "clock to output, early"}
    for kind, title in names.items():
        compared = sorted(set(model[kind]) & set(signoff[kind]))
        for port in sorted(set(signoff[kind]) - set(model[kind])):
            findings.fault(f"{label} {title}: {port} has a sign-off path and no arc in the Liberty")
        if not compared:
            if model[kind]:
                findings.fault(f"{label} {title}: none of {len(model[kind])} arcs meets a sign-off path")
            continue
        left = sorted(set(model[kind]) - set(signoff[kind]))
        differences = {port: model[kind][port] - signoff[kind][port] for port in compared}
        worst = max(compared, key=lambda port: abs(differences[port]))
        buses = sorted({bus_of(port) for port in compared})
        rows.append((mode, corner, title, f"{len(compared)}/{len(model[kind])}", min(differences.values()),
                     max(differences.values()), worst, model[kind][worst], signoff[kind][worst]))
        if left:
            uncompared.setdefault((mode, title), set()).update(left)
        say(f"{level} {label}: {title} on {len(compared)} of {len(model[kind])} ports ({', '.join(buses)}), "
            f"Liberty less sign-off {min(differences.values()):+.3f} to {max(differences.values()):+.3f} ns")
        for port in compared:
            if abs(differences[port]) > gross:
                findings.fault(f"{label} {title}: {port} {model[kind][port]:.3f} ns in the Liberty, "
                               f"{signoff[kind][port]:.3f} ns from the sign-off")


def compare_insertion(level, mode, corner, model, facts, drivers, gross, findings, rows):
    label = view_label(mode, corner)
    for (pin, side), value in sorted(model["insertion"].items()):
        arrivals = [arrival for clock, arrival in facts["sinks"].values() if facts["root"].get(clock) == pin]
        if not arrivals:
            continue
        measured = (max(arrivals) if side == "max" else min(arrivals)) - (drivers[pin]["late"] + drivers[pin]["early"]) / 2
        rows.append((mode, corner, f"{pin} insertion, {side}", f"{len(arrivals)}", value - measured, value - measured,
                     pin, value, measured))
        say(f"{level} {label}: {pin} {side} insertion {value:.3f} ns in the Liberty, {measured:.3f} ns at the "
            f"sign-off's {len(arrivals)} registers")
        # The sign-off's sinks leave out the memories, whose clock pins give the slice its shortest insertion
        if side == "max" and abs(value - measured) > gross:
            findings.fault(f"{label} {pin} {side} insertion {value:.3f} ns in the Liberty, {measured:.3f} ns signed off")


def same_view(pair, findings):
    ours, theirs = pair.split("=", 1)

    # Leave out the tool's stamp and the library's name, which carries the corner's full name here
    def body(path):
        return [line for line in Path(path).read_text().splitlines()
                if not re.match(r"\s*(#|/\*) generated-by:|library \(", line)]

    if not Path(theirs).exists():
        findings.fault(f"{theirs} is missing")
    elif body(ours) != body(theirs):
        findings.fault(f"{ours} differs from {theirs}")
    else:
        say(f"{Path(ours).name} equals {theirs}, the library name aside")


def write_report(path, level, rows, findings, slews, uncompared):
    with open(path, "w") as file:
        file.write(f"{level} views against the routed level and the sign-off\n\n")
        if rows:
            file.write("Each figure is referred to the block's pins. The input slew is that of the sign-off's driver into\n"
                       "the pin: " + ", ".join(f"{corner} {min(values.values()) * 1000:.0f} to "
                                               f"{max(values.values()) * 1000:.0f} ps" for corner, values in slews.items())
                       + ".\nThe clock-to-output arcs are taken with the sign-off's derate of their side, as the level above\n"
                       "reads them.\n\n")
            file.write(f"{'mode':<6} {'corner':<16} {'figure':<26} {'ports':>9} {'Liberty - sign-off ns':>22}  "
                       f"largest at (Liberty, sign-off ns)\n")
            for mode, corner, title, count, low, high, port, model_value, signed in rows:
                file.write(f"{mode:<6} {corner:<16} {title:<26} {count:>9} {low:>+10.3f} {high:>+10.3f}  "
                           f"{port} ({model_value:.3f}, {signed:.3f})\n")
            file.write("\nThe minimum insertion is shown and not judged, because the sign-off lists no clock pin of a "
                       "memory or a block.\n")
            for (mode, title), ports in sorted(uncompared.items()):
                buses = {}
                for port in ports:
                    buses[bus_of(port)] = buses.get(bus_of(port), 0) + 1
                file.write(f"Not compared, {mode} mode, {title} (no clocked path of their own in the sign-off): "
                           + ", ".join(f"{bus} ({count})" if count > 1 else bus for bus, count in sorted(buses.items()))
                           + "\n")
            file.write("\n")
        for fault in findings.faults:
            file.write(f"FAIL {fault}\n")
        file.write(f"{'FAILED' if findings.faults else 'PASSED'} with {len(findings.faults)} findings\n")


def main():
    parser = argparse.ArgumentParser(description="Compare a level's hand-off views with the level")
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="*", default=[], metavar="[MODE/]CORNER=FILE",
                        help="a timing view and the sign-off mode it is held to, func unless given")
    parser.add_argument("--cell-liberty", nargs="*", default=[], metavar="CORNER=FILE")
    parser.add_argument("--signoff", help="the level's sign-off folder")
    parser.add_argument("--same", nargs="*", default=[], metavar="VIEW=FILE",
                        help="a view that must equal another file but for its library's name")
    parser.add_argument("--gross", type=float, default=0.25, help="largest timing difference that passes, ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    findings = Findings()

    # Compare the abstract with the routed DEF
    lef = read_lef(args.lef)
    routed = read_def(args.def_file)
    compare_abstract(args.level, lef, routed, findings)

    # Check the views that must equal those read elsewhere
    for pair in args.same:
        same_view(pair, findings)

    # Check that the sign-off timed this layout
    rows = []
    slews = {}
    uncompared = {}
    if args.liberty:
        signoff = Path(args.signoff)
        copy = signoff / "layout" / "final.def"
        if not copy.exists():
            findings.fault(f"no layout copy in {signoff}, so its figures can't be tied to {args.def_file}")
        else:
            ours = [line for line in Path(args.def_file).read_text().splitlines() if not line.startswith("#")]
            theirs = [line for line in copy.read_text().splitlines() if not line.startswith("#")]
            if ours != theirs:
                findings.fault(f"{copy} is another layout than {args.def_file}")
            else:
                say(f"{args.level}: the sign-off in {signoff} timed this DEF")

        # Compare each corner's timing model
        cell_libraries = dict(entry.split("=", 1) for entry in args.cell_liberty)
        for entry in args.liberty:
            view, path = entry.split("=", 1)
            mode, corner = view.split("/", 1) if "/" in view else ("func", view)
            facts_file = signoff / "timing" / mode / corner / "sta.tsv"
            if not facts_file.exists():
                findings.fault(f"{view_label(mode, corner)}: no sign-off timing in {facts_file}")
                continue
            if corner not in cell_libraries:
                findings.fault(f"{view_label(mode, corner)}: no cell Liberty for the port drivers")
                continue
            facts = read_facts(facts_file)
            library = Library(path)
            cells = Library(cell_libraries[corner])

            # Drive each input as the sign-off does, into the model's own pin capacitance
            capacitances = pin_capacitances(library, args.level)
            drivers = {port: driver(cells, cell, capacitances[port])
                       for port, cell in facts["drivers"].items() if port in capacitances}
            model = model_arcs(library, args.level, drivers, facts["loads"])

            # The model's arcs are nominal, and the level above derates them as it does any cell's: the late
            # clock-to-output by the late derate and the early one by the early derate. They are compared so.
            for side in ("early", "late"):
                model[side] = {port: value * facts["derate"][side] for port, value in model[side].items()}
            slews[corner] = {port: figures["slew"] for port, figures in drivers.items()}
            compare_insertion(args.level, mode, corner, model, facts, drivers, args.gross, findings, rows)
            compare_timing(args.level, mode, corner, library, model, sign_off_figures(facts, drivers), args.gross,
                           findings, rows, uncompared)

    write_report(args.report, args.level, rows, findings, slews, uncompared)
    if findings.faults:
        say(f"{args.level}: FAILED with {len(findings.faults)} findings, see {args.report}")
        sys.exit(1)
    say(f"{args.level}: PASSED, see {args.report}")


if __name__ == "__main__":
    main()
