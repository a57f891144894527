#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py: sign-off power by unit and by group
# ------------------------------------------------------------------
import argparse
import collections
import csv
import json
import math
import os
import re
import sys

from register_groups import classify, unit_of

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PORT_BUFFER = re.compile(r"^(input|output|port_buffer)\d+$")
PHYSICAL = re.compile(r"^(FILLER_|ANTENNA_|TAP_|PHY_|WELLTAP_|DECAP_)")
SRAM = re.compile(r"^RM_IHPSG13_")
SPARE = re.compile(r"^spare_c\d+_")

# every total is compared with the sign-off figure at this precision (mW)
DIGITS = 3
TOLERANCE = 0.5 * 10 ** -DIGITS


class BreakdownError(Exception):
    pass


# ------------------------------------------------------------------
# Sign-off output
# ------------------------------------------------------------------
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
        figures = dict(report["figures"], name=report.get("name", "?"))
    except (OSError, ValueError, KeyError) as error:
        raise BreakdownError(f"{path}: no figures ({error})")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise BreakdownError(f"{path}: no power_mw figure")
    return figures


def read_instances(path):
    rows = []
    names = set()
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != FIELDS:
            raise BreakdownError(f"{path}: header is {header}, not {FIELDS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(FIELDS):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, not {len(FIELDS)}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power is not a number")
            if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise BreakdownError(f"{path}:{number}: empty name or power")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise BreakdownError(f"{path}:{number}: {name}: the parts do not add up to the total")
            if name in names:
                raise BreakdownError(f"{path}:{number}: {name} is listed twice")
            names.add(name)
            rows.append((name, cell, internal, switching, leakage))
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def read_power_groups(path):
    """Registers and clock network cells as the power check grouped them."""
    sequential, clock = set(), set()
    finished = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["GROUP", "sequential"] and len(words) == 3:
                sequential.add(words[2])
            elif words[:2] == ["GROUP", "clock"] and len(words) == 3:
                clock.add(words[2])
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished or not sequential or not clock:
        raise BreakdownError(f"{path}: the clock script did not finish or listed no group")
    return sequential, clock


def liberty_paths(folder):
    script = os.path.join(folder, "power", "power.tcl")
    with open(script) as file:
        found = re.search(r"set ::so::libs \[list ([^\]]*)\]", file.read())
    if not found:
        raise BreakdownError(f"{script}: no Liberty list")
    return re.findall(r'"([^"]+)"', found.group(1))


def read_directions(paths):
    directions = collections.defaultdict(dict)
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus)\s*\(\s*"?(\w+)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
    for path in paths:
        cell = pin = None
        with open(path) as file:
            for line in file:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
# Statements end at semicolons. Escaped names end at white space and may
# hold brackets and dots, so they are kept whole.
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^}}]*\}}|{NAME}|[^()]*?)\s*\)", re.S)


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    cells = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise BreakdownError(f"{path}: statement not read: {statement.strip()[:80]}")
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            value = pin.group(2).strip()
            nets = value[1:-1].split(",") if value.startswith("{") else [value]
            pins[pin.group(1)] = [plain(net) for net in nets if net.strip() and "'" not in net]
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells


def connectivity(cells, directions, clock_cells):
    """Driver and loads of each net; nets of the clock network are left out."""
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        known = directions.get(cell)
        if known is None:
            raise BreakdownError(f"no Liberty cell {cell} (instance {name})")
        for pin, nets in pins.items():
            if pin not in known:
                raise BreakdownError(f"no pin {pin} of {cell} in the Liberty (instance {name})")
            for net in nets:
                if known[pin] == "output":
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    clock_nets = {net for net, name in driver.items() if name in clock_cells}
    return driver, loads, clock_nets


# ------------------------------------------------------------------
# Units of unnamed cells
# ------------------------------------------------------------------
# Logic takes the unit of the registers that it feeds, the nearest first
# and the most frequent among equals. Cells that feed no register, such
# as output drivers, take the unit of the registers that feed them.
def spread(labels, cells, step):
    frontier = set(labels)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in step(name):
                if other in cells and other not in labels:
                    votes[other][labels[name]] += 1
        for other, counter in votes.items():
            best = max(counter.values())
            labels[other] = min(label for label, count in counter.items() if count == best)
        frontier = set(votes)


