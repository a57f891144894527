#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py: placed design against floorplan and scan targets
# ------------------------------------------------------------------
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import outline  # noqa: E402

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
UTILIZATION_RANGE = (0.45, 0.55)   # 52 % final, growth of the tree and repair still to come
ARM_DENSITY_LIMIT = 0.70           # cell area over the free rows of each arm
ADC_PIN_REACH = 100.0              # um from the inner corner
CONTROLLER_REACH = 100.0           # um from the centroid of the clk_dsp sinks
WIDE_NET = 32                      # pins of a net that places no macro's logic
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MACRO_ORIENTS = {"N": "R0", "FS": "MX"}

DELAY_LINE = "u_fft.u_delay128.u_macro"
TIME_REORDER = "u_time_reorder.u_time_buffer.u_macro"
CONTROLLERS = {"u_adc_clock_controller": "clk_adc", "u_dsp_clock_controller": "clk_dsp"}
CLOCK_GATE = "sg13g2_slgcp_1"       # register clock gate, test enable on SCE
PLAIN_FLOPS = ("u_dsp_clock_controller.", "u_adc_clock_controller.", "u_dsp_reset_sync.",
               "u_adc_reset_sync.", "u_cmd_reset_sync.")
NORTH_PORTS = re.compile(r"^(cmd_|rsp_|test_|scan_|dsp_rst_n$|clk_dsp$|clk_shift$)")
ADC_PORTS = re.compile(r"^(adc_|clk_adc$)")
EAST_PORTS = re.compile(r"^out_")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        master = pin = layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in master["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer and " ".join(buffer).strip():
        raise CheckError("DEF ends inside a statement")


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    design = {"name": None, "die": None, "dbu": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "special_layers": set(), "special_shapes": [],
              "nets": {}, "signal_layers": set(), "wire_points": [], "regions": {}, "groups": {}}
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                            "REGIONS", "GROUPS", "VIAS"):
                section = words[0]
                body = []
            elif words[0] == "DIEAREA":
                design["die"] = points(line)
            elif words[0] == "DESIGN" and len(words) > 1:
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append(row(words))
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    if section is not None:
        raise CheckError(f"DEF section {section} has no END")
    if not design["name"] or not design["die"] or not design["dbu"] or not design["rows"] or not design["components"]:
        raise CheckError("DEF lacks its die, units, rows or components")
    return design


def row(words):
    # ROW name site x y orient DO n BY 1 STEP sx sy
    try:
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
    except (IndexError, ValueError):
        raise CheckError(f"unparsed row: {' '.join(words)}")
    return {"x": x, "y": y, "width": count * step, "name": words[1]}


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace(";", " ; ").split()
        if not words or words[0] != "-":
            raise CheckError(f"unparsed {section} statement: {statement[:80]}")
        name = unescape(words[1])
        if section == "COMPONENTS":
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              statement)
            design["components"][name] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            design["pins"][name] = pin_statement(name, statement)
        elif section == "BLOCKAGES":
            rects = points(statement)
            if len(rects) != 2:
                raise CheckError(f"unparsed blockage: {statement[:80]}")
            layer = re.search(r"LAYER\s+(\S+)", statement)
            design["blockages"].append({
                "layer": layer.group(1) if layer else None,
                "placement": "PLACEMENT" in words,
                "soft": "SOFT" in words,
                "rect": rect(*rects),
            })
        elif section == "SPECIALNETS":
            for layer, *_ in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", statement):
                design["special_layers"].add(layer)
            for layer, width, coordinates in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})",
                    statement):
                ends = points(coordinates)
                half = int(width) // 2
                design["special_shapes"].append(
                    (layer, min(ends[0][0], ends[1][0]) - half, min(ends[0][1], ends[1][1]) - half,
                     max(ends[0][0], ends[1][0]) + half, max(ends[0][1], ends[1][1]) + half))
        elif section == "NETS":
            head = statement.split("+")[0]
            terms = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            design["nets"][name] = terms
            routing = statement.split("+ ROUTED", 1)
            if len(routing) == 2:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", "ROUTED" + routing[1]):
                    design["signal_layers"].add(layer)
                design["wire_points"].extend(points(routing[1]))
        elif section == "REGIONS":
            design["regions"][name] = rect(*points(statement)[:2])
        elif section == "GROUPS":
            region = re.search(r"\+\s+REGION\s+(\S+)", statement)
            members = [unescape(word) for word in words[2:] if word not in ("+", ";")]
            if region:
                members = members[:members.index("REGION")]
            design["groups"][name] = {"members": members, "region": region.group(1) if region else None}


