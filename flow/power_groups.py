#!/usr/bin/env python3
# Power by group and unit

import argparse
import csv
import json
import math
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"power-groups: FAILED, {message}", file=sys.stderr)
    sys.exit(1)


# Slice copies for per-instance power

def write_slice_configs(args):
    results = Path(args.results)
    out = Path(args.out)
    kept = out / "results"
    for name in ("final.def", "final.gds", "synth/xcor_slice.v"):
        source = results / name
        if not source.is_file():
            fail(f"{source} is missing")
        target = kept / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if not target.exists() or target.stat().st_size != source.stat().st_size:
            print(f"power-groups: copying {source}")
            shutil.copyfile(source, target)

    design = json.load(open(args.design))
    base_toml = open(args.config).read()
    for index in range(args.copies):
        instance = f"dut.u_slice{index}"
        design["bench"]["instance"] = instance
        json_path = out / f"xcor_slice_{index}.json"
        json.dump(design, open(json_path, "w"), indent=2)

        # Point the copy at its own design file and at the kept results
        text = base_toml
        replacements = [
            (r'^design = ".*"$', f'design = "{json_path}"'),
            (r'^synth = ".*"$', f'synth = "{kept}/synth/xcor_slice.v"'),
            (r'^def = ".*"$', f'def = "{kept}/final.def"'),
            (r'^gds = ".*"$', f'gds = "{kept}/final.gds"'),
        ]
        for pattern, value in replacements:
            text, count = re.subn(pattern, value, text, flags=re.M)
            if count != 1:
                fail(f"{args.config} has {count} lines matching {pattern}")
        toml_path = out / f"xcor_slice_{index}.toml"
        open(toml_path, "w").write(text)
        print(f"power-groups: wrote {toml_path} for {instance}")


# Register groups by level
# Each row is a pattern on the flop's instance name, its unit, its label, and the monitor row that gives
# its load rate. The first matching row wins.
REGISTER_GROUPS = {
    "xcor_slice": [
        (r"^beam_reg", "inputs", "beam register", "inputs_beam"),
        (r"^(sample|gate_end|gate|first)_reg", "inputs", "sequence inputs", "inputs_sequence"),
        (r"^pair_[ab]_reg", "inputs", "pair map", "inputs_pairs"),
        (r"^read_(valid|pair|lag|gate)_reg", "inputs", "readout request", "inputs_read"),
        (r"^u_history\.history_[ab]\[", "u_history", "history", "history"),
        (r"^u_history\.", "u_history", "history tags", "history"),
        (r"^u_lags\.operand_[ab]\[", "u_lags", "operands", "operands"),
        (r"^u_lags\.g_lag\[\d+\]\.u_mac\.product_", "u_lags.g_lag", "products", "products"),
        (r"^u_lags\.g_lag\[\d+\]\.u_mac\.ring_", "u_lags.g_lag", "rings", "rings"),
        (r"^u_lags\.", "u_lags", "pipeline tags", None),
        (r"^u_buffer\.held_", "u_buffer", "held sums", "held"),
        (r"^u_buffer\.drain_", "u_buffer", "drain registers", "drain"),
        (r"^u_buffer\.", "u_buffer", "drain count", None),
        (r"^g_bank\[\d+\]\.u_bank\.(word|write_a)", "g_bank", "bank words and write data", "bank0_words"),
        (r"^g_bank\[\d+\]\.u_bank\.", "g_bank", "bank control", None),
        (r"^(rd_data|answer_)", "readout", "readout answer", "answer"),
        (r"^(phase|phase_last|early_slot)", "clocking", "phase", None),
        (r"^scan_lockup", "scan", "lockup latch", None),
    ],
    "xcor_top": [
        (r"^u_ingest\.", "u_ingest", "samples", "ingest"),
        (r"^u_beamformer\.operand\[", "u_beamformer", "operands", "beam_operands"),
        (r"^u_beamformer\.gen_beam\[\d+\]\.u_mac\.", "u_beamformer.gen_beam", "weights, products, sums", "beam_macs"),
        (r"^u_beamformer\.result_", "u_beamformer", "requantized beams", "beam_results"),
        (r"^u_beamformer\.(delay_|beam_|slice_beam_data)", "u_beamformer", "beam and slice copies", "beam_outputs"),
        (r"^u_beamformer\.", "u_beamformer", "beamformer control", None),
        (r"^u_reg_file\.staged_", "u_reg_file", "staged set", "staged"),
        (r"^u_reg_file\.active_", "u_reg_file", "active set", "active"),
        (r"^u_reg_file\.(weight_addr|pair_addr|scalar_addr|read_|weight_value|pair_value)", "u_reg_file",
         "read path", "register_read"),
        (r"^u_reg_file\.", "u_reg_file", "commit and restart", None),
        (r"^u_reg_port\.reg_rdata", "u_reg_port", "read data", "register_return"),
        (r"^u_reg_port\.", "u_reg_port", "handshake", None),
        (r"^u_framer\.capture_", "u_framer", "capture", "framer_capture"),
        (r"^u_framer\.fifo_", "u_framer", "FIFO", "framer_fifo"),
        (r"^u_framer\.(frm_|output_in_frame)", "u_framer", "frame port", "framer_output"),
        (r"^u_framer\.", "u_framer", "framer control", None),
        (r"^frm_phase", "u_framer", "framer control", None),
        (r"^u_sequencer\.", "u_sequencer", "sequencer", None),
        (r"^u_clock_gen\.", "u_clock_gen", "clock generator", None),
        (r"reset", "resets", "reset synchronizers", None),
        (r"^scan_lockup", "scan", "lockup latches", None),
    ],
}

