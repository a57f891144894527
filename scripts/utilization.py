#!/usr/bin/env python3
# ------------------------------------------------------------------
# utilization.py: utilization of the L-shaped core from a DEF
# ------------------------------------------------------------------
import argparse
import os
import re
import sys

FILLER = re.compile(r"sg13g2_(fill|decap)_")


class DefError(Exception):
    pass


def lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None}
                elif name and len(words) >= 2 and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def kit_lefs():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "lef")
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
        [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


# ------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------
# Statements end with a semicolon and may span lines, so the file is read
# statement by statement.
def read_def(path):
    design = {"dbu": None, "die": None, "rows": [], "components": []}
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
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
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
                    raise DefError(f"unread row: {text[:80]}")
                site, x, y, across, up, step_x, step_y = match.groups()
                design["rows"].append({"site": site, "x": int(x), "y": int(y),
                                       "width": int(across) * max(int(step_x), 1), "count": int(up)})
    if design["dbu"] is None or design["die"] is None or not design["rows"] or not design["components"]:
        raise DefError("the DEF has no units, die area, rows or components")
    return design


# ------------------------------------------------------------------
# L-shaped core
# ------------------------------------------------------------------
# The core is the extent of the rows and macros. Its notch reaches from
# the core's south-west corner to the nearest rows and macros of the two
# arms, so the notch and its margin count as outside.
def core_shape(design, macro_boxes):
    die = design["die"]
    if len(die) == 2:
        raise DefError("the die is a rectangle, not an L")
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    inner = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(die) != 6 or len(inner) != 1 or (min(xs), min(ys)) in die:
        raise DefError(f"the die is not an L notched at its south-west corner: {die}")
    notch_x, notch_y = inner[0]

    boxes = list(macro_boxes)
    height = min(r2["y"] - r1["y"] for r1, r2 in zip(sorted(design["rows"], key=lambda r: r["y"]),
                                                       sorted(design["rows"], key=lambda r: r["y"])[1:])
                 if r2["y"] > r1["y"])
    for row in design["rows"]:
        boxes.append((row["x"], row["y"], row["x"] + row["width"], row["y"] + height))

    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    south_arm_x = min(b[0] for b in boxes if b[1] < notch_y)
    west_arm_y = min(b[1] for b in boxes if b[0] < notch_x)
    notch = (south_arm_x - core[0]) * (west_arm_y - core[1])
    return core, (south_arm_x, west_arm_y), notch


def measure(design, masters):
    dbu = design["dbu"]
    cell_area = macro_area = filler_area = 0.0
    cells = fillers = unplaced = 0
    boxes = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise DefError(f"no LEF size for {component['master']} ({component['name']})")
        area = master["size"][0] * master["size"][1]
        if not component["placed"]:
            unplaced += 1
        if master["class"] == "BLOCK":
            if not component["placed"]:
                raise DefError(f"macro {component['name']} is not placed")
            width, height = (round(size * dbu) for size in master["size"])
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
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
        masters = lef_masters(arguments.lef or kit_lefs())
        design = read_def(arguments.def_file)
        figures = measure(design, masters)
        core, corner, notch = core_shape(design, figures["boxes"])
    except (OSError, DefError, ValueError, KeyError) as error:
        sys.exit(f"utilization.py: {error}")

    dbu = design["dbu"]
    box_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    core_area = box_area - notch / dbu / dbu
    used = figures["cell_area"] + figures["macro_area"]
    rows = [
        ("standard cells", f"{figures['cells']}", f"{figures['cell_area']:.0f}"),
        ("macros", f"{figures['macros']}", f"{figures['macro_area']:.0f}"),
        ("filler cells, not counted", f"{figures['fillers']}", f"{figures['filler_area']:.0f}"),
        ("core bounding box", "", f"{box_area:.0f}"),
        ("notch and its margin", "", f"{notch / dbu / dbu:.0f}"),
        ("L-shaped core", "", f"{core_area:.0f}"),
    ]
    lines = [f"Utilization of {os.path.basename(arguments.def_file)}", f"{'item':28s} {'count':>8s} {'um2':>12s}"]
    lines += [f"{label:28s} {count:>8s} {area:>12s}" for label, count, area in rows]
    lines.append(f"core {core[0] / dbu:g} {core[1] / dbu:g} to {core[2] / dbu:g} {core[3] / dbu:g} um, "
                 f"inner corner {corner[0] / dbu:g} {corner[1] / dbu:g} um")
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