def rect(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[0], second[0]), max(first[1], second[1]))


def pin_statement(name, statement):
    net = re.search(r"\+\s+NET\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    shapes = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        statement)
    boxes = []
    if place:
        x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
        for layer, *corners in shapes:
            x1, y1, x2, y2 = map(int, corners)
            if orient in ("N", "FN"):
                boxes.append((layer, x + x1, y + y1, x + x2, y + y2))
            elif orient in ("S", "FS"):
                boxes.append((layer, x - x2, y - y2, x - x1, y - y1))
            else:
                raise CheckError(f"pin {name} in orientation {orient}, which the check does not read")
    return {"net": net.group(1) if net else None, "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "", "boxes": boxes}


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def component_box(component, master, dbu):
    width, height = (round(value * dbu) for value in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# The core is the extent of the rows and of any boxes given. Its notch
# reaches from the core's south-west corner to the nearest rows and boxes of
# the two arms, so the notch and its margin count as outside.
class Floorplan:
    def __init__(self, design, boxes=()):
        die = design["die"]
        if len(die) == 2:
            raise CheckError("the die is a rectangle, not an L")
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        inner = [(x, y) for x, y in die if self.box[0] < x < self.box[2] and self.box[1] < y < self.box[3]]
        if len(die) != 6 or len(inner) != 1 or (self.box[0], self.box[1]) in die:
            raise CheckError(f"the die is not an L notched at its south-west corner: {die}")
        self.notch_x, self.notch_y = inner[0]
        self.notch = (self.box[0], self.box[1], self.notch_x, self.notch_y)

        rows = design["rows"]
        self.row_height = min(r2["y"] - r1["y"] for r1, r2 in zip(sorted(rows, key=lambda r: r["y"]),
                                                                  sorted(rows, key=lambda r: r["y"])[1:])
                              if r2["y"] > r1["y"])
        extents = [(r["x"], r["y"], r["x"] + r["width"], r["y"] + self.row_height) for r in rows] + list(boxes)
        self.core = (min(e[0] for e in extents), min(e[1] for e in extents),
                     max(e[2] for e in extents), max(e[3] for e in extents))
        self.south_arm_x = min(e[0] for e in extents if e[1] < self.notch_y)
        self.west_arm_y = min(e[1] for e in extents if e[0] < self.notch_x)
        self.core_notch_area = (self.south_arm_x - self.core[0]) * (self.west_arm_y - self.core[1])
        self.core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1]) - self.core_notch_area

    def arm(self, x, y):
        if x < self.notch_x and y >= self.notch_y:
            return "west arm"
        if x >= self.notch_x and y < self.notch_y:
            return "south arm"
        if x >= self.notch_x and y >= self.notch_y:
            return "body"
        return "notch"


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def add(self, name, good, detail):
        self.lines.append(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self, report_path):
        """Print the results and a summary, write them to the report, return the exit code."""
        summary = f"{self.passed} passed, {self.failed} failed"
        text = "\n".join(self.lines + [summary]) + "\n"
        sys.stdout.write(text)
        if report_path:
            os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
            with open(report_path, "w") as report:
                report.write(text)
        return 1 if self.failed else 0


def read_config(paths):
    # A later file's settings override an earlier one's, as make includes them.
    settings = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for line in text.splitlines():
            found = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    path = paths[-1]
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO", "MACRO_CHANNEL",
                 "SCAN_CHAINS", "SCAN_CHAIN_LIMIT", "FASTROUTE_TCL"):
        if name not in settings:
            raise CheckError(f"{path} does not set {name}")
    return settings


