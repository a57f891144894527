#!/usr/bin/env python3
# ------------------------------------------------------------------
# utilization.py: utilization of the L-shaped core from a DEF
# ------------------------------------------------------------------
import argparse
import os
import re
import sys

from check_floorplan import CheckError, Floorplan, component_box, points, read_lef

FILLER = re.compile(r"sg13g2_(fill|decap)_")


def kit_lefs():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "lef")
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
        [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]


# ------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------
# Statements end with a semicolon and may span lines, so the file is read
# statement by statement. The floorplan check's reader also parses every
# net and takes many minutes on a routed DEF, so it is not used here.
def read_def(path):
    design = {"dbu": None, "die": None, "rows": [], "components": [], "declared": None, "ended": False}
    section = None
    with open(path) as file:
        statement = []
        for line in file:
            statement.append(line)
            if not line.rstrip().endswith(";") and not re.match(r"\s*(END|COMPONENTS|PINS)\b", line):
                continue
            text = " ".join(part.strip() for part in statement)
            statement = []
            words = text.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                design["declared"] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
                design["ended"] = True
            elif section == "components" and words[0] == "-":
                placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                component = {"name": words[1], "master": words[2], "placed": placed is not None}
                if placed:
                    component.update(x=int(placed.group(2)), y=int(placed.group(3)), orient=placed.group(4))
                design["components"].append(component)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = points(text)
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text)
                if not match:
                    raise CheckError(f"unread row: {text[:80]}")
                site, x, y, across, up, step_x, step_y = match.groups()
                design["rows"].append({"site": site, "x": int(x), "y": int(y),
                                       "width": int(across) * max(int(step_x), 1), "count": int(up)})
    if design["dbu"] is None or design["die"] is None or not design["rows"] or not design["components"]:
        raise CheckError("the DEF has no units, die area, rows or components")
    return design


def measure(design, masters):
    dbu = design["dbu"]
    cell_area = macro_area = filler_area = 0.0
    cells = fillers = unplaced = 0
    boxes = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF size for {component['master']} ({component['name']})")
        area = master["size"][0] * master["size"][1]
        if not component["placed"]:
            unplaced += 1
        if master["class"] == "BLOCK":
            if not component["placed"]:
                raise CheckError(f"macro {component['name']} is not placed")
            boxes.append(component_box(component, master, dbu))
            macro_area += area
        elif FILLER.match(component["master"]):
            filler_area += area
            fillers += 1
        else:
            cell_area += area
            cells += 1
    return {"cell_area": cell_area, "macro_area": macro_area, "filler_area": filler_area,
            "cells": cells, "macros": len(boxes), "fillers": fillers, "unplaced": unplaced, "boxes": boxes}


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="utilization of the L-shaped core from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files; default: the kit's cells and SRAMs")
    parser.add_argument("--report", help="file for the report, as well as standard output")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef or kit_lefs())
        design = read_def(arguments.def_file)
        figures = measure(design, masters)
        plan = Floorplan(design, figures["boxes"])
    except (OSError, CheckError, ValueError, KeyError) as error:
        sys.exit(f"utilization.py: {error}")

    dbu = design["dbu"]
    core = plan.core
    box_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    core_area = plan.core_area / dbu / dbu
    used = figures["cell_area"] + figures["macro_area"]
    rows = [
        ("standard cells", f"{figures['cells']}", f"{figures['cell_area']:.0f}"),
        ("macros", f"{figures['macros']}", f"{figures['macro_area']:.0f}"),
        ("filler cells, not counted", f"{figures['fillers']}", f"{figures['filler_area']:.0f}"),
        ("core bounding box", "", f"{box_area:.0f}"),
        ("notch and its margin", "", f"{plan.core_notch_area / dbu / dbu:.0f}"),
        ("L-shaped core", "", f"{core_area:.0f}"),
    ]
    lines = [f"Utilization of {os.path.basename(arguments.def_file)}", f"{'item':28s} {'count':>8s} {'um2':>12s}"]
    lines += [f"{label:28s} {count:>8s} {area:>12s}" for label, count, area in rows]
    lines.append(f"core {core[0] / dbu:g} {core[1] / dbu:g} to {core[2] / dbu:g} {core[3] / dbu:g} um, "
                 f"inner corner {plan.south_arm_x / dbu:g} {plan.west_arm_y / dbu:g} um")
    lines.append(f"utilization {used / core_area:.2%} (cells and macros over the L-shaped core)")
    if figures["unplaced"]:
        lines.append(f"{figures['unplaced']} components are not placed")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    if figures["unplaced"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
