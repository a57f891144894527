#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_power_split.py: clock-tree power around the register clock gates
# ------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

from power_breakdown import (BreakdownError, check_total, connectivity, liberty_paths, milliwatts,
                             read_directions, read_instances, read_netlist, read_power_groups,
                             read_report, table)

GATE_CELL = re.compile(r"^sg13g2_slgcp_")
PARTS = ("above gates", "gates", "below gates", "other")


def split(folder):
    figures = read_report(folder)
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    _sequential, clock_cells = read_power_groups(os.path.join(folder, "power", "clocks.log"))
    cells = read_netlist(os.path.join(folder, "layout", "final.v"))
    directions = read_directions(liberty_paths(folder))
    power = {name: internal + switching + leakage for name, _cell, internal, switching, leakage in rows}

    missing = [name for name in clock_cells if name in cells and name not in power]
    if missing:
        raise BreakdownError(f"{len(missing)} clock cells have no power, {missing[0]} first")
    gates = {name for name in clock_cells if name in cells and GATE_CELL.match(cells[name][0])}
    if not gates:
        raise BreakdownError(f"{folder}: no register clock gate among the clock cells")

    # Driver and loads of every net, clock nets included
    driver, loads, _clock_nets = connectivity(cells, directions, set())
    outputs = collections.defaultdict(list)
    for net, name in driver.items():
        outputs[name].append(net)

    def fanout(name):
        return [load for net in outputs[name] for load, _pin in loads.get(net, [])]

    below = set()
    pending = list(gates)
    while pending:
        for load in fanout(pending.pop()):
            if load in clock_cells and load not in gates and load not in below:
                below.add(load)
                pending.append(load)

    # Clock cells from which a gate's clock pin is reached
    above = set()
    pending = list(gates)
    while pending:
        name = pending.pop()
        for pin, nets in cells[name][1].items():
            if directions[cells[name][0]].get(pin) == "output":
                continue
            for net in nets:
                source = driver.get(net)
                if source in clock_cells and source not in gates and source not in above and source not in below:
                    above.add(source)
                    pending.append(source)

    parts = collections.defaultdict(lambda: [0, 0.0])
    for name in clock_cells:
        if name not in cells:
            continue
        part = ("gates" if name in gates else "below gates" if name in below
                else "above gates" if name in above else "other")
        parts[part][0] += 1
        parts[part][1] += power[name]
    total = sum(watts for _count, watts in parts.values())
    if not isinstance(figures.get("clock_power_mw"), (int, float)):
        raise BreakdownError(f"{folder}: no clock_power_mw figure")
    check_total("clock tree", total, figures["clock_power_mw"])
    return figures["name"], parts, total


def main():
    parser = argparse.ArgumentParser(description="Clock-tree power above, in and below the register clock gates.")
    parser.add_argument("folder", help="output folder of a sign-off run that made the power check")
    arguments = parser.parse_args()
    name, parts, total = split(arguments.folder)
    table(f"Clock-tree power around the register clock gates (mW), {name}", ["Part", "Cells", "Power"],
          [[part, parts[part][0], milliwatts(parts[part][1])] for part in PARTS],
          ["Total", sum(count for count, _watts in parts.values()), milliwatts(total)])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, BreakdownError) as error:
        print(f"clock_power_split: {error}", file=sys.stderr)
        sys.exit(2)
