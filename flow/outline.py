#!/usr/bin/env python3
# ------------------------------------------------------------------
# outline.py: L-shaped outline sized from the synthesis area
# ------------------------------------------------------------------
import math
import os
import re
import sys

# ------------------------------------------------------------------
# Synthesis figures
# ------------------------------------------------------------------
# Taken from each top level's netlist by "outline.py measure"; update them
# after every synthesis until its outline is frozen.
FIGURES = {
    "agraffe_isu": {"cell_area": 830788.0, "flip_flops": 8350, "tied_pins": 6298,
                    "sram_tied_pins": 1541, "macro_area": 728915.2},
    "agraffe_isu_2ch": {"cell_area": 998288.0, "flip_flops": 9644, "tied_pins": 6852,
                        "sram_tied_pins": 1652, "macro_area": 808635.0},
}

# The derivative's first routed run at 7% grew its cells by 5.5% and filled
# 51.65%; its measured growth gives the next outline on the steps, which
# filled 51.93% (52.17% with the port buffers and hold margin of the final
# layout).
REPAIR_GROWTHS = {"agraffe_isu_2ch": 0.055}

# ------------------------------------------------------------------
# Growth after synthesis and targets
# ------------------------------------------------------------------
SCAN_GROWTH = 14.5          # um2 from sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1
TIE_AREA = 7.258            # um2 of sg13g2_tiehi and sg13g2_tielo
TIE_FANOUT = 8              # tied pins that share one tie cell
REPAIR_GROWTH = 0.07        # clock tree, hold cells and repair
UTILIZATION = 0.52

# ------------------------------------------------------------------
# Shape
# ------------------------------------------------------------------
ASPECT = 1.6                # width over height of the bounding box
ASPECT_SPREAD = 0.03        # share by which the outline may leave the aspect
NOTCH_WIDTH = 0.40          # share of the width
NOTCH_HEIGHT = 0.35         # share of the height
CORE_MARGIN = 10.0          # um from every die edge to the core
WIDTH_STEP = 10.0           # so that the notch width is a whole um
HEIGHT_STEP = 20.0          # so that the notch height is a whole um


# Synthesis leaves one tie cell for each constant. Placement shares one
# among up to TIE_FANOUT nearby cell pins and gives every tied SRAM pin
# its own.
def tie_cells(tied_pins, sram_tied_pins):
    return math.ceil(tied_pins / TIE_FANOUT) + sram_tied_pins


def final_area(cell_area, flip_flops, tied_pins, sram_tied_pins, macro_area, repair_growth=REPAIR_GROWTH):
    grown = cell_area + SCAN_GROWTH * flip_flops + TIE_AREA * tie_cells(tied_pins, sram_tied_pins)
    return grown * (1.0 + repair_growth) + macro_area


def core_area(width, height):
    # The core is the die inset by the margin, so the notch keeps its size.
    notch = NOTCH_WIDTH * width * NOTCH_HEIGHT * height
    return (width - 2 * CORE_MARGIN) * (height - 2 * CORE_MARGIN) - notch


def derive(design="agraffe_isu", figures=None):
    figures = figures or FIGURES[design]
    final = final_area(**figures, repair_growth=REPAIR_GROWTHS.get(design, REPAIR_GROWTH))
    needed = final / UTILIZATION
    # smallest outline on the steps that holds the core, near the aspect
    side = math.sqrt(needed * ASPECT)
    widths = range(int(0.9 * side / WIDTH_STEP), int(1.2 * side / WIDTH_STEP) + 1)
    heights = range(int(0.9 * side / ASPECT / HEIGHT_STEP), int(1.2 * side / ASPECT / HEIGHT_STEP) + 1)
    fits = [(core_area(w * WIDTH_STEP, h * HEIGHT_STEP), w * WIDTH_STEP, h * HEIGHT_STEP)
            for w in widths for h in heights
            if abs(w * WIDTH_STEP / (h * HEIGHT_STEP) / ASPECT - 1.0) <= ASPECT_SPREAD and
            core_area(w * WIDTH_STEP, h * HEIGHT_STEP) >= needed]
    if not fits:
        sys.exit("outline.py: no outline on the steps holds the core")
    _, width, height = min(fits)
    return {
        "width": width,
        "height": height,
        "notch_width": round(NOTCH_WIDTH * width, 3),
        "notch_height": round(NOTCH_HEIGHT * height, 3),
        "margin": CORE_MARGIN,
        "needed": needed,
        "core_area": core_area(width, height),
        "final_area": final,
    }


