#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan_picture.py: routed block drawn with cells coloured by unit
# ------------------------------------------------------------------
import argparse
import glob
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as kdb

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------
# Every pattern must match at least one cell or macro of the DEF.
UNITS = [
    ("Capture",            "#e15759", [r"u_capture\."]),
    ("Window",             "#a0cbe8", [r"u_window\."]),
    ("FFT",                "#4e79a7", [r"u_fft\."]),
    ("Spectrum reorder",   "#76b7b2", [r"u_spectrum_reorder\."]),
    ("Excision",           "#59a14f", [r"u_excision\."]),
    ("Time reorder",       "#edc948", [r"u_time_reorder\."]),
    ("Canceller channel",  "#f28e2b", [r"g_channel\[\d+\]\.u_channel\."]),
    ("Command unit",       "#b07aa1", [r"u_command\."]),
    ("Output stage",       "#9c755f", [r"u_output\."]),
    ("Clocking and sequencer", "#d4166a",
     [r"u_(adc|dsp)_clock_controller[._]", r"u_(adc|dsp|cmd)_reset_sync\.", r"u_sequencer\."]),
    ("Spare cells",        "#000000", [r"spare_c\d+_"]),
]

# With a second channel each channel gets its own colour.
CHANNEL_UNITS = [
    ("Canceller channel 0", "#f28e2b", [r"g_channel\[0\]\.u_channel\."]),
    ("Canceller channel 1", "#ff9da7", [r"g_channel\[1\]\.u_channel\."]),
]


def split_channels(units):
    index = next(i for i, (label, _, _) in enumerate(units) if label == "Canceller channel")
    return units[:index] + CHANNEL_UNITS + units[index + 1:]


MACRO_ROLES = {
    "u_delay128":        "delay line 128",
    "u_delay64":         "delay line 64",
    "u_spectrum_buffer": "spectrum buffer",
    "u_power_buffer":    "bin power",
    "u_time_buffer":     "time buffer",
    "u_code_buffer":     "code memory",
    "u_sample_buffer":   "sample buffer",
}

WHITE      = "#ffffff"
CORE       = "#eeeeee"
INK        = "#000000"
FLOW_GREY  = "#a8a8a8"
PIN_COLOUR = "#202020"

# Pins that tie a cell to a clock, reset or scan chain say nothing
# about the unit it belongs to, and nor do wide nets.
GLOBAL_PINS = {"CLK", "GATE", "GCLK", "RESET_B", "SET_B", "SCD", "SCE"}
WIDE_NET = 32

SCALE = 0.5          # pixels per um
SUBPIXELS = 4        # per pixel and axis
MARGIN = 16          # pixels around the die
PIN_TICK = 9         # pixels
TEXT_HEIGHT = 13     # pixels per line
SMOOTHING = 2        # pixels each side of the majority window
COVERED = 0.15       # least share of a window covered by cells
SCALE_BAR = 200      # um


