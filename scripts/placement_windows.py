#!/usr/bin/env python3
# ------------------------------------------------------------------
# placement_windows.py: logic cells in every window of the rows
# ------------------------------------------------------------------
import argparse
import os
import re
import sys

import numpy as np

from check_floorplan import CheckError, component_box, read_config, read_lef
from utilization import kit_lefs, read_def

NOT_LOGIC_MASTER = re.compile(r"sg13g2_(fill|decap|antenna|tie)|tap", re.IGNORECASE)
SPARE = re.compile(r"spare_c\d+_")

USAGE = """\
Every window of the standard-cell area must hold logic cells.

The standard-cell area is the union of the DEF's rows less every macro
grown by its halo (MACRO_PLACE_HALO of the flow settings). Windows of
--size um stand on a grid of --step um from the south-west corner of that
area, and a window is judged only when it lies wholly inside it, so that
a window cut by a macro, a halo or the notch is not called empty for want
of room. Strips narrower than a window, such as the channels between
stacked macros, are therefore not judged, and the report gives the share
of the area that the judged windows cover.

A cell counts in every window that holds its centre. Fill, decap, tap,
tie and antenna cells and the spare clusters (spare_c<N>_*) are not
logic cells.

Exit 0 when every judged window holds a logic cell, 1 when a window holds
none, 2 when the DEF, a LEF or the settings cannot be read or no window
is judged.
"""


# ------------------------------------------------------------------
# Standard-cell area
# ------------------------------------------------------------------
# The rows and the grown macros are few rectangles, so the area is kept
# exactly on the grid of their edges and of the windows' edges.
def cell_area_grid(design, masters, halo, window_xs=(), window_ys=()):
    dbu = design["dbu"]
    heights = sorted({row["y"] for row in design["rows"]})
    if len(heights) < 2:
        raise CheckError("the DEF has fewer than two rows")
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    rows = [(r["x"], r["y"], r["x"] + r["width"], r["y"] + row_height * r["count"]) for r in design["rows"]]

    halo_x, halo_y = (round(value * dbu) for value in halo)
    keepouts = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF size for {component['master']} ({component['name']})")
        if master["class"] != "BLOCK":
            continue
        if not component["placed"]:
            raise CheckError(f"macro {component['name']} is not placed")
        x0, y0, x1, y1 = component_box(component, master, dbu)
        keepouts.append((x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))

    xs = {edge for box in rows + keepouts for edge in (box[0], box[2])} | set(window_xs)
    ys = {edge for box in rows + keepouts for edge in (box[1], box[3])} | set(window_ys)
    xs = np.array(sorted(xs), dtype=np.int64)
    ys = np.array(sorted(ys), dtype=np.int64)
    inside = np.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for boxes, value in ((rows, True), (keepouts, False)):
        for x0, y0, x1, y1 in boxes:
            i0, i1 = np.searchsorted(xs, [x0, x1])
            j0, j1 = np.searchsorted(ys, [y0, y1])
            inside[i0:i1, j0:j1] = value
    return xs, ys, inside


def covered(xs, ys, inside, box):
    x0, y0, x1, y1 = box
    widths = np.clip(np.minimum(xs[1:], x1) - np.maximum(xs[:-1], x0), 0, None)
    heights = np.clip(np.minimum(ys[1:], y1) - np.maximum(ys[:-1], y0), 0, None)
    return float(widths @ inside.astype(np.int64) @ heights)