def polygon(outline, inset):
    # counter-clockwise from the notch's south-east corner
    width = outline["width"] - inset
    height = outline["height"] - inset
    notch_x = outline["notch_width"] + inset
    notch_y = outline["notch_height"] + inset
    points = [(notch_x, inset), (width, inset), (width, height), (inset, height),
              (inset, notch_y), (notch_x, notch_y)]
    return " ".join(f"{x:g} {y:g}" for x, y in points)


# ------------------------------------------------------------------
# Figures from a netlist
# ------------------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def measure(netlist, lefs):
    sizes = lef_sizes(lefs)
    instance = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.\w+\(([^()]*)\)")
    cell_area = macro_area = 0.0
    flip_flops = 0
    tie_nets = set()
    instances = []
    with open(netlist) as file:
        text = file.read()
    for master, body in instance.findall(text):
        if master == "module":
            continue
        if master not in sizes:
            sys.exit(f"outline.py: no LEF size for {master}")
        # Bus pins of the SRAMs take concatenations, so every bit is counted.
        nets = [bit.strip(" {}") for bits in connection.findall(body) for bit in bits.split(",")]
        if master.startswith("sg13g2_tie"):
            tie_nets.update(nets)
        else:
            instances.append((master, nets))
        if master.startswith("RM_IHPSG13"):
            macro_area += sizes[master]
        else:
            cell_area += sizes[master]
            if re.match(r"sg13g2_s?df", master):
                flip_flops += 1
    tied_pins = sram_tied_pins = 0
    for master, nets in instances:
        tied = sum(1 for net in nets if net in tie_nets)
        if master.startswith("RM_IHPSG13"):
            sram_tied_pins += tied
        else:
            tied_pins += tied
    return cell_area, flip_flops, tied_pins, sram_tied_pins, macro_area


def kit_lefs():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "lef")
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
        [os.path.join(sram, name) for name in sorted(os.listdir(sram))]


def report(design, cell_area, flip_flops, tied_pins, sram_tied_pins, macro_area):
    outline = derive(design, {"cell_area": cell_area, "flip_flops": flip_flops, "tied_pins": tied_pins,
                              "sram_tied_pins": sram_tied_pins, "macro_area": macro_area})
    scan = SCAN_GROWTH * flip_flops
    ties = TIE_AREA * tie_cells(tied_pins, sram_tied_pins)
    repair = REPAIR_GROWTHS.get(design, REPAIR_GROWTH) * (cell_area + scan + ties)
    rows = [
        ("standard cells after synthesis", cell_area),
        (f"scan growth ({flip_flops} flip-flops)", scan),
        (f"tie cells ({tied_pins} cell and {sram_tied_pins} SRAM pins)", ties),
        ("clock tree, hold cells and repair", repair),
        ("macros", macro_area),
        ("final cells and macros", outline["final_area"]),
        (f"L-shaped core needed at {UTILIZATION:.0%}", outline["needed"]),
        ("L-shaped core of the outline", outline["core_area"]),
    ]
    for label, value in rows:
        print(f"{label:40s} {value:12.0f} um2")
    print(f"{'bounding box':40s} {outline['width']:g} x {outline['height']:g} um")
    print(f"{'notch':40s} {outline['notch_width']:g} x {outline['notch_height']:g} um")
    print(f"{'core margin':40s} {outline['margin']:g} um")
    print(f"{'expected final utilization':40s} "
          f"{outline['final_area'] / outline['core_area']:.1%}")


def main(argv):
    design = "agraffe_isu"
    if len(argv) > 2 and argv[1] == "--design":
        design = argv[2]
        argv = argv[:1] + argv[3:]
    if design not in FIGURES:
        sys.exit(f"outline.py: no synthesis figures for {design}")
    if len(argv) == 2 and argv[1] == "die":
        print(polygon(derive(design), 0.0))
    elif len(argv) == 2 and argv[1] == "core":
        print(polygon(derive(design), CORE_MARGIN))
    elif len(argv) == 2 and argv[1] == "report":
        report(design, **FIGURES[design])
    elif len(argv) == 3 and argv[1] == "measure":
        report(design, *measure(argv[2], kit_lefs()))
    else:
        sys.exit("usage: outline.py [--design NAME] die | core | report | measure NETLIST")


if __name__ == "__main__":
    main(sys.argv)
