#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_report.py: spare cell clusters and their reach
# ------------------------------------------------------------------
import argparse
import math
import os
import re
import sys

from check_floorplan import CheckError, Floorplan, read_lef
from utilization import kit_lefs, measure, read_def

SPARE = re.compile(r"spare_c(\d+)_([a-z]+)(\d+)$")
REGISTER = re.compile(r"sg13g2_s?df")


def center(component, master, dbu):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] / dbu + width / 2, component["y"] / dbu + height / 2


# ------------------------------------------------------------------
# Clusters and registers
# ------------------------------------------------------------------
def survey(design, masters):
    dbu = design["dbu"]
    clusters = {}
    registers = []
    for component in design["components"]:
        master = masters[component["master"]]
        match = SPARE.match(component["name"])
        if match:
            if not component["placed"]:
                raise CheckError(f"spare {component['name']} is not placed")
            cluster = clusters.setdefault(int(match.group(1)), {"cells": {}, "flops": [], "area": 0.0})
            cluster["cells"][component["master"]] = cluster["cells"].get(component["master"], 0) + 1
            cluster["area"] += master["size"][0] * master["size"][1]
            if REGISTER.match(component["master"]):
                cluster["flops"].append(center(component, master, dbu))
        elif REGISTER.match(component["master"]):
            registers.append((component["name"], center(component, master, dbu)))
    if not clusters:
        raise CheckError("the DEF holds no spare cell")
    if not registers:
        raise CheckError("the DEF holds no register")
    return clusters, registers


def reach(clusters, registers):
    flops = [point for cluster in clusters.values() for point in cluster["flops"]]
    if not flops:
        raise CheckError("no cluster holds a spare flop")
    farthest = (0.0, None)
    total = 0.0
    for name, (x, y) in registers:
        distance = min(math.hypot(x - fx, y - fy) for fx, fy in flops)
        total += distance
        if distance > farthest[0]:
            farthest = (distance, name)
    return farthest, total / len(registers)


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="spare cell clusters and their reach from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files; default: the kit's cells and SRAMs")
    parser.add_argument("--report", help="file for the report, as well as standard output")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef or kit_lefs())
        design = read_def(arguments.def_file)
        figures = measure(design, masters)
        plan = Floorplan(design, figures["boxes"])
        clusters, registers = survey(design, masters)
        (farthest, register), mean = reach(clusters, registers)
    except (OSError, CheckError, ValueError, KeyError) as error:
        sys.exit(f"spare_report.py: {error}")

    kinds = {}
    for cluster in clusters.values():
        for master, count in cluster["cells"].items():
            kinds[master] = kinds.get(master, 0) + count
    spare_cells = sum(kinds.values())
    spare_area = sum(cluster["area"] for cluster in clusters.values())
    flop_count = sum(len(cluster["flops"]) for cluster in clusters.values())
    core_area = plan.core_area / design["dbu"] ** 2
    used = figures["cell_area"] + figures["macro_area"]

    lines = [f"Spare cells of {os.path.basename(arguments.def_file)}",
             f"{'master':24s} {'count':>6s} {'um2':>10s}"]
    for master in sorted(kinds):
        width, height = masters[master]["size"]
        lines.append(f"{master:24s} {kinds[master]:6d} {kinds[master] * width * height:10.1f}")
    lines += [
        f"{'total':24s} {spare_cells:6d} {spare_area:10.1f}",
        f"clusters {len(clusters)}, spare flops {flop_count}, registers {len(registers)}",
        f"largest distance from a register to the nearest spare flop {farthest:.1f} um ({register})",
        f"mean distance from a register to the nearest spare flop {mean:.1f} um",
        f"spare area {spare_area / core_area:.2%} of the L-shaped core",
        f"utilization {used / core_area:.2%} (cells and macros over the L-shaped core, spares included)",
    ]
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")


if __name__ == "__main__":
    main()
