# ------------------------------------------------------------------
# check_abstract.py: LEF abstract against outline and pin edges
# ------------------------------------------------------------------
# It runs in OpenROAD's Python, which holds the odb module:
# openroad -python -no_splash -exit scripts/check_abstract.py ...
import argparse
import fnmatch
import re
import sys

import odb

# ------------------------------------------------------------------
# Pin edges of the specification
# ------------------------------------------------------------------
PIN_EDGES = [
    ("ADC", ["clk_adc", "adc_data[*]", "adc_q", "adc_rst_n"], "notch"),
    ("Clocks", ["clk_dsp", "clk_shift"], "north gap"),
    ("Command and response", ["cmd_data[*]", "cmd_last", "cmd_valid", "cmd_ready",
                              "rsp_data[*]", "rsp_last", "rsp_valid", "rsp_ready"], "north gap"),
    ("Reset", ["dsp_rst_n"], "north gap"),
    ("Test", ["test_mode", "test_trigger", "scan_en", "scan_in[*]", "scan_out[*]"], "north gap"),
    ("Correlator output", ["out_i[*]", "out_q[*]", "out_valid"], "east middle"),
]
SUPPLY_LAYER = "TopMetal1"
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# "Near the inner corner" and "middle" are read as the quarter of the
# notch edge next to the corner and the middle fifth of the east edge.
CORNER_SHARE = 0.25
MIDDLE_SHARE = 0.20

# An obstruction may leave this much free round a signal pin of its layer.
KEEP_AWAY = 5.0

# macros on either side of the north pin gap
GAP_WEST = ["u_fft.u_delay128.u_macro", "u_fft.u_delay64.u_macro"]
GAP_EAST = ["u_time_reorder.u_time_buffer.u_macro"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="check a block's LEF abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", default="agraffe_isu", help="top level, the abstract's macro name")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the macros beside the gap")
    parser.add_argument("--outline", required=True, help="die polygon in um, x y pairs")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# ------------------------------------------------------------------
# Rectangle sets in database units
# ------------------------------------------------------------------
def grid_cells(rects, bounds):
    xs = sorted({x for r in rects + bounds for x in (r[0], r[2])})
    ys = sorted({y for r in rects + bounds for y in (r[1], r[3])})
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            yield (xs[i], ys[j], xs[i + 1], ys[j + 1])


def covered(cell, rects):
    return any(r[0] <= cell[0] and cell[2] <= r[2] and r[1] <= cell[1] and cell[3] <= r[3] for r in rects)


def area(cell):
    return (cell[2] - cell[0]) * (cell[3] - cell[1])


def l_rects(points):
    """Two rectangles of an L given counter-clockwise from the notch's south-east corner."""
    (notch_x, _), (width, _), (_, height), _, (_, notch_y), _ = points
    return [(notch_x, 0, width, notch_y), (0, notch_y, width, height)]


def macro_boxes(def_file, names, sizes):
    wanted = set(names)
    boxes = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_file) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and match.group(1) in wanted:
                    name, master, x, y, orientation = match.groups()
                    width, height = sizes[master]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    boxes[name] = (int(x), int(y), int(x) + width, int(y) + height)
    missing = wanted - set(boxes)
    if missing:
        sys.exit(f"check_abstract: {', '.join(sorted(missing))} not in {def_file}")
    return boxes