# Clock of each gate, by instance name
GATE_CLOCKS = [
    (r"u_acc_gate", "clk_acc"),
    (r"u_smp_gate", "clk_smp"),
    (r"u_active_gate", "clk_active"),
]

REPAIR_NAMES = r"^(rebuffer|split|hold|input|output|fanout|load_slew|max_cap|max_length|remap|wire)\d"
FILLER_CELLS = r"^sg13g2_(fill|decap|antenna|tie)"
REGISTER_CELLS = r"^sg13g2_(sdf|df|dll|dlh)"
GATE_CELLS = r"^sg13g2_(slgcp|lgcp)"
BUFFER_CELLS = r"^sg13g2_(buf|inv|dlygate|mux2)"


# Liberty pins

def read_liberty(paths):
    pins = {}
    for path in paths:
        cell = None
        depth = 0
        open_pins = []
        for line in open(path, errors="replace"):
            line = line.strip()
            cell_match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            pin_match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if cell_match:
                cell = cell_match.group(1)
                pins[cell] = {}
                open_pins = []
            elif pin_match and cell:
                # A bus's bit pins count as the bus
                name = open_pins[0][0] if open_pins else pin_match.group(2)
                pins[cell].setdefault(name, {"direction": None, "clock": False})
                open_pins.append((name, depth))
            elif cell and open_pins:
                name = open_pins[-1][0]
                match = re.match(r'direction\s*:\s*"?(\w+)', line)
                if match:
                    pins[cell][name]["direction"] = match.group(1)
                if re.match(r'clock\s*:\s*"?true', line):
                    pins[cell][name]["clock"] = True
            depth += line.count("{") - line.count("}")
            while open_pins and depth <= open_pins[-1][1]:
                open_pins.pop()
    return pins


# Flat netlist

def read_netlist(path):
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.strip().lstrip("\\")
        nets = {}
        for pin, value in connection.findall(body):
            value = value.strip()
            if value.startswith("{"):
                nets[pin] = [net.strip().lstrip("\\").strip() for net in value[1:-1].split(",") if net.strip()]
            elif value:
                nets[pin] = [value.lstrip("\\").strip()]
        instances[name] = (cell, nets)
    return instances


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            fail(f"{path} has columns {reader.fieldnames}, not {expected}")
        for row in reader:
            values = [float(row[key]) for key in expected[2:]]
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} has a value that is not a number for {row['instance']}")
            rows[row["instance"]] = (row["cell"], values)
    return rows


def first_match(table, name):
    for row in table:
        if re.search(row[0], name):
            return row
    return None


# Classify every instance