class PictureError(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def default_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    paths = sorted(glob.glob(os.path.join(kit, "sg13g2_stdcell", "lef", "*.lef")))
    paths += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    if not paths:
        raise PictureError(f"no LEF found under {kit}, give --lef")
    return paths


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def statements(handle, first):
    """Yield the statements of a DEF section, one string each."""
    text = first
    for line in handle:
        if line.startswith("END "):
            return
        text += line
        if line.rstrip().endswith(";"):
            yield text
            text = ""


def read_def(path):
    design = {"components": [], "pins": [], "nets": [], "dbu": None, "die": None, "name": ""}
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                design["die"] = points
            elif words[0] == "COMPONENTS":
                for text in statements(handle, ""):
                    fields = text.split()
                    found = placement.search(text)
                    if not found:
                        raise PictureError(f"component {fields[1]} is not placed")
                    design["components"].append({
                        "name": unescape(fields[1]), "master": fields[2],
                        "x": int(found.group(2)), "y": int(found.group(3)), "orient": found.group(4),
                        "flow": bool(re.search(r"\+\s*SOURCE\s+(TIMING|DIST)", text)),
                    })
            elif words[0] == "PINS":
                for text in statements(handle, ""):
                    design["pins"] += read_pin(text)
            elif words[0] == "NETS":
                design["nets"] = read_nets(handle)
    if design["dbu"] is None or design["die"] is None or not design["components"]:
        raise PictureError(f"{path}: no units, die area or components")
    return design


def read_pin(text):
    if re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
        return []
    name = text.split()[1]
    shapes, ports = [], []
    tokens = re.findall(r"\(\s*-?\d+\s+-?\d+\s*\)|\S+", text)
    for index, token in enumerate(tokens):
        if token == "LAYER":
            corners = [tuple(map(int, tokens[index + k].strip("() ").split())) for k in (2, 3)]
            shapes.append(corners)
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = map(int, tokens[index + 1].strip("() ").split())
            orient = tokens[index + 2]
            for (x0, y0), (x1, y1) in shapes:
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                if orient in ("E", "W", "FE", "FW"):
                    cx, cy = cy, cx
                ports.append((unescape(name), x + cx, y + cy))
            shapes = []
    return ports


def read_nets(handle):
    """Return the connections of every net as [(instance, pin)]."""
    nets = []
    header = None
    for line in handle:
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            header = ""
        if header is None:
            continue
        cut = re.search(r"(^|\s)[+;]", stripped)
        header += stripped[:cut.start()] if cut else stripped
        if cut:
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
            nets.append([(unescape(instance), pin) for instance, pin in pairs if instance != "PIN"])
            header = None
    return nets


# ------------------------------------------------------------------
# Unit of each cell
# ------------------------------------------------------------------
def unit_by_name(name, patterns):
    for unit, expressions in enumerate(patterns):
        for expression in expressions:
            if expression.match(name):
                return unit
    return None


def attribute_by_nets(cells, nets, macros):
    """Give each unnamed netlist cell the unit of the nearest named cell.

    Synthesis flattens the design and names most logic cells by number
    only, so the unit of such a cell is taken from the cells it shares
    nets with, one net at a time outward from the named cells.
    """
    neighbours = defaultdict(set)
    for connections in nets:
        members = {instance for instance, pin in connections
                   if pin not in GLOBAL_PINS and instance in cells and instance not in macros}
        if len(members) > WIDE_NET:
            continue
        for member in members:
            neighbours[member] |= members

    frontier = [name for name, cell in cells.items() if cell["unit"] is not None]
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours[name]:
                cell = cells[other]
                if cell["unit"] is None and cell["reach"] is None:
                    votes[other][cells[name]["unit"] if cells[name]["unit"] is not None
                                 else cells[name]["reach"]] += 1
        frontier = []
        for name, counter in votes.items():
            best = max(counter.values())
            cells[name]["reach"] = min(unit for unit, count in counter.items() if count == best)
            frontier.append(name)


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------
def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


def tint(colour, amount):
    return "#" + "".join(f"{round(255 - (255 - value) * amount):02x}" for value in rgb(colour))


def text_mask(text, height=TEXT_HEIGHT):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001, 1.0).sized(15)
    pixel = int(generator.height() / height)
    box = region.bbox()
    columns = box.width() // pixel + 3
    rows = box.height() // pixel + 3
    origin = kdb.Point(box.left - pixel, box.bottom - pixel)
    area = np.array(region.rasterize(origin, kdb.Vector(pixel, pixel), columns, rows), dtype=float)
    return area[::-1] / pixel ** 2 > 0.4


