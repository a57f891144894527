#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_boxes.py: metal fill of a GDS as boxes for the database
# ------------------------------------------------------------------
import argparse
import sys

import klayout.db as db

METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FILL_DATATYPE = 22

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"fill_boxes: {arguments.gds} has no cell {arguments.top}")
scale = round(layout.dbu * 1000, 9)

# Boxes in database units of 1 nm, one a line
count = 0
with open(arguments.out, "w") as out:
    for number, name in METALS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            for piece in polygon.decompose_trapezoids():
                box = piece.bbox()
                if piece.area() != box.area():
                    sys.exit(f"fill_boxes: {name} fill at {box} is not rectilinear")
                print(name, *(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)), file=out)
                count += 1
if count == 0:
    sys.exit(f"fill_boxes: {arguments.gds} holds no metal fill")
print(f"fill_boxes: {count} boxes")
