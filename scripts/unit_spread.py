# ------------------------------------------------------------------
# unit_spread.py: FFT stage placement spread and its wire
# ------------------------------------------------------------------
import argparse
import collections
import math
import os
import pathlib
import re

LEFS = [
    os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
    os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
]

# groups in data-flow order
FFT_GROUPS = [
    ("fft_select", r"u_fft\.(select_|position_break)"),
    ("fft_input", r"u_fft\.input_"),
    ("stage1", r"u_fft\.u_stage1\."),
    ("line1", r"u_fft\.u_line1\."),
    ("delay128", r"u_fft\.u_delay128\."),
    ("stage2", r"u_fft\.u_stage2\."),
    ("line2", r"u_fft\.u_line2\."),
    ("delay64", r"u_fft\.u_delay64\."),
    ("rotator1", r"u_fft\.u_rotator1\."),
    ("stage3", r"u_fft\.u_stage3\."),
    ("line3", r"u_fft\.u_line3\."),
    ("stage4", r"u_fft\.u_stage4\."),
    ("line4", r"u_fft\.u_line4\."),
    ("rotator2", r"u_fft\.u_rotator2\."),
    ("stage5", r"u_fft\.u_stage5\."),
    ("line5", r"u_fft\.u_line5\."),
    ("stage6", r"u_fft\.u_stage6\."),
    ("line6", r"u_fft\.u_line6\."),
    ("rotator3", r"u_fft\.u_rotator3\."),
    ("stage7", r"u_fft\.u_stage7\."),
    ("line7", r"u_fft\.u_line7\."),
    ("stage8", r"u_fft\.u_stage8\."),
    ("line8", r"u_fft\.u_line8\."),
    ("fft_output", r"u_fft\.output_"),
]
NEIGHBOURS = {"u_window": "window", "u_excision": "excision",
              "u_spectrum_reorder": "spectrum_reorder", "u_time_reorder": "time_reorder"}

# Each slot is one step of the data flow. A stage shares its slot with its
# delay line, and the input side and the reorder units sit at the two ends.
SLOTS = [
    ["window", "excision"],
    ["fft_select", "fft_input"],
    ["stage1", "line1"],
    ["stage2", "line2"],
    ["rotator1"],
    ["stage3", "line3"],
    ["stage4", "line4"],
    ["rotator2"],
    ["stage5", "line5"],
    ["stage6", "line6"],
    ["rotator3"],
    ["stage7", "line7"],
    ["stage8", "line8"],
    ["fft_output"],
    ["spectrum_reorder", "time_reorder"],
]
MEMORIES = {"delay128": "line1", "delay64": "line2"}
FFT_NAMES = {name for name, _ in FFT_GROUPS}
STUDIED = FFT_NAMES | set(NEIGHBOURS.values())
CONTROL_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "GATE_N"}
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie|sighold)")


def parse_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "at": None}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "RECT" and masters[name]["pins"][pin]["at"] is None:
                x1, y1, x2, y2 = map(float, words[1:5])
                masters[name]["pins"][pin]["at"] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def section(lines, start, end):
    inside = False
    for line in lines:
        if line.startswith(start):
            inside = True
            continue
        if line.startswith(end):
            return
        if inside:
            yield line