class Canvas:
    def __init__(self, height, width):
        self.index = np.zeros((height, width), dtype=np.uint8)
        self.colours = [WHITE]

    def colour(self, colour):
        if colour not in self.colours:
            self.colours.append(colour)
        return self.colours.index(colour)

    def box(self, x0, y0, x1, y1, colour):
        self.index[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = self.colour(colour)

    def frame(self, x0, y0, x1, y1, colour, width=2):
        for box in ((x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1),
                    (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)):
            self.box(*box, colour)

    def text(self, x, y, text, colour=INK, centre=False):
        mask = text_mask(text)
        if centre:
            x -= mask.shape[1] // 2
            y -= mask.shape[0] // 2
        area = self.index[y:y + mask.shape[0], x:x + mask.shape[1]]
        area[mask[:area.shape[0], :area.shape[1]]] = self.colour(colour)
        return mask.shape[1]

    def write_png(self, path):
        palette = b"".join(bytes(rgb(colour)) for colour in self.colours)
        rows = b"".join(b"\x00" + row.tobytes() for row in self.index)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        height, width = self.index.shape
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
            handle.write(chunk(b"PLTE", palette))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def inside(polygon, xs, ys):
    """Even-odd test of points against a rectilinear polygon."""
    result = np.zeros(np.broadcast(xs, ys).shape, dtype=bool)
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and y0 != y1:
            low, high = sorted((y0, y1))
            result ^= (xs < x0) & (ys >= low) & (ys < high)
    return result


def free_corner(core):
    """Largest empty rectangle at a corner of the die's box, in pixels."""
    rows, columns = core.shape
    best = None
    for row, column, down, across in ((MARGIN + 2, MARGIN + 2, 1, 1),
                                      (MARGIN + 2, columns - MARGIN - 3, 1, -1),
                                      (rows - MARGIN - 3, MARGIN + 2, -1, 1),
                                      (rows - MARGIN - 3, columns - MARGIN - 3, -1, -1)):
        if core[row, column]:
            continue
        along_row = core[row, column::across]
        along_column = core[row::down, column]
        span_x = int(np.argmax(along_row)) - 1 if along_row.any() else 0
        span_y = int(np.argmax(along_column)) - 1 if along_column.any() else 0
        column0, column1 = sorted((column, column + across * span_x))
        row0, row1 = sorted((row, row + down * span_y))
        if core[row0:row1 + 1, column0:column1 + 1].any() or span_x * span_y == 0:
            continue
        if best is None or span_x * span_y > (best[2] - best[0]) * (best[3] - best[1]):
            best = (column0, row0, column1, row1)
    return best


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
class Picture:
    def __init__(self, design):
        self.dbu = design["dbu"]
        self.die = [(x / self.dbu, y / self.dbu) for x, y in design["die"]]
        self.left = min(x for x, _ in self.die)
        self.top = max(y for _, y in self.die)
        self.width = int(round((max(x for x, _ in self.die) - self.left) * SCALE)) + 2 * MARGIN
        self.height = int(round((self.top - min(y for _, y in self.die)) * SCALE)) + 2 * MARGIN
        self.canvas = Canvas(self.height, self.width)
        columns = (np.arange(self.width) + 0.5 - MARGIN) / SCALE + self.left
        rows = self.top - (np.arange(self.height) + 0.5 - MARGIN) / SCALE
        self.core = inside(self.die, columns[None, :], rows[:, None])

    def to_pixel(self, x, y):
        return MARGIN + (x - self.left) * SCALE, MARGIN + (self.top - y) * SCALE

    def draw_cells(self, cells):
        """Colour each pixel by the unit that owns most cell area around it."""
        fine = np.zeros((self.height * SUBPIXELS, self.width * SUBPIXELS), dtype=np.uint8)
        for cell in cells.values():
            unit = cell_unit(cell)
            x0, y0, x1, y1 = cell["box"]
            column0, row1 = self.to_pixel(x0, y0)
            column1, row0 = self.to_pixel(x1, y1)
            column0, row0 = int(column0 * SUBPIXELS), int(row0 * SUBPIXELS)
            column1 = max(column0 + 1, int(round(column1 * SUBPIXELS)))
            row1 = max(row0 + 1, int(round(row1 * SUBPIXELS)))
            fine[row0:row1, column0:column1] = 1 if unit is None else unit + 2

        blocks = fine.reshape(self.height, SUBPIXELS, self.width, SUBPIXELS)
        counts = np.stack([(blocks == label).sum(axis=(1, 3)) for label in range(1, len(UNITS) + 2)])
        window = range(-SMOOTHING, SMOOTHING + 1)
        counts = sum(np.roll(np.roll(counts, dy, axis=1), dx, axis=2) for dy in window for dx in window)
        drawn = self.core & (counts.sum(axis=0) >= COVERED * SUBPIXELS ** 2 * len(window) ** 2)

        canvas = self.canvas
        canvas.index[self.core] = canvas.colour(CORE)
        lookup = np.array([canvas.colour(colour) for colour in [FLOW_GREY] + [c for _, c, _ in UNITS]],
                          dtype=np.uint8)
        canvas.index[drawn] = lookup[counts.argmax(axis=0)[drawn]]

    def draw_macros(self, macros):
        for name, macro in sorted(macros.items()):
            x0, y0, x1, y1 = macro["box"]
            column0, row1 = map(round, self.to_pixel(x0, y0))
            column1, row0 = map(round, self.to_pixel(x1, y1))
            unit = macro["unit"]
            parts = name.split(".")
            owner = UNITS[unit][0] if unit is not None else parts[0]
            channel = re.match(r"g_channel\[(\d+)\]", name)
            if channel:
                owner = f"Channel {channel.group(1)}"
            key = parts[-2] if len(parts) > 1 else parts[0]
            role = MACRO_ROLES.get(key, key.removeprefix("u_").replace("_", " "))

            self.canvas.box(column0, row0, column1, row1,
                            tint(UNITS[unit][1] if unit is not None else FLOW_GREY, 0.35))
            self.canvas.frame(column0, row0, column1, row1, INK)
            centre, middle = (column0 + column1) // 2, (row0 + row1) // 2
            if row1 - row0 < 3 * TEXT_HEIGHT:
                self.canvas.text(centre, middle, f"{owner} {role}".upper(), centre=True)
            else:
                self.canvas.text(centre, middle - TEXT_HEIGHT + 1, owner.upper(), centre=True)
                self.canvas.text(centre, middle + TEXT_HEIGHT - 1, role.upper(), centre=True)

    def draw_outline(self):
        points = [tuple(map(round, self.to_pixel(x, y))) for x, y in self.die]
        for (c0, r0), (c1, r1) in zip(points, points[1:] + points[:1]):
            self.canvas.box(min(c0, c1) - 1, min(r0, r1) - 1, max(c0, c1) + 1, max(r0, r1) + 1, INK)

    def draw_pins(self, pins):
        """Draw each pin as a tick pointing out of the die."""
        step = 2.0 / SCALE
        for name, x, y in pins:
            x, y = x / self.dbu, y / self.dbu
            column, row = map(round, self.to_pixel(x, y))
            outward = [(dx, dy) for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step))
                       if not inside(self.die, np.array(x + dx), np.array(y + dy))]
            if not outward:
                raise PictureError(f"pin {name} is not on the die's edge")
            dx, dy = outward[0]
            if dx:
                end = column + (PIN_TICK if dx > 0 else -PIN_TICK)
                self.canvas.box(min(column, end), row - 1, max(column, end), row + 1, PIN_COLOUR)
            else:
                end = row + (-PIN_TICK if dy > 0 else PIN_TICK)
                self.canvas.box(column - 1, min(row, end), column + 1, max(row, end), PIN_COLOUR)

    def draw_legend(self, entries, notes):
        """Place the legend in a free corner of the die's box, else below it."""
        line = TEXT_HEIGHT + 7
        per_column = (len(entries) + 1) // 2
        groups = [entries[:per_column], entries[per_column:]]
        widths = [24 + max(text_mask(label.upper()).shape[1] for label, _ in group) for group in groups]
        legend_width = max(sum(widths) + 24, max(text_mask(note.upper()).shape[1] for note in notes))
        legend_height = (per_column + len(notes) + 1) * line + 8

        canvas = self.canvas
        notch = free_corner(self.core)
        if notch and notch[2] - notch[0] >= legend_width + 32 and notch[3] - notch[1] >= legend_height + 32:
            column, row = notch[0] + 16, notch[1] + 16
        else:
            canvas.index = np.vstack([canvas.index, np.zeros((legend_height + MARGIN, self.width), np.uint8)])
            column, row = MARGIN, self.height

        x = column
        for group, group_width in zip(groups, widths):
            for number, (label, colour) in enumerate(group):
                y = row + number * line
                if colour:
                    canvas.box(x, y, x + 14, y + 14, colour)
                    canvas.frame(x, y, x + 14, y + 14, INK, width=1)
                else:
                    canvas.box(x, y + 6, x + PIN_TICK, y + 8, PIN_COLOUR)
                    canvas.box(x + PIN_TICK, y - 2, x + PIN_TICK + 2, y + 16, INK)
                canvas.text(x + 22, y, label.upper())
            x += group_width + 24

        y = row + per_column * line + 8
        for note in notes:
            canvas.text(column, y, note.upper())
            y += line
        canvas.box(column, y + 6, column + round(SCALE_BAR * SCALE), y + 9, INK)
        canvas.text(column + round(SCALE_BAR * SCALE) + 8, y, f"{SCALE_BAR} UM")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def cell_unit(cell):
    if cell["unit"] is not None:
        return cell["unit"]
    return None if cell["flow"] else cell["reach"]