def classify(folder, rates_path):
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.load(open(report_path))
    if "power" not in report.get("checks", {}) or "power_mw" not in report["checks"]["power"].get("figures", {}):
        fail(f"{report_path} has no power figure")
    top = report["top"]
    if top not in REGISTER_GROUPS:
        fail(f"no register groups are defined for {top}")
    print(f"power-groups: {top} from {folder}")

    power = read_instances(folder / "power" / "instances.tsv")
    netlist_path = folder / "layout" / "final.v"
    if not netlist_path.is_file():
        fail(f"{netlist_path} is missing")
    netlist = read_netlist(netlist_path)
    print(f"power-groups: {len(power)} rows in instances.tsv, {len(netlist)} instances in the netlist")

    # Match the table to the netlist
    # Fill and decap cells have no connections, so the netlist leaves them out
    missing = sorted(set(netlist) - set(power))
    extra = sorted(name for name in set(power) - set(netlist) if not re.match(FILLER_CELLS, power[name][0]))
    if missing:
        fail(f"instances.tsv lacks {len(missing)} instances of the netlist, such as {missing[0]}")
    if extra:
        fail(f"instances.tsv has {len(extra)} instances that the netlist lacks, such as {extra[0]}")

    # Read the libraries that the power run read
    script = (folder / "power" / "power.tcl").read_text()
    libraries = []
    for path in re.findall(r'"([^"]+\.lib)"', script.split("::so::libs", 1)[1].split("\n", 1)[0]):
        local = folder / "power" / Path(path).name
        libraries.append(local if local.is_file() else Path(path))
    for path in libraries:
        if not path.is_file():
            fail(f"library {path} is missing")
    liberty = read_liberty(libraries)

    def direction(cell, pin):
        return liberty.get(cell, {}).get(pin, {}).get("direction")

    def is_clock_pin(cell, pin):
        entry = liberty.get(cell, {}).get(pin, {})
        if entry.get("clock"):
            return True
        return not cell.startswith("sg13g2_") and entry.get("direction") == "input" and re.match(r"^([AB]_)?CLK$|^clk_core$", pin)

    # Map nets to drivers and loads
    driver = {}
    loads = defaultdict(list)
    for name, (cell, nets) in netlist.items():
        if cell not in liberty:
            fail(f"cell {cell} of {name} is in no library that the power run read")
        for pin, pin_nets in nets.items():
            way = direction(cell, pin)
            for net in pin_nets:
                if way == "output":
                    driver[net] = (name, pin)
                elif way == "input":
                    loads[net].append((name, pin))

    # Trace every clock pin back to its gate or port
    tree = set()
    clock_of_net = {}

    def clock_of(net):
        if net in clock_of_net:
            return clock_of_net[net]
        clock_of_net[net] = net
        source = driver.get(net)
        if source is None:
            result = net
        else:
            name = source[0]
            cell, nets = netlist[name]
            if re.match(GATE_CELLS, cell):
                row = first_match(GATE_CLOCKS, name)
                result = row[1] if row else name
            elif re.match(BUFFER_CELLS, cell):
                tree.add(name)
                # Follow the functional input of the clock mux, which test mode switches away
                inputs = [pin for pin in nets if direction(cell, pin) == "input" and pin != "S"]
                result = clock_of(nets["A0" if "A0" in nets else inputs[0]][0])
                for pin in inputs:
                    clock_of(nets[pin][0])
            else:
                result = name
        clock_of_net[net] = result
        return result

    sinks = defaultdict(list)
    clock_of_instance = {}
    for name, (cell, nets) in netlist.items():
        for pin, pin_nets in nets.items():
            if is_clock_pin(cell, pin):
                clock = clock_of(pin_nets[0])
                clock_of_instance.setdefault(name, clock)
                source = driver.get(pin_nets[0])
                if source and source[0] in tree:
                    sinks[source[0]].append(name)

    # Group every instance
    groups = {}
    units = {}
    labels = {}
    register_table = REGISTER_GROUPS[top]
    for name, (cell, values) in power.items():
        if re.match(FILLER_CELLS, cell):
            groups[name] = "fill, tap, antenna, tie"
        elif not cell.startswith("sg13g2_"):
            groups[name] = "macros"
            row = first_match(register_table, name)
            units[name] = "slices" if cell == "xcor_slice" else row[1] if row else "macros"
        elif re.match(GATE_CELLS, cell):
            groups[name] = "clock gates"
            units[name] = "clocking"
        elif name in tree:
            groups[name] = "clock tree"
        elif re.match(REGISTER_CELLS, cell):
            groups[name] = "registers"
            row = first_match(register_table, name)
            if row is None:
                fail(f"register {name} matches no register group of {top}")
            units[name] = row[1]
            labels[name] = row[2]
        elif re.match(BUFFER_CELLS, cell) and re.match(REPAIR_NAMES, name):
            groups[name] = "repair and hold buffers"
        else:
            groups[name] = "logic"

    # Give logic and repair buffers the unit of the nearest register, macro or port that they feed
    def spread(start_pins):
        frontier = list(start_pins)
        while frontier:
            following = []
            for net, unit in frontier:
                source = driver.get(net)
                if source is None:
                    continue
                name = source[0]
                if name in units or groups.get(name) not in ("logic", "repair and hold buffers"):
                    continue
                units[name] = unit
                cell, nets = netlist[name]
                for pin, pin_nets in nets.items():
                    if direction(cell, pin) == "input":
                        following.extend((pin_net, unit) for pin_net in pin_nets)
            frontier = following

    data_pins = []
    control_pins = []
    for name, (cell, nets) in netlist.items():
        if name not in units or groups[name] in ("logic", "repair and hold buffers"):
            continue
        for pin, pin_nets in nets.items():
            if direction(cell, pin) != "input" or is_clock_pin(cell, pin):
                continue
            target = control_pins if pin in ("RESET_B", "SCD", "SCE", "RESET") else data_pins
            unit = units[name] if groups[name] != "macros" or units[name] != "slices" else "to slices"
            target.extend((net, unit) for net in pin_nets)
    spread(data_pins)
    output_nets = [net for net in driver if not loads.get(net)]
    spread([(net, "outputs") for net in output_nets])
    spread([(net, "reset and scan") for net, _ in control_pins])
    for name, group in groups.items():
        if group in ("logic", "repair and hold buffers", "clock tree") and name not in units:
            units[name] = "clocking" if group == "clock tree" else "other"

    # Name the clock that each tree cell carries
    tree_clock = {}
    for name in tree:
        cell, nets = netlist[name]
        output = next(pin for pin in nets if direction(cell, pin) == "output")
        tree_clock[name] = clock_of(nets[output][0])

    # Share each leaf buffer's power among the registers it clocks
    leaf_share = defaultdict(float)
    for name, driven in sinks.items():
        for sink in driven:
            leaf_share[sink] += power[name][1][3] / len(driven)

    return {
        "top": top,
        "report": report,
        "power": power,
        "groups": groups,
        "units": units,
        "labels": labels,
        "clock_of_instance": clock_of_instance,
        "tree_clock": tree_clock,
        "leaf_share": leaf_share,
        "register_table": register_table,
        "rates": read_rates(rates_path, top) if rates_path else {},
    }