def parse_def(path):
    text = open(path).read().splitlines()
    units = 1000
    for line in text[:20]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])

    components = {}
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in section(text, "COMPONENTS", "END COMPONENTS"):
        found = placed.match(line)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

    ports = {}
    port = None
    for line in section(text, "PINS", "END PINS"):
        words = line.split()
        if words and words[0] == "-":
            port = words[1]
        elif port and ("PLACED" in words or "FIXED" in words):
            at = words.index("(")
            ports[port.replace("\\", "")] = (int(words[at + 1]) / units, int(words[at + 2]) / units)

    nets = {}
    statement = []
    for line in section(text, "NETS", "END NETS"):
        statement.append(line)
        if line.rstrip().endswith(";"):
            nets.update([parse_net(" ".join(statement), units)])
            statement = []
    return units, components, ports, nets


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def parse_net(statement, units):
    head, _, routing = statement.partition("+ ROUTED")
    head = head.split("+")[0]
    name = head.split()[1].replace("\\", "")
    pins = [(inst.replace("\\", ""), pin.replace("\\", ""))
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    length = 0
    for piece in re.split(r"\bNEW\b", routing):
        piece = re.sub(r"RECT\s*\([^)]*\)\s*\([^)]*\)", "", piece)
        x = y = None
        for px, py in POINT.findall(piece):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                length += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return name, {"pins": pins, "routed": length / units}


def pin_location(inst, pin, components, masters, ports):
    if inst == "PIN":
        return ports.get(pin)
    master, x, y, orient = components[inst]
    width, height = masters[master]["size"]
    spot = masters[master]["pins"].get(pin, {}).get("at")
    if spot is None or not master.startswith("RM_IHPSG13"):
        return (x + width / 2, y + height / 2)
    px, py = spot
    if orient in ("FS", "S"):
        py = height - py
    if orient in ("FN", "S"):
        px = width - px
    return (x + px, y + py)


def group_of_name(name):
    for group, pattern in FFT_GROUPS:
        if re.match(pattern, name):
            return group
    if re.match(r"^(_\d+_|rebuffer|fanout|load_slew|max_cap|hold|remap|held_pin_buffer|port_buffer|input|output|split|wire)\d*",
                name) and "." not in name:
        return None
    top = name.split(".")[0]
    return NEIGHBOURS.get(top, top)


def half_perimeter(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
TAIL = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)")


def parse_paths(path, masters, period, shorter):
    rows = []
    for block in open(path).read().split("==== pair ")[1:]:
        head, _, body = block.partition("\n")
        source, target = head.split()
        start = re.search(r"Startpoint: (\S+)", body).group(1)
        end = re.search(r"Endpoint: (\S+)", body).group(1)
        launch_part, _, capture_part = body.partition("data arrival time")
        row = {"from": source, "to": target, "start": start, "end": end, "launch": 0.0, "clock_to_out": 0.0,
               "logic": 0.0, "buffers": 0.0, "buffer_count": 0, "wires": 0.0, "largest_wire": 0.0}
        data = False
        first_output = True
        for line in launch_part.splitlines():
            found = LINE.match(line)
            if not found:
                continue
            delay, time, pin, master = found.groups()
            delay, time = float(delay), float(time)
            inst, _, name = pin.rpartition("/")
            if not data:
                if inst == start:
                    data = True
                    row["launch"] = time
                continue
            output = masters.get(master, {}).get("pins", {}).get(name, {}).get("direction") == "OUTPUT"
            if not output:
                row["wires"] += delay
                row["largest_wire"] = max(row["largest_wire"], delay)
            elif first_output:
                row["clock_to_out"] = delay
                first_output = False
            elif TRANSPARENT.match(master):
                row["buffers"] += delay
                row["buffer_count"] += 1
            else:
                row["logic"] += delay
        for line in capture_part.splitlines():
            found = LINE.match(line)
            if found and found.group(3).rpartition("/")[0] == end:
                row["capture"] = float(found.group(2)) - period
            tail = TAIL.match(line)
            if tail:
                row[tail.group(3).split()[-1]] = float(tail.group(1))
        row["slack"] = float(re.search(r"(-?\d+\.\d+)\s+slack", body).group(1))
        row["slack_short"] = row["slack"] - shorter
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default="build/flow/final.def")
    parser.add_argument("--out", default="build/fft_spread")
    parser.add_argument("--density", type=float, default=0.7)
    parser.add_argument("--paths", default="build/fft_spread/timing_paths.rpt")
    parser.add_argument("--period", type=float, default=8.138)
    parser.add_argument("--shorter", type=float, default=0.74)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    masters = parse_lef(LEFS)
    units, components, ports, nets = parse_def(args.layout)

    def direction(inst, pin):
        return masters[components[inst][0]]["pins"].get(pin, {}).get("direction", "INPUT")

    def is_transparent(inst):
        return inst != "PIN" and TRANSPARENT.match(components[inst][0]) is not None

    def is_physical(inst):
        return inst != "PIN" and PHYSICAL.match(components[inst][0]) is not None

    # nets joined through buffers
    parent = {name: name for name in nets}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    pins_of = collections.defaultdict(list)
    for net, record in nets.items():
        for inst, pin in record["pins"]:
            pins_of[inst].append((pin, net))
    for inst, connections in pins_of.items():
        if inst != "PIN" and is_transparent(inst):
            joined = [net for pin, net in connections]
            for net in joined[1:]:
                parent[find(net)] = find(joined[0])
    trees = collections.defaultdict(list)
    for net in nets:
        trees[find(net)].append(net)

    # drivers and data sinks of each buffered net
    drivers = {}
    sinks = {}
    for root, members in trees.items():
        driving, sinking = [], []
        for net in members:
            for inst, pin in nets[net]["pins"]:
                if inst != "PIN" and (is_transparent(inst) or is_physical(inst)):
                    continue
                if inst == "PIN":
                    continue
                if direction(inst, pin) == "OUTPUT":
                    driving.append((inst, pin))
                elif pin not in CONTROL_PINS:
                    sinking.append((inst, pin))
        drivers[root] = driving
        sinks[root] = sinking

    # groups by name, then unnamed logic by its nearest register downstream
    label = {}
    for inst, (master, *_rest) in components.items():
        if PHYSICAL.match(master) or TRANSPARENT.match(master):
            continue
        group = group_of_name(inst)
        if group is not None:
            label[inst] = group
    feeding = collections.defaultdict(list)
    for root in trees:
        for inst, _ in sinks[root]:
            feeding[inst].extend(d for d, _ in drivers[root])
    frontier = list(label)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for inst in frontier:
            for driver in feeding.get(inst, []):
                if driver not in label:
                    votes[driver][label[inst]] += 1
        frontier = []
        for driver, counter in votes.items():
            label[driver] = counter.most_common(1)[0][0]
            frontier.append(driver)

    # cells per group
    summary = {}
    for group in [g for slot in SLOTS for g in slot] + list(MEMORIES):
        cells = [inst for inst, g in label.items() if g == group]
        named = [inst for inst in cells if group_of_name(inst) == group]
        centres, area, logic = [], 0.0, 0.0
        box = [math.inf, math.inf, -math.inf, -math.inf]
        for inst in cells:
            master, x, y, _ = components[inst]
            width, height = masters[master]["size"]
            centres.append((x + width / 2, y + height / 2))
            area += width * height
            if not master.startswith("RM_IHPSG13"):
                logic += width * height
            box = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
        cx = sum(c[0] for c in centres) / len(centres)
        cy = sum(c[1] for c in centres) / len(centres)
        summary[group] = {"cells": len(cells), "named": len(named), "area": area, "logic": logic,
                          "centre": (cx, cy), "box": box}

    # A memory counts at the middle of its signal pins, not at its cells.
    for memory in MEMORIES:
        inst = next(i for i, g in label.items() if g == memory and components[i][0].startswith("RM_IHPSG13"))
        spots = [pin_location(inst, pin, components, masters, ports)
                 for pin, _ in pins_of[inst] if pin not in ("VDD", "VSS")]
        summary[memory]["centre"] = (sum(p[0] for p in spots) / len(spots), sum(p[1] for p in spots) / len(spots))

    order = {}
    for step, slot in enumerate(SLOTS):
        for group in slot:
            order[group] = step
    order.update({memory: order[line] for memory, line in MEMORIES.items()})

    with open(out / "stage_cells.tsv", "w") as table:
        table.write("group\tflow_step\tcells\tregisters_and_macros\tarea_um2\tcentre_x\tcentre_y\tx_min\ty_min\tx_max\ty_max\n")
        for group in sorted(summary, key=lambda g: (order[g], g)):
            s = summary[group]
            table.write(f"{group}\t{order[group]}\t{s['cells']}\t{s['named']}\t{s['area']:.0f}\t"
                        f"{s['centre'][0]:.0f}\t{s['centre'][1]:.0f}\t" + "\t".join(f"{v:.0f}" for v in s["box"]) + "\n")

    # data-flow line model
    # Each slot is a square of its logic area at the given density, laid
    # end to end. A memory sits against the slot of its delay line.
    side = {}
    for slot in SLOTS:
        width = math.sqrt(sum(summary[g]["logic"] for g in slot) / args.density)
        for group in slot:
            side[group] = width
    offset, centre = 0.0, {}
    for slot in SLOTS:
        for group in slot:
            centre[group] = offset + side[slot[0]] / 2
        offset += side[slot[0]]
    for memory, line in MEMORIES.items():
        side[memory] = side[line]
        centre[memory] = centre[line]

    def line_span(groups):
        spots = [centre[g] for g in groups]
        span = max(spots) - min(spots)
        return span if span > 0 else max(side[g] for g in groups) / 2

    def centre_span(groups):
        return half_perimeter([summary[g]["centre"] for g in groups])

    # nets between groups
    pairs = collections.defaultdict(lambda: {"nets": 0, "hpwl": 0.0, "largest": 0.0, "routed": 0.0, "worst": ""})
    totals = collections.defaultdict(collections.Counter)
    block_routed = sum(record["routed"] for record in nets.values())
    block_hpwl = 0.0
    for root, members in trees.items():
        points = [pin_location(inst, pin, components, masters, ports)
                  for net in members for inst, pin in nets[net]["pins"]
                  if inst == "PIN" or not is_physical(inst)]
        points = [p for p in points if p is not None]
        if len(points) < 2:
            continue
        wire = half_perimeter(points)
        block_hpwl += wire
        routed = sum(nets[net]["routed"] for net in members)
        sources = {label.get(inst) for inst, _ in drivers[root]} & STUDIED
        targets = {label.get(inst) for inst, _ in sinks[root]} & STUDIED
        touched = sources | targets
        if len(touched) < 2 or not sources or not (touched & FFT_NAMES) or targets <= sources:
            continue
        for source in sources:
            for target in targets - {source}:
                pair = pairs[(source, target)]
                pair["nets"] += 1
                pair["hpwl"] += wire
                pair["routed"] += routed
                if wire > pair["largest"]:
                    pair["largest"], pair["worst"] = wire, members[0]
        # Nets within one slot, a stage and its own delay line, keep their
        # measured length in the line model, as they are short already.
        local = len({order[g] for g in touched}) == 1
        if touched & set(MEMORIES):
            kind = "memory"
        elif local:
            kind = "local"
        elif touched <= FFT_NAMES:
            kind = "stage"
        else:
            kind = "neighbour"
        model = wire if kind == "local" else line_span(touched)
        for name, value in (("nets", 1), ("hpwl", wire), ("routed", routed),
                            ("centre_model", centre_span(touched)), ("line_model", model)):
            totals[kind][name] += value

    with open(out / "group_nets.tsv", "w") as table:
        table.write("from\tto\tnets\thpwl_um\tlargest_hpwl_um\trouted_um\tcentre_distance_um\tline_distance_um\tlongest_net\n")
        for (source, target), pair in sorted(pairs.items(), key=lambda item: -item[1]["hpwl"]):
            table.write(f"{source}\t{target}\t{pair['nets']}\t{pair['hpwl']:.0f}\t{pair['largest']:.0f}\t"
                        f"{pair['routed']:.0f}\t{centre_span([source, target]):.0f}\t"
                        f"{line_span([source, target]):.0f}\t{pair['worst']}\n")

    totals["all"] = sum((totals[k] for k in ("stage", "local", "memory", "neighbour")), collections.Counter())
    with open(out / "wire_totals.tsv", "w") as table:
        table.write("kind\tnets\thpwl_um\trouted_um\tcentre_model_um\tline_model_um\tshare_of_routed\tshare_of_hpwl\n")
        for kind in ("stage", "local", "memory", "neighbour", "all"):
            t = totals[kind]
            table.write(f"{kind}\t{t['nets']}\t{t['hpwl']:.0f}\t{t['routed']:.0f}\t{t['centre_model']:.0f}\t"
                        f"{t['line_model']:.0f}\t{t['routed'] / block_routed:.4f}\t{t['hpwl'] / block_hpwl:.4f}\n")
        table.write(f"block\t{len(trees)}\t{block_hpwl:.0f}\t{block_routed:.0f}\t\t\t1\t1\n")

    macros = [(inst, c) for inst, c in components.items() if c[0].startswith("RM_IHPSG13")]
    with open(out / "macros.tsv", "w") as table:
        table.write("instance\tmaster\tx_min\ty_min\tx_max\ty_max\torient\n")
        for inst, (master, x, y, orient) in sorted(macros):
            width, height = masters[master]["size"]
            table.write(f"{inst}\t{master}\t{x:.1f}\t{y:.1f}\t{x + width:.1f}\t{y + height:.1f}\t{orient}\n")

    with open(out / "line_model.tsv", "w") as table:
        table.write("slot\tgroups\tside_um\tcentre_um\n")
        for step, slot in enumerate(SLOTS):
            table.write(f"{step}\t{','.join(slot)}\t{side[slot[0]]:.0f}\t{centre[slot[0]]:.0f}\n")

    # timing split
    if pathlib.Path(args.paths).exists():
        columns = ["from", "to", "slack", "slack_short", "launch", "capture", "pessimism", "uncertainty", "time",
                   "clock_to_out", "logic", "buffers", "buffer_count", "wires", "largest_wire", "start", "end"]
        with open(out / "timing_split.tsv", "w") as table:
            table.write("\t".join(c.replace("time", "setup") for c in columns) + "\n")
            for row in parse_paths(args.paths, masters, args.period, args.shorter):
                table.write("\t".join(f"{row.get(c, 0):.4f}" if isinstance(row.get(c, 0), float) else str(row.get(c, ""))
                                       for c in columns) + "\n")

    print(f"units {units}, {len(components)} components, {len(nets)} nets, {len(trees)} buffered nets")
    print(f"routed {block_routed:.0f} um, half perimeter {block_hpwl:.0f} um")


if __name__ == "__main__":
    main()