def split_components(design, masters, patterns):
    unknown = sorted({component["master"] for component in design["components"]
                      if masters.get(component["master"], {}).get("size") is None})
    if unknown:
        raise PictureError("unknown masters: " + " ".join(unknown))

    dbu = design["dbu"]
    cells, macros = {}, {}
    for component in design["components"]:
        master = masters[component["master"]]
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        component["box"] = (x, y, x + width, y + height)
        component["unit"] = unit_by_name(component["name"], patterns)
        component["reach"] = None
        if master["class"].startswith("BLOCK"):
            macros[component["name"]] = component
        elif not master["class"].startswith("CORE SPACER"):
            component["flow"] |= master["class"] != "CORE"
            cells[component["name"]] = component

    for unit, expressions in enumerate(patterns):
        for expression in expressions:
            if not any(expression.match(name) for name in list(cells) + list(macros)):
                raise PictureError(f"unit {UNITS[unit][0]}: pattern {expression.pattern} matches no cell")
    return cells, macros


def report(cells):
    by_name, by_nets = Counter(), Counter()
    for cell in cells.values():
        if cell["unit"] is not None:
            by_name[cell["unit"]] += 1
        elif cell_unit(cell) is not None:
            by_nets[cell["reach"]] += 1
    flow = sum(1 for cell in cells.values() if cell_unit(cell) is None and cell["flow"])
    unreached = sum(1 for cell in cells.values() if cell_unit(cell) is None and not cell["flow"])

    print(f"{'unit':28s} {'by name':>8s} {'by nets':>8s} {'total':>8s}")
    for unit, (label, _, _) in enumerate(UNITS):
        print(f"{label:28s} {by_name[unit]:8d} {by_nets[unit]:8d} {by_name[unit] + by_nets[unit]:8d}")
    print(f"{'grey, added by the flow':28s} {'':17s} {flow:8d}")
    print(f"{'grey, netlist, no unit':28s} {'':17s} {unreached:8d}")
    print(f"{'cells':28s} {'':17s} {len(cells):8d}")


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file, repeated; the kit's cell and SRAM LEFs by default")
    parser.add_argument("--by-name", action="store_true",
                        help="colour only the cells whose names give their unit")
    args = parser.parse_args()

    masters = read_lef(args.lef or default_lefs())
    design = read_def(args.def_path)
    if not design["pins"] or not design["nets"]:
        raise PictureError(f"{args.def_path}: no signal pins or no nets")
    global UNITS
    if any(re.match(r"g_channel\[1\]\.", component["name"]) for component in design["components"]):
        UNITS = split_channels(UNITS)
    patterns = [[re.compile(expression) for expression in expressions] for _, _, expressions in UNITS]
    cells, macros = split_components(design, masters, patterns)
    if not args.by_name:
        attribute_by_nets(cells, design["nets"], macros)
    report(cells)

    picture = Picture(design)
    picture.draw_cells(cells)
    picture.draw_macros(macros)
    picture.draw_outline()
    picture.draw_pins(design["pins"])

    entries = [(label, colour) for label, colour, _ in UNITS]
    entries.append(("Unit not in name" if args.by_name else "Added by the flow", FLOW_GREY))
    entries.append(("Signal pins", None))
    xs, ys = zip(*picture.die)
    notes = [f"{design['name']}, {max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f} um"]
    if not args.by_name:
        notes += ["Unnamed logic cells take the unit", "of the nearest named cell"]
    picture.draw_legend(entries, notes)

    picture.canvas.write_png(args.out)
    print(f"wrote {args.out}: {picture.canvas.index.shape[1]} x {picture.canvas.index.shape[0]} px, "
          f"{os.path.getsize(args.out) // 1024} KB")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError) as error:
        print(f"floorplan_picture: {error}", file=sys.stderr)
        sys.exit(1)