def main():
    args = parse_arguments()
    failures = []
    lines = []

    database = odb.dbDatabase.create()
    odb.read_lef(database, args.tech_lef)
    for lef in args.macro_lefs:
        odb.read_lef(database, lef)
    odb.read_lef(database, args.lef)
    tech = database.getTech()
    dbu = tech.getDbUnitsPerMicron()
    master = database.findMaster(args.design)
    if master is None:
        sys.exit(f"check_abstract: no macro {args.design} in {args.lef}")

    def microns(value):
        return value / dbu

    # ------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------
    numbers = [round(float(value) * dbu) for value in args.outline.split()]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) != 6:
        sys.exit(f"check_abstract: the outline '{args.outline}' is not an L")
    l_shape = l_rects(points)
    notch_x, _ = points[0]
    _, notch_y = points[4]
    width, height = points[1][0], points[2][1]
    bounding_box = (0, 0, width, height)
    l_area = sum(area(r) for r in l_shape)

    lines.append(f"abstract {args.lef}")
    lines.append(f"outline  {microns(width):g} x {microns(height):g} um, notch {microns(notch_x):g} x "
                 f"{microns(notch_y):g} um, L {l_area / dbu ** 2:,.0f} um2")
    size = (master.getWidth(), master.getHeight())
    lines.append(f"SIZE     {microns(size[0]):g} x {microns(size[1]):g} um")
    if size != (width, height):
        failures.append("SIZE is not the bounding box of the L")

    overlap = [p for p in master.getPolygonObstructions() if p.getTechLayer().getName() == "OVERLAP"]
    if len(overlap) != 1:
        failures.append(f"{len(overlap)} OVERLAP polygons, not one")
    else:
        corners = [(point.getX(), point.getY()) for point in overlap[0].getPolygon().getPoints()]
        if corners[0] == corners[-1]:
            corners = corners[:-1]
        shown = " ".join(f"{microns(x):g} {microns(y):g}" for x, y in corners)
        lines.append(f"OVERLAP  {shown}")
        if sorted(corners) != sorted(points):
            failures.append("the OVERLAP polygon is not the L")

    # ------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------
    sizes = {}
    for library in database.getLibs():
        for cell in library.getMasters():
            sizes[cell.getName()] = (cell.getWidth(), cell.getHeight())
    macros = macro_boxes(args.def_file, GAP_WEST + GAP_EAST, sizes)
    gap = (max(macros[name][2] for name in GAP_WEST), min(macros[name][0] for name in GAP_EAST))
    lines.append(f"pin gap  x {microns(gap[0]):g} to {microns(gap[1]):g} um")

    def edge_of(box):
        x0, y0, x1, y1 = box
        in_box = 0 <= x0 and 0 <= y0 and x1 <= width and y1 <= height
        in_notch = x0 < notch_x and y0 < notch_y
        if not in_box or in_notch:
            return "outside the L"
        if y1 == height:
            return "north gap" if gap[0] <= x0 and x1 <= gap[1] else "north"
        if x1 == width:
            middle = height / 2
            near = abs((y0 + y1) / 2 - middle) <= MIDDLE_SHARE * height / 2
            return "east middle" if near else "east"
        if x0 == notch_x and y1 <= notch_y:
            return "notch" if notch_y - y0 <= CORNER_SHARE * notch_y else "notch, far from the corner"
        if y0 == 0:
            return "south"
        if x0 == 0:
            return "west"
        if y0 == notch_y and x1 <= notch_x:
            return "notch, north-facing"
        return "inside"

    def crosses(layer, edge):
        direction = layer.getDirection()
        if edge.startswith("north"):
            return direction == "VERTICAL"
        return direction == "HORIZONTAL"

    wanted = {}
    for interface, patterns, edge in PIN_EDGES:
        for pattern in patterns:
            wanted[pattern] = (interface, edge)

    lines.append("")
    lines.append(f"{'pin':16s} {'interface':22s} {'edge (spec)':14s} {'edge (LEF)':28s} layer")
    signal_pins = 0
    matched = set()
    for term in sorted(master.getMTerms(), key=lambda term: term.getName()):
        name = term.getName()
        shapes = [box for pin in term.getMPins() for box in pin.getGeometry()]
        if not shapes:
            failures.append(f"{name} has no shape")
            continue
        if term.getSigType() in ("POWER", "GROUND"):
            layers = sorted({box.getTechLayer().getName() for box in shapes})
            outside = [box for box in shapes
                       if edge_of((box.xMin(), box.yMin(), box.xMax(), box.yMax())) == "outside the L"]
            found = f"{len(shapes)} straps, {len(outside)} outside"
            lines.append(f"{name:16s} {'supply':22s} {'':14s} {found:28s} {', '.join(layers)}")
            if layers != [SUPPLY_LAYER]:
                failures.append(f"{name} lies on {', '.join(layers)}, not {SUPPLY_LAYER}")
            if outside:
                failures.append(f"{name} has {len(outside)} shapes outside the L")
            continue
        signal_pins += 1
        patterns = [pattern for pattern in wanted if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))]
        if len(patterns) != 1:
            failures.append(f"{name} is not a port of the specification's Pins table")
            continue
        matched.add(patterns[0])
        interface, edge = wanted[patterns[0]]
        for box in shapes:
            layer = box.getTechLayer()
            found = edge_of((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            lines.append(f"{name:16s} {interface:22s} {edge:14s} {found:28s} {layer.getName()}")
            if found != edge:
                failures.append(f"{name} lies on the {found} edge, not the {edge} edge")
            if layer.getName() not in SIGNAL_LAYERS:
                failures.append(f"{name} lies on {layer.getName()}, outside the signal layers")
            elif not crosses(layer, edge):
                failures.append(f"{name} lies on {layer.getName()}, whose direction runs along its edge")
    for pattern in wanted:
        if pattern not in matched:
            failures.append(f"no pin for {pattern}")

    # ------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------
    supply = tech.findLayer(SUPPLY_LAYER)
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        obstructions.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    pin_shapes = {}
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getMPins():
            for box in pin.getGeometry():
                pin_shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    keep_away = round(KEEP_AWAY * dbu)
    lines.append("")
    lines.append(f"{'layer':10s} {'obstructed (um2)':>16s} {'least allowed':>16s} {'free in L':>12s} "
                 f"{'in notch':>10s} {'outside':>10s}")
    routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    for layer in routing:
        name = layer.getName()
        rects = obstructions.get(name, [])
        above = layer.getRoutingLevel() > supply.getRoutingLevel()
        if above:
            if rects:
                failures.append(f"{name} is obstructed above the supply pins' {SUPPLY_LAYER}, where the chip's "
                                f"straps cross the block")
            blocked = sum(area(cell) for cell in grid_cells(rects, [bounding_box]) if covered(cell, rects))
            lines.append(f"{name:10s} {blocked / dbu ** 2:16,.0f} {'none allowed':>16s}")
            continue
        keep = [(x0 - keep_away, y0 - keep_away, x1 + keep_away, y1 + keep_away)
                for x0, y0, x1, y1 in pin_shapes.get(name, [])]
        blocked = free = notch = outside = allowance = stray = 0
        for cell in grid_cells(rects + keep, l_shape + [bounding_box]):
            in_l = covered(cell, l_shape)
            in_box = covered(cell, [bounding_box])
            is_blocked = covered(cell, rects)
            near_pin = covered(cell, keep)
            if is_blocked:
                blocked += area(cell)
                if not in_l:
                    if in_box:
                        notch += area(cell)
                    else:
                        outside += area(cell)
            elif in_l:
                free += area(cell)
                if not near_pin:
                    stray += area(cell)
            if in_l and near_pin:
                allowance += area(cell)
        target = l_area - allowance
        lines.append(f"{name:10s} {blocked / dbu ** 2:16,.0f} {target / dbu ** 2:16,.0f} {free / dbu ** 2:12,.1f} "
                     f"{notch / dbu ** 2:10,.1f} {outside / dbu ** 2:10,.1f}")
        if not rects:
            failures.append(f"{name} has no obstruction")
        if notch or outside:
            failures.append(f"{name} is obstructed outside the L ({notch / dbu ** 2:g} um2 in the notch, "
                            f"{outside / dbu ** 2:g} um2 outside the box)")
        if stray:
            failures.append(f"{name} leaves {stray / dbu ** 2:g} um2 of the L free away from its pins")

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"{signal_pins} signal pins; abstract {'FAILED' if failures else 'passed'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(failures):]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