def attribute_units(cells, directions, clock_cells):
    driver, loads, clock_nets = connectivity(cells, directions, clock_cells)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if net in clock_nets:
                    continue
                (outputs if directions[cell][pin] == "output" else inputs)[name].append(net)
    data = {name: pins for name, pins in cells.items()
            if name not in clock_cells and not PORT_BUFFER.match(name)}
    labels = {name: unit_of(name) for name in data if unit_of(name)}
    labels.update({name: "spare cells" for name in data if SPARE.match(name)})
    while True:
        before = len(labels)
        spread(labels, data, lambda name: [driver[net] for net in inputs[name] if net in driver])
        spread(labels, data, lambda name: [load for net in outputs[name] for load, _ in loads[net]])
        if len(labels) == before:
            break
    return labels, driver, loads


def leaf_shares(cells, power, clock_cells, sequential, loads, directions):
    """Power of the clock cells that drive registers, split over their register loads."""
    shares = collections.Counter()
    for name in clock_cells:
        if name not in cells:
            continue
        cell, pins = cells[name]
        for pin, nets in pins.items():
            if directions[cell][pin] != "output":
                continue
            for net in nets:
                sinks = loads.get(net, [])
                registers = [load for load, _ in sinks if load in sequential and load not in clock_cells]
                for register in registers:
                    shares[register] += power[name] / len(sinks)
    return shares


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def table(title, header, rows, total=None):
    cells = [[str(value) for value in row] for row in rows]
    if total:
        cells.append([str(value) for value in total])
    widths = [max(len(row[column]) for row in [header] + cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    print(title)
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in cells[:len(rows)]:
        print(line(row))
    if total:
        print(rule.replace("=", "-"))
        print(line(cells[-1]))
    print(rule)
    print()


def milliwatts(value):
    text = f"{value * 1e3:.{DIGITS}f}"
    return text[1:] if re.fullmatch(r"-0\.0*", text) else text


def check_total(what, total_w, power_mw):
    if abs(total_w * 1e3 - power_mw) >= TOLERANCE:
        raise BreakdownError(f"{what}: total {total_w * 1e3:.{DIGITS}f} mW, sign-off {power_mw:.{DIGITS}f} mW")


def read_duty(path):
    duty = {}
    with open(path, newline="") as file:
        for row in csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t"):
            if row.get("kind") == "group":
                duty[row["name"]] = (float(row["duty"]), row["source"])
    if not duty:
        raise BreakdownError(f"{path}: no register group")
    return duty


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def breakdown(arguments):
    folder = arguments.folder
    figures = read_report(folder)
    power_mw = figures["power_mw"]
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    sequential, clock_cells = read_power_groups(os.path.join(folder, "power", "clocks.log"))
    netlist = arguments.netlist or os.path.join(folder, "layout", "final.v")
    cells = read_netlist(netlist)
    directions = read_directions(arguments.liberty or liberty_paths(folder))
    labels, driver, loads = attribute_units(cells, directions, clock_cells)

    listed = {row[0] for row in rows}
    missing = [name for name in cells if name not in listed]
    if missing:
        raise BreakdownError(f"{len(missing)} netlist cells have no power, {missing[0]} first")

    # group and unit of each instance
    group_power = collections.Counter()
    unit_power = collections.defaultdict(collections.Counter)
    power = {}
    sram_rows = []
    for name, cell, internal, switching, leakage in rows:
        power[name] = internal + switching + leakage
        if name in clock_cells:
            group, unit = "clock tree", "clock tree"
        elif SRAM.match(cell):
            group = f"SRAM {name}"
            sram_rows.append(group)
        elif name in sequential:
            group = "sequential"
        else:
            group = "logic"
        if group != "clock tree":
            if PORT_BUFFER.match(name):
                unit = "port buffers"
            elif name in labels:
                unit = labels[name]
            elif PHYSICAL.match(name):
                unit = "fill and antenna"
            elif name in cells:
                unit = "other"
            else:
                raise BreakdownError(f"{name} ({cell}): in no unit and not in the netlist")
        column = "SRAM" if SRAM.match(cell) else group
        group_power[group] += internal + switching
        group_power["leakage"] += leakage
        unit_power[unit][column] += internal + switching
        unit_power[unit]["leakage"] += leakage

    # comparison with the sign-off groups, which hold their own leakage
    leakage_of = collections.Counter()
    for name, cell, internal, switching, leakage in rows:
        kind = ("clock" if name in clock_cells else "macro" if SRAM.match(cell)
                else "sequential" if name in sequential else "combinational")
        leakage_of[kind] += leakage
    sums = {"clock": group_power["clock tree"], "sequential": group_power["sequential"],
            "combinational": group_power["logic"], "macro": sum(group_power[name] for name in sram_rows)}
    for kind, value in sums.items():
        figure = figures.get(f"{kind}_power_mw")
        if figure is not None and abs((value + leakage_of[kind]) * 1e3 - figure) >= TOLERANCE:
            raise BreakdownError(f"{kind}: {(value + leakage_of[kind]) * 1e3:.{DIGITS}f} mW here, "
                                 f"{figure:.{DIGITS}f} mW in the sign-off")

    # by unit
    columns = ["sequential", "clock tree", "logic", "SRAM", "leakage"]
    order = sorted((unit for unit in unit_power if unit.startswith(("u_", "g_channel"))),
                   key=lambda unit: -sum(unit_power[unit].values()))
    order += [unit for unit in ("spare cells", "clock tree", "port buffers", "fill and antenna", "other")
              if unit in unit_power]
    total_w = sum(sum(counter.values()) for counter in unit_power.values())
    check_total("units", total_w, power_mw)
    table(f"Power by unit (mW), {figures['name']}",
          ["Unit"] + columns + ["Total", "Share"],
          [[unit] + [milliwatts(unit_power[unit][column]) for column in columns]
           + [milliwatts(sum(unit_power[unit].values())), f"{100 * sum(unit_power[unit].values()) / total_w:.1f}%"]
           for unit in order],
          ["Total"] + [milliwatts(sum(unit_power[unit][column] for unit in order)) for column in columns]
          + [milliwatts(total_w), "100.0%"])

    # by group
    order = ["sequential", "clock tree", "logic"] + sorted(sram_rows) + ["leakage"]
    total_w = sum(group_power[group] for group in order)
    check_total("groups", total_w, power_mw)
    table(f"Power by group (mW), {figures['name']}",
          ["Group", "Power", "Share"],
          [[group, milliwatts(group_power[group]), f"{100 * group_power[group] / total_w:.1f}%"] for group in order],
          ["Total", milliwatts(total_w), "100.0%"])
    print(f"sign-off power_mw {power_mw:.{DIGITS}f}: both tables add up to it")
    print()

    if arguments.duty:
        gating(arguments.duty, rows, sequential, clock_cells, cells, power, loads, directions)


def gating(duty_path, rows, sequential, clock_cells, cells, power, loads, directions):
    duty = read_duty(duty_path)
    shares = leaf_shares(cells, power, clock_cells, sequential, loads, directions)
    groups = collections.defaultdict(lambda: {"bits": 0, "internal": 0.0, "switching": 0.0, "leaf": 0.0})
    for name, cell, internal, switching, leakage in rows:
        if name not in sequential or name in clock_cells or SRAM.match(cell):
            continue
        found = classify(name)
        if found is None:
            raise BreakdownError(f"{name}: in no register group")
        group = groups[found[0]]
        group["bits"] += 1
        group["internal"] += internal
        group["switching"] += switching
        group["leaf"] += shares[name]
    absent = sorted(set(groups) - set(duty))
    if absent:
        raise BreakdownError(f"{duty_path}: no duty of {', '.join(absent)}")

    entries = []
    for name, group in groups.items():
        load, source = duty[name]
        saving = (group["internal"] + group["leaf"]) * (1 - load)
        candidate = group["bits"] >= 16 and load < 0.5
        entries.append((candidate, saving, name, group, load, source))
    entries.sort(key=lambda entry: (not entry[0], -entry[1]))
    table("Register groups: duty and estimated saving of a clock gate (mW)",
          ["Group", "Bits", "Internal", "Leaf tree", "Duty", "Saving", "Candidate"],
          [[name, group["bits"], milliwatts(group["internal"]), milliwatts(group["leaf"]),
            f"{100 * load:.1f}%{'' if source == 'change' else ' (gate)'}", milliwatts(saving),
            "yes" if candidate else ""]
           for candidate, saving, name, group, load, source in entries],
          ["Candidates", sum(entry[3]["bits"] for entry in entries if entry[0]),
           milliwatts(sum(entry[3]["internal"] for entry in entries if entry[0])),
           milliwatts(sum(entry[3]["leaf"] for entry in entries if entry[0])), "",
           milliwatts(sum(entry[1] for entry in entries if entry[0])), ""])


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power check by unit and by group.")
    parser.add_argument("folder", help="output folder of the sign-off power check")
    parser.add_argument("--netlist", help="netlist of the analysed layout (default: layout/final.v)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: those of the power script)")
    parser.add_argument("--duty", help="register group duties written by load_duty.py")
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except (BreakdownError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