# ------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------
def survey(design, masters, halo, size_um, step_um):
    dbu = design["dbu"]
    xs, ys, inside = cell_area_grid(design, masters, halo)
    size = round(size_um * dbu)
    step = round(step_um * dbu)
    columns = np.flatnonzero(inside.any(axis=1))
    lines = np.flatnonzero(inside.any(axis=0))
    if not len(columns):
        raise CheckError("the rows lie wholly in macros and their halos")
    x_min, x_max = int(xs[columns[0]]), int(xs[columns[-1] + 1])
    y_min, y_max = int(ys[lines[0]]), int(ys[lines[-1] + 1])
    corners_x = range(x_min, x_max - size + 1, step)
    corners_y = range(y_min, y_max - size + 1, step)
    xs, ys, inside = cell_area_grid(design, masters, halo, [x + edge for x in corners_x for edge in (0, size)],
                                    [y + edge for y in corners_y for edge in (0, size)])

    centres_x, centres_y, areas = [], [], []
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or NOT_LOGIC_MASTER.search(component["master"]) or SPARE.match(component["name"]):
            continue
        if not component["placed"]:
            raise CheckError(f"{component['name']} is not placed")
        box = component_box(component, master, dbu)
        centres_x.append((box[0] + box[2]) / 2)
        centres_y.append((box[1] + box[3]) / 2)
        areas.append(master["size"][0] * master["size"][1])
    centres_x = np.array(centres_x)
    centres_y = np.array(centres_y)
    areas = np.array(areas)
    if not len(areas):
        raise CheckError("the DEF has no logic cells")

    windows = []
    judged_cover = np.zeros_like(inside)
    for x0 in corners_x:
        for y0 in corners_y:
            box = (x0, y0, x0 + size, y0 + size)
            if covered(xs, ys, inside, box) < size * size:
                continue
            held = (centres_x >= box[0]) & (centres_x < box[2]) & (centres_y >= box[1]) & (centres_y < box[3])
            windows.append({"box": box, "cells": int(held.sum()),
                            "density": float(areas[held].sum()) / (size_um * size_um)})
            i0, i1 = np.searchsorted(xs, [box[0], box[2]])
            j0, j1 = np.searchsorted(ys, [box[1], box[3]])
            judged_cover[i0:i1, j0:j1] = True
    if not windows:
        raise CheckError(f"no {size_um:g} um window lies wholly in the standard-cell area")

    total = covered(xs, ys, inside, (xs[0], ys[0], xs[-1], ys[-1]))
    judged = covered(xs, ys, inside & judged_cover, (xs[0], ys[0], xs[-1], ys[-1]))
    return windows, total / dbu / dbu, judged / total


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings that give MACRO_PLACE_HALO, repeated for overrides")
    parser.add_argument("--lef", action="append", help="LEF files; default: the kit's cells and SRAMs")
    parser.add_argument("--size", type=float, default=200.0, help="window side in um (default 200)")
    parser.add_argument("--step", type=float, default=50.0, help="grid step in um (default 50)")
    parser.add_argument("--sparse", type=int, default=5, help="sparsest windows listed (default 5)")
    parser.add_argument("--report", help="file for the report, as well as standard output")
    arguments = parser.parse_args()

    try:
        settings = read_config(arguments.config)
        halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
        if len(halo) != 2:
            raise CheckError(f"MACRO_PLACE_HALO is not two numbers: {settings['MACRO_PLACE_HALO']}")
        if not 0 < arguments.step <= arguments.size:
            raise CheckError("the step must be positive and no larger than the window")
        masters = read_lef(arguments.lef or kit_lefs())
        design = read_def(arguments.def_file)
        if not design["ended"] or design["declared"] != len(design["components"]):
            raise CheckError(f"the COMPONENTS section declares {design['declared']} and holds "
                             f"{len(design['components'])}{'' if design['ended'] else ', without its END'}")
        windows, area, share = survey(design, masters, halo, arguments.size, arguments.step)
    except (OSError, CheckError, ValueError, KeyError) as error:
        print(f"placement_windows.py: {error}", file=sys.stderr)
        sys.exit(2)

    dbu = design["dbu"]

    def place(box):
        return f"{box[0] / dbu:7.1f} {box[1] / dbu:7.1f} {box[2] / dbu:7.1f} {box[3] / dbu:7.1f}"

    empty = [window for window in windows if window["cells"] == 0]
    lines = [f"Placement windows of {os.path.basename(arguments.def_file)}",
             f"standard-cell area {area:.0f} um2 outside macros and their halos of {halo[0]:g} x {halo[1]:g} um",
             f"{len(windows)} windows of {arguments.size:g} um at a step of {arguments.step:g} um, "
             f"covering {share:.1%} of that area"]
    lines.append(f"{'window':8s} {'x_min_um':>8s} {'y_min_um':>8s} {'x_max_um':>8s} {'y_max_um':>8s} "
                 f"{'cells':>6s} {'density':>8s}")
    for window in empty:
        lines.append(f"{'empty':8s} {place(window['box'])} {window['cells']:6d} {window['density']:8.1%}")
    held = [window for window in windows if window["cells"]]
    for window in sorted(held, key=lambda item: item["density"])[:arguments.sparse]:
        lines.append(f"{'sparse':8s} {place(window['box'])} {window['cells']:6d} {window['density']:8.1%}")
    lines.append(f"{len(empty)} of {len(windows)} windows hold no logic cell")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    sys.exit(1 if empty else 0)


if __name__ == "__main__":
    main()