def read_rates(path, top):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    rates = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rates[row["group"]] = (row["enable"], float(row["rate"]))
    prefix = "u_slice0_" if top == "xcor_slice" else "top_"
    return {key[len(prefix):]: value for key, value in rates.items() if key.startswith(prefix)}


# Print the tables

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def mw(value):
    return f"{round(value * 1e3, 3) + 0.0:.3f}"


def print_tables(data, level, folder):
    power = data["power"]
    groups = data["groups"]
    units = data["units"]
    report = data["report"]
    total = sum(values[3] for _, values in power.values())

    # Groups
    order = ["clock tree", "clock gates", "registers", "logic", "repair and hold buffers", "macros",
             "fill, tap, antenna, tie"]
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in order}
    for name, (cell, values) in power.items():
        entry = sums[groups[name]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
    rows = [[group, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), f"{100 * entry[4] / total:.1f}"]
            for group, entry in sums.items()]
    group_total = sum(entry[4] for entry in sums.values())
    rows.append(["sum", sum(entry[0] for entry in sums.values()), "", "", "", mw(group_total), "100.0"])
    table(f"{level} power by group (mW)", ["group", "cells", "internal", "switching", "leakage", "total", "%"], rows)

    # Check the sums against the table and the report
    figure = report["checks"]["power"]["figures"]["power_mw"]["value"] / 1e3
    # Hardened blocks count with their own run's figure, which the note rounds to 10 uW
    blocks = 0.0
    tolerance = 1e-9
    for note in report["checks"]["power"].get("notes", []):
        match = re.search(r"each (\w+) counts with the ([0-9.]+) mW", note)
        if match:
            block = match.group(1)
            copies = sum(1 for cell, _ in power.values() if cell == block)
            block_mw = float(match.group(2))
            block_report = folder.parent / block / "report.json"
            if block_report.is_file():
                block_mw = json.load(open(block_report))["checks"]["power"]["figures"]["power_mw"]["value"]
                print(f"\npower-groups: {block} at {block_mw:.4f} mW from {block_report}")
            else:
                tolerance += copies * 0.005e-3
                print(f"\npower-groups: {block} at {block_mw} mW from the note, to 0.005 mW")
            blocks += copies * block_mw / 1e3
    residue_table = group_total - total
    residue_report = total + blocks - figure
    print(f"power-groups: groups {mw(group_total)} mW, instances.tsv {mw(total)} mW, "
          f"report.json {mw(figure)} mW less blocks {mw(blocks)} mW")
    print(f"power-groups: residue against instances.tsv {residue_table * 1e3:.6f} mW, "
          f"against report.json {residue_report * 1e3:.6f} mW")
    if abs(residue_table) > 1e-9 or abs(residue_report) > tolerance:
        fail("the groups do not add up to the power figure")

    # Registers and tree by clock
    clocks = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, group in groups.items():
        if group == "registers":
            clock = data["clock_of_instance"].get(name, "none")
            clocks[clock][0] += 1
            clocks[clock][1] += power[name][1][3]
        elif group == "clock tree":
            clock = data["tree_clock"][name]
            clocks[clock][2] += 1
            clocks[clock][3] += power[name][1][3]
    table(f"{level} registers and clock tree by clock (mW)", ["clock", "registers", "register mW", "tree cells", "tree mW"],
          [[clock, entry[0], mw(entry[1]), entry[2], mw(entry[3])] for clock, entry in sorted(clocks.items())])

    # Units
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, group in groups.items():
        if group == "fill, tap, antenna, tie" or group == "clock tree":
            continue
        unit = units.get(name, "other")
        entry = by_unit[unit]
        value = power[name][1][3]
        if group == "registers":
            entry[0] += 1
            entry[1] += value
            entry[3] += data["leaf_share"].get(name, 0.0)
        elif group == "repair and hold buffers":
            entry[4] += value
        else:
            entry[2] += value
    rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][4])):
        rows.append([unit, entry[0], mw(entry[1]), mw(entry[3]), mw(entry[2]), mw(entry[4]),
                     mw(entry[1] + entry[2] + entry[4])])
    table(f"{level} power by unit (mW)",
          ["unit", "registers", "register", "leaf tree", "logic, macros", "repair", "total, tree aside"], rows)

    # Register groups with their load rates
    rows = []
    saving_total = 0.0
    for pattern, unit, label, rate_key in data["register_table"]:
        members = [name for name in groups if groups[name] == "registers" and data["labels"].get(name) == label
                   and units[name] == unit]
        if not members or any(row[0] == label and row[1] == unit for row in rows):
            continue
        clock = sorted({data["clock_of_instance"].get(name, "none") for name in members})
        internal = sum(power[name][1][0] for name in members)
        register_total = sum(power[name][1][3] for name in members)
        leaf = sum(data["leaf_share"].get(name, 0.0) for name in members)
        enable, rate = data["rates"].get(rate_key, ("every edge", 1.0)) if rate_key else ("every edge", 1.0)
        if rate_key and rate_key not in data["rates"]:
            enable, rate = ("not measured", None)
        saving = (1 - rate) * (internal + leaf) if rate is not None else None
        saving_total += saving or 0.0
        rows.append([label, unit, "/".join(clock), len(members), mw(register_total), mw(leaf), enable,
                     "" if rate is None else f"{rate:.3f}", "" if saving is None else mw(saving)])
    rows.append(["sum", "", "", "", "", "", "", "", mw(saving_total)])
    table(f"{level} register groups and load rates (mW)",
          ["group", "unit", "clock", "flops", "power", "leaf tree", "enable", "load rate", "gating bound"], rows)


def run_tables(args):
    for folder in args.folders:
        folder = Path(folder)
        data = classify(folder, args.rates)
        print_tables(data, data["report"].get("name", data["top"]), folder)
    print("\npower-groups: done")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and unit")
    commands = parser.add_subparsers(dest="command", required=True)

    configs = commands.add_parser("slice-configs", help="write sign-off configurations for each slice instance")
    configs.add_argument("--results", required=True, help="slice build folder holding final.def, final.gds and synth/")
    configs.add_argument("--out", required=True)
    configs.add_argument("--design", default="designs/xcor_slice.json")
    configs.add_argument("--config", default="signoff/xcor_slice.toml")
    configs.add_argument("--copies", type=int, default=4)
    configs.set_defaults(run=write_slice_configs)

    tables = commands.add_parser("tables", help="print power by group, clock and unit for sign-off output folders")
    tables.add_argument("folders", nargs="+", help="sign-off output folders (build/signoff/NAME)")
    tables.add_argument("--rates", help="load-rate table from the monitor")
    tables.set_defaults(run=run_tables)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