def check_outline(results, plan, dbu, name):
    width = (plan.box[2] - plan.box[0]) / dbu
    height = (plan.box[3] - plan.box[1]) / dbu
    notch_share = ((plan.notch_x - plan.box[0]) / dbu / width, (plan.notch_y - plan.box[1]) / dbu / height)
    results.add("outline shape", abs(notch_share[0] - outline.NOTCH_WIDTH) < 0.005 and
                abs(notch_share[1] - outline.NOTCH_HEIGHT) < 0.005,
                f"{width:g} x {height:g} um, notch {notch_share[0]:.1%} of the width and "
                f"{notch_share[1]:.1%} of the height")
    derived = outline.derive(name)
    results.add("outline size", abs(width - derived["width"]) < 0.01 and abs(height - derived["height"]) < 0.01,
                f"die {width:g} x {height:g} um, derivation {derived['width']:g} x {derived['height']:g} um")


def check_keepouts(results, design, plan, masters):
    rows_in = [r["name"] for r in design["rows"]
               if overlaps((r["x"], r["y"], r["x"] + r["width"], r["y"] + plan.row_height), plan.notch)]
    results.add("notch rows", not rows_in, f"{len(rows_in)} rows enter the notch")

    placement = any(b["placement"] and not b["soft"] and covers(b["rect"], plan.notch)
                    for b in design["blockages"])
    results.add("notch placement blockage", placement, "hard blockage over the whole notch"
                if placement else "no hard placement blockage covers the notch")

    clearance = 2 * design["dbu"]
    shrunk = (plan.notch[0], plan.notch[1], plan.notch[2] - clearance, plan.notch[3] - clearance)
    missing = [layer for layer in SUPPLY_LAYERS + ["TopMetal2"]
               if not any(b["layer"] == layer and covers(b["rect"], shrunk) for b in design["blockages"])]
    results.add("notch routing obstructions", not missing,
                "every layer obstructed" if not missing else f"no obstruction on {', '.join(missing)}")

    inside = [name for name, c in design["components"].items()
              if c["x"] is not None and overlaps(component_box(c, masters[c["master"]], design["dbu"]),
                                                 plan.notch)]
    results.add("notch cells", not inside, f"{len(inside)} cells in the notch {inside[:3]}")

    shapes = [s for s in design["special_shapes"] if overlaps(s[1:], plan.notch)]
    pins = [name for name, pin in design["pins"].items() for box in pin["boxes"] if overlaps(box[1:], plan.notch)]
    wires = [p for p in design["wire_points"] if p[0] < plan.notch_x and p[1] < plan.notch_y]
    results.add("notch wiring", not shapes and not pins and not wires,
                f"{len(shapes)} supply shapes, {len(pins)} pins and {len(wires)} signal wire points in the notch")


def check_utilization(results, design, plan, masters):
    dbu = design["dbu"]
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += area
    core = plan.core_area / dbu / dbu
    utilization = (cell_area + macro_area) / core
    results.add("utilization", UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                f"{utilization:.1%} of the L core ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, "
                f"core {core:.0f} um2), allowed {UTILIZATION_RANGE[0]:.0%} to {UTILIZATION_RANGE[1]:.0%}")
    return cell_area, macro_area


