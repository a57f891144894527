#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_layer_compare.py: layers that differ between two GDS files
# ------------------------------------------------------------------
import argparse
import collections
import hashlib
import os
import re
import sys

import klayout.db as kdb


def layer_names(path):
    names = {}
    with open(path) as file:
        text = file.read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names.setdefault(source, name)
    if not names:
        raise ValueError(f"{path}: no layer names")
    return names


# ------------------------------------------------------------------
# Digests
# ------------------------------------------------------------------
# Every cell's shapes on each layer, and every placement of a cell under
# each layer that the placed cell holds, are reduced to a digest per layer.
# A layer differs exactly when one of its shapes differs in some cell or a
# cell that holds it is placed differently, such as a moved via.
def digests(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    keys = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
            for index in layout.layer_indexes()}
    per_layer = collections.defaultdict(hashlib.sha256)
    counts = collections.Counter()
    holds = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        cell_layers = set()
        for index, key in keys.items():
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                cell_layers.add(key)
                per_layer[key].update(cell.name.encode())
                for shape in shapes:
                    per_layer[key].update(shape.encode())
                counts[key] += len(shapes)
        for inst in cell.each_inst():
            cell_layers |= holds[inst.cell_index]
        holds[cell.cell_index()] = cell_layers
    placements = collections.Counter()
    for cell in layout.each_cell():
        rows = sorted((layout.cell(inst.cell_index).name, inst.cell_index,
                       f"{inst.trans} {inst.na} {inst.nb}") for inst in cell.each_inst())
        for name, index, place in rows:
            row = f"{cell.name} {name} {place}".encode()
            for key in holds[index]:
                per_layer[key].update(row)
            placements[name] += 1
    return {key: value.hexdigest() for key, value in per_layer.items()}, counts, placements


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="layers that differ between two GDS files")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                                         "libs.tech", "klayout", "tech", "sg13g2.lyp"),
                        help="layer properties file that names each layer and datatype")
    parser.add_argument("--report", help="file for the report, as well as standard output")
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layers)
        before, before_counts, before_placements = digests(arguments.before)
        after, after_counts, after_placements = digests(arguments.after)
    except (OSError, RuntimeError, ValueError) as error:
        sys.exit(f"gds_layer_compare.py: {error}")

    lines = [f"Layers of {os.path.basename(arguments.after)} against {os.path.basename(arguments.before)}",
             f"{'layer':8s} {'name':24s} {'shapes before':>14s} {'shapes after':>13s}  result"]
    changed = []
    for key in sorted(set(before) | set(after), key=lambda text: tuple(int(part) for part in text.split("/"))):
        same = before.get(key) == after.get(key)
        if not same:
            changed.append(names.get(key, key))
        lines.append(f"{key:8s} {names.get(key, '?'):24s} {before_counts[key]:14d} {after_counts[key]:13d}  "
                     f"{'same' if same else 'differs'}")
    moved = sorted(name for name in set(before_placements) | set(after_placements)
                   if before_placements[name] != after_placements[name])
    lines.append(f"placements: {sum(before_placements.values())} before, {sum(after_placements.values())} after; "
                 f"cells placed a different number of times: {', '.join(moved) if moved else 'none'}")
    lines.append("layers that differ: " + (", ".join(changed) if changed else "none"))
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")


if __name__ == "__main__":
    main()