def check_density(results, design, plan, masters):
    dbu = design["dbu"]
    free = {}
    used = {}
    for r in design["rows"]:
        # rows are cut at the notch's inner corner only where the core is
        for arm, start, end in split_row(plan, r):
            free[arm] = free.get(arm, 0.0) + (end - start) * plan.row_height / dbu / dbu
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = component_box(component, master, dbu)
        arm = plan.arm((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        used[arm] = used.get(arm, 0.0) + master["size"][0] * master["size"][1]
    for arm in ("west arm", "south arm", "body"):
        density = used.get(arm, 0.0) / free[arm] if free.get(arm) else math.inf
        results.add(f"density {arm}", density <= ARM_DENSITY_LIMIT,
                    f"{density:.1%} of {free.get(arm, 0.0):.0f} um2 of free rows, limit {ARM_DENSITY_LIMIT:.0%}")


def split_row(plan, r):
    start, end = r["x"], r["x"] + r["width"]
    if r["y"] >= plan.notch_y and start < plan.notch_x < end:
        return [("west arm", start, plan.notch_x), ("body", plan.notch_x, end)]
    return [(plan.arm(start, r["y"]), start, end)]


def macro_pin_side(master, orient):
    signal = [pin for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    ys = [(rect[2] + rect[4]) / 2 for pin in signal for rect in pin["rects"]]
    if not ys:
        raise CheckError(f"{master['name']} has no signal pins")
    bottom = sum(y < master["size"][1] / 2 for y in ys) / len(ys)
    if bottom not in (0.0, 1.0):
        raise CheckError(f"{master['name']} has signal pins on both long edges")
    south = bottom == 1.0
    return "south" if south == (orient == "N") else "north"


def check_macros(results, design, plan, masters, settings, positions):
    dbu = design["dbu"]
    halo = float(settings["MACRO_PLACE_HALO"].split()[0]) * dbu
    channel = float(settings["MACRO_CHANNEL"]) * dbu
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    if not macros:
        raise CheckError("the DEF holds no macro")
    boxes = {name: component_box(c, masters[c["master"]], dbu) for name, c in macros.items()}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        problems = []
        if component["status"] != "FIXED":
            problems.append(f"status {component['status']}")
        if component["orient"] not in MACRO_ORIENTS:
            problems.append(f"orientation {component['orient']}")
        if not covers(plan.core, box) or overlaps(box, (plan.box[0], plan.box[1], plan.south_arm_x,
                                                         plan.west_arm_y)):
            problems.append("outside the L core")
        if component["x"] % 5 or component["y"] % 5:
            problems.append("off the manufacturing grid")
        for other, other_box in boxes.items():
            grown = (other_box[0] - halo, other_box[1] - halo, other_box[2] + halo, other_box[3] + halo)
            if other != name and overlaps(box, grown):
                problems.append(f"within the halo of {other}")
        if component["orient"] in MACRO_ORIENTS:
            side = macro_pin_side(masters[component["master"]], component["orient"])
            front = (box[0], box[1] - channel, box[2], box[1]) if side == "south" else \
                (box[0], box[3], box[2], box[3] + channel)
            if not covers(plan.core, front) or any(overlaps(front, b) for o, b in boxes.items() if o != name):
                problems.append(f"pins face the {side} edge with less than {channel / dbu:g} um clear")
            logic = positions.get(name)
            if logic and ((side == "south" and logic[1] > box[1]) or (side == "north" and logic[1] < box[3])):
                problems.append(f"its logic lies behind the {side} pin edge")
        orient = MACRO_ORIENTS.get(component["orient"], component["orient"])
        results.add(f"macro {name}", not problems,
                    f"{orient} at {box[0] / dbu:g} {box[1] / dbu:g}" + ("; " + "; ".join(problems) if problems else ""))

    # stacked pairs: horizontal overlap and a gap under 200 um
    for first in sorted(boxes):
        for second in sorted(boxes):
            a, b = boxes[first], boxes[second]
            if first >= second or not (a[0] < b[2] and b[0] < a[2]):
                continue
            lower, upper = (a, b) if a[1] < b[1] else (b, a)
            gap = upper[1] - lower[3]
            if gap < 0 or gap > 200 * dbu:
                continue
            span = (max(a[0], b[0]), lower[3], min(a[2], b[2]), upper[1])
            ends = [(span[0] - halo, span[1], span[0], span[3]), (span[2], span[1], span[2] + halo, span[3])]
            closed = [end for end in ends if not covers(plan.core, end) or
                      any(overlaps(end, box) for box in boxes.values())]
            results.add(f"channel {first} / {second}", gap >= channel and not closed,
                        f"{gap / dbu:g} um wide, {2 - len(closed)} of 2 ends open")


def check_pins(results, design, plan):
    dbu = design["dbu"]
    components = design["components"]
    delay = components.get(DELAY_LINE)
    time = components.get(TIME_REORDER)
    if delay is None or time is None:
        raise CheckError("the north gap's macros are missing")
    gap = (design["macro_boxes"][DELAY_LINE][2], design["macro_boxes"][TIME_REORDER][0])
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            bad = [box[0] for box in pin["boxes"] if box[0] != "TopMetal1"]
            results.add(f"pin {name}", pin["boxes"] and not bad, f"{len(pin['boxes'])} TopMetal1 straps"
                        + (f", others on {bad}" if bad else ""))
            continue
        if len(pin["boxes"]) != 1:
            results.add(f"pin {name}", False, f"{len(pin['boxes'])} shapes")
            continue
        layer, x1, y1, x2, y2 = pin["boxes"][0]
        problems = [] if layer in SIGNAL_LAYERS else [f"layer {layer}"]
        if NORTH_PORTS.match(name):
            edge = "north gap"
            if y2 != plan.box[3] or not (gap[0] <= x1 and x2 <= gap[1]):
                problems.append(f"not on the north edge between {gap[0] / dbu:g} and {gap[1] / dbu:g} um")
        elif ADC_PORTS.match(name):
            edge = "notch edge"
            if x1 != plan.notch_x or y2 > plan.notch_y or y1 < plan.notch_y - ADC_PIN_REACH * dbu:
                problems.append("not on the notch's east-facing edge near the inner corner")
        elif EAST_PORTS.match(name):
            edge = "east edge"
            third = (plan.box[3] - plan.box[1]) / 3
            if x2 != plan.box[2] or y1 < plan.box[1] + third or y2 > plan.box[3] - third:
                problems.append("not in the middle third of the east edge")
        else:
            edge = "no edge"
            problems.append("no edge is planned for it")
        results.add(f"pin {name}", not problems,
                    f"{layer} at {x1 / dbu:g} {y1 / dbu:g} on the {edge}" + ("; " + "; ".join(problems) if problems else ""))


# ------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.port_net = {port: net for net, ports in self.ports.items() for port in ports}

    def direction(self, inst, pin):
        master = self.masters[self.components[inst]["master"]]
        if pin not in master["pins"]:
            raise CheckError(f"{inst} has no pin {pin}")
        return master["pins"][pin]["direction"]

    def single_input(self, inst):
        master = self.masters[self.components[inst]["master"]]
        inputs = [pin for pin, data in master["pins"].items()
                  if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]
        return inputs[0] if len(inputs) == 1 else None

    def is_buffer(self, inst):
        return self.single_input(inst) is not None and not re.search(r"tie", self.components[inst]["master"])

    def source(self, net):
        # cell behind buffers, inverters and register clock gates, with the
        # count of inversions; a gate is followed through its clock pin
        inversions = 0
        for _ in range(1000):
            if net not in self.driver:
                return None, inversions
            inst, _pin = self.driver[net]
            if inst != "PIN" and self.components[inst]["master"] == CLOCK_GATE:
                net = self.net_of.get((inst, "CLK"))
                continue
            if inst == "PIN" or not self.is_buffer(inst):
                return inst, inversions
            inversions += "inv" in self.components[inst]["master"]
            net = self.net_of.get((inst, self.single_input(inst)))
        raise CheckError(f"buffer loop behind {net}")

    def sinks(self, net):
        # loads reached through buffers and inverters
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.ports.get(current, []):
                if self.driver.get(current) != ("PIN", port):
                    found.append(("PIN", port))
            for inst, pin in self.loads.get(current, []):
                if self.is_buffer(inst) and not self.is_flop(inst):
                    output = [p for p, d in self.masters[self.components[inst]["master"]]["pins"].items()
                              if d["direction"] == "OUTPUT"]
                    stack.extend(self.net_of[(inst, p)] for p in output if (inst, p) in self.net_of)
                else:
                    found.append((inst, pin))
        return found

    def is_flop(self, inst):
        return "CLK" in self.masters[self.components[inst]["master"]]["pins"] and \
            re.match(r"sg13g2_s?df", self.components[inst]["master"]) is not None


def check_chains(results, design, masters, settings):
    netlist = Netlist(design, masters)
    chains = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_CHAIN_LIMIT"])
    controllers = {f"{prefix}.u_clock_mux.u_cell": clock for prefix, clock in CONTROLLERS.items()}

    domain = {}
    for inst in design["components"]:
        if netlist.is_flop(inst):
            root, _ = netlist.source(netlist.net_of.get((inst, "CLK")))
            domain[inst] = controllers.get(root)
    scan = {inst for inst, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}
    plain_scan = sorted(inst for inst in scan if inst.startswith(PLAIN_FLOPS))
    results.add("plain flops", not plain_scan, f"{len(plain_scan)} controller or reset flops are scan cells")
    unclocked = sorted(inst for inst in scan if domain.get(inst) is None)
    results.add("scan clocks", not unclocked, f"{len(unclocked)} scan flops without a controller clock")

    enable = design.get("pins", {}).get("scan_en")
    enable_net = netlist.port_net.get("scan_en")
    enabled = {inst for inst, pin in netlist.sinks(enable_net) if pin == "SCE"} if enable_net else set()
    results.add("scan enable", scan <= enabled and enable is not None,
                f"{len(scan - enabled)} of {len(scan)} scan flops miss scan_en")

    fanout = max((len(netlist.loads.get(net, [])) for net in
                  {netlist.net_of[(inst, "SCE")] for inst in scan if (inst, "SCE") in netlist.net_of}), default=0)
    results.add("scan enable tree", fanout <= 8, f"largest scan_en net drives {fanout} pins, limit 8")

    chained = {}
    for chain in range(chains):
        start = netlist.port_net.get(f"scan_in[{chain}]")
        members = []
        problem = None
        net = start
        while problem is None:
            sinks = [s for s in netlist.sinks(net) if s[1] == "SCD" or s[0] == "PIN"] if net else []
            scan_sinks = [s for s in sinks if s[1] == "SCD"]
            port_sinks = [s for s in sinks if s[0] == "PIN" and s[1] == f"scan_out[{chain}]"]
            if port_sinks and not scan_sinks:
                break
            if len(scan_sinks) != 1:
                problem = f"after {len(members)} flops the chain has {len(scan_sinks)} next flops"
                break
            inst = scan_sinks[0][0]
            if inst in chained:
                problem = f"{inst} is also in chain {chained[inst]}"
                break
            chained[inst] = chain
            members.append(inst)
            net = netlist.net_of.get((inst, "Q"))
        clock = "clk_adc" if chain == 0 else "clk_dsp"
        wrong = [inst for inst in members if domain.get(inst) != clock]
        last = members[-1] if members else None
        first_stage = False
        if last:
            source, _ = netlist.source(netlist.net_of.get((last, "D")))
            first_stage = source in domain and domain[source] not in (None, clock)
        good = problem is None and members and len(members) <= limit and not wrong and not first_stage
        detail = f"{len(members)} {clock} flops, limit {limit}"
        if problem:
            detail += f"; {problem}"
        if wrong:
            detail += f"; {len(wrong)} flops of another clock"
        if first_stage:
            detail += f"; ends on the first stage {last}"
        results.add(f"scan chain {chain}", good, detail)
    missing = sorted(scan - set(chained))
    results.add("scan coverage", not missing, f"{len(chained)} of {len(scan)} scan flops chained")


def check_controllers(results, design, masters, plan):
    dbu = design["dbu"]
    netlist = Netlist(design, masters)
    root = "u_dsp_clock_controller.u_clock_mux.u_cell"
    sinks = []
    for inst in design["components"]:
        if netlist.is_flop(inst):
            source, _ = netlist.source(netlist.net_of.get((inst, "CLK")))
            if source == root:
                sinks.append(component_box(design["components"][inst], masters[design["components"][inst]["master"]],
                                           dbu))
    if not sinks:
        raise CheckError("no register is clocked by the dsp clock controller")
    centroid = (sum((b[0] + b[2]) / 2 for b in sinks) / len(sinks), sum((b[1] + b[3]) / 2 for b in sinks) / len(sinks))
    gate = design["components"].get(root)
    if gate is None or gate["x"] is None:
        raise CheckError("the dsp clock controller's mux is not placed")
    box = component_box(gate, masters[gate["master"]], dbu)
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    distance = math.hypot(center[0] - centroid[0], center[1] - centroid[1]) / dbu
    results.add("dsp clock controller", distance <= CONTROLLER_REACH,
                f"at {center[0] / dbu:.0f} {center[1] / dbu:.0f}, {distance:.0f} um from the centroid of "
                f"{len(sinks)} clk_dsp sinks at {centroid[0] / dbu:.0f} {centroid[1] / dbu:.0f}, "
                f"limit {CONTROLLER_REACH:g} um")
    adc = design["components"].get("u_adc_clock_controller.u_clock_mux.u_cell")
    corner = math.hypot(adc["x"] - plan.south_arm_x, adc["y"] - plan.west_arm_y) / dbu if adc and adc["x"] else math.inf
    results.add("adc clock controller", corner <= 100.0, f"{corner:.0f} um from the inner corner")


def logic_positions(design, masters):
    # Centroid of the cells on each macro's signal pins. Clock, reset and
    # other wide nets reach the whole block and are left out.
    netlist = Netlist(design, masters)
    dbu = design["dbu"]
    positions = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        points_found = []
        for pin, data in master["pins"].items():
            net = netlist.net_of.get((name, pin))
            if data["use"] in ("POWER", "GROUND") or net is None:
                continue
            terms = netlist.loads.get(net, []) + ([netlist.driver[net]] if net in netlist.driver else [])
            if len(terms) > WIDE_NET:
                continue
            for inst, _ in terms:
                other = design["components"].get(inst)
                if inst != name and other and other["x"] is not None and \
                        not re.search(r"tie", other["master"]):
                    box = component_box(other, masters[other["master"]], dbu)
                    points_found.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if points_found:
            positions[name] = (sum(p[0] for p in points_found) / len(points_found),
                               sum(p[1] for p in points_found) / len(points_found))
    return positions


def check_layers(results, design, settings, flow_dir):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    results.add("signal layer settings", (low, high) == ("Metal2", "Metal5"), f"{low} to {high}")
    fastroute = os.path.join(flow_dir, os.path.basename(settings["FASTROUTE_TCL"]))
    try:
        text = open(fastroute).read()
    except OSError as error:
        raise CheckError(f"cannot read {fastroute}: {error}")
    results.add("router layer setting",
                "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" in text,
                "the router takes the signal layers from the settings")
    wrong = sorted(design["signal_layers"] - set(SIGNAL_LAYERS))
    results.add("signal wiring layers", not wrong, f"wires on {sorted(design['signal_layers']) or 'no layer yet'}"
                + (f", outside Metal2 to Metal5: {wrong}" if wrong else ""))
    supply = sorted(design["special_layers"] - set(SUPPLY_LAYERS))
    results.add("supply layers", not supply and "TopMetal1" in design["special_layers"],
                f"grid on {sorted(design['special_layers'])}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    if os.path.isdir(sram):
        paths += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]
    return paths


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--config", action="append", required=True, help="flow settings, repeated for overrides")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    results = Results()
    try:
        settings = read_config(arguments.config)
        masters = read_lef(arguments.lef or default_lefs())
        design = read_def(arguments.def_file)
        unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if unknown:
            raise CheckError(f"no LEF for {unknown[:5]}")
        unplaced = [name for name, c in design["components"].items() if c["x"] is None]
        results.add("placement", not unplaced, f"{len(unplaced)} of {len(design['components'])} cells unplaced")
        design["macro_boxes"] = {name: component_box(c, masters[c["master"]], design["dbu"])
                                 for name, c in design["components"].items()
                                 if masters[c["master"]]["class"] == "BLOCK" and c["x"] is not None}
        # Rows only, so that a macro off the rows fails its check.
        plan = Floorplan(design)
        check_outline(results, plan, design["dbu"], design["name"])
        check_keepouts(results, design, plan, masters)
        check_utilization(results, design, plan, masters)
        check_density(results, design, plan, masters)
        check_macros(results, design, plan, masters, settings, logic_positions(design, masters))
        check_pins(results, design, plan)
        check_controllers(results, design, masters, plan)
        check_chains(results, design, masters, settings)
        check_layers(results, design, settings, os.path.dirname(os.path.abspath(arguments.config[0])))
    except (CheckError, KeyError, ValueError, ZeroDivisionError) as error:
        results.add("read", False, f"{type(error).__name__}: {error}")

    return results.finish(arguments.report)


if __name__ == "__main__":
    sys.exit(main())
