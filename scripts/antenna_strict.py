#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_strict.py: antenna rules of the kit with diodes counted per layer
# ------------------------------------------------------------------
# The kit's antenna deck decides once, with every layer joined, whether a
# gate's net reaches diffusion, and then judges each cumulative metal and
# via ratio against the limit with a diode. A gate that reaches its driver
# only through a higher metal is therefore let off for the lower layers,
# although during their etch nothing protects it. This script writes a
# stricter copy of the deck at run time, into the work folder, in which a
# layer's ratio counts in full unless the gate's net already reaches more
# than 0.16 um2 of diffusion at that layer, and every ratio is judged
# against the limit without a diode. The kit's deck itself is only read.
#
#   antenna_strict.py check --gds G --top T --work DIR --report R
#       runs the stricter deck on a layout; exit 0 with no violation,
#       1 with any, 2 if the run or its report can't be read.
#   antenna_strict.py faults --work DIR --report R
#       draws a gate whose first metal reaches a large diffusion only
#       through Via1 and Metal2, and passes only if the kit's deck finds
#       nothing there and the stricter deck finds the first metal's ratio.
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_FOLDER = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
TIME_OUT = 3 * 3600

# Each change to the kit's deck: pattern and replacement, each of which
# must apply exactly once. A kit deck that no longer matches stops the
# script instead of running a deck that is no stricter.
CHANGES = [
    # the diode flag is never set, so every ratio meets the limit without a diode
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)"),
    # each layer's ratio sees the diffusion joined so far ...
    (r"\{ var => eval\(layer\.to_s\) \}", "{ 'd' => diode, var => eval(layer.to_s) }"),
    # ... and counts nothing once that diffusion is larger than 0.16 um2
    (r"area\(#\{var\}\) / area\)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]

# The copy finds the deck's JSON rules in the kit's folder.
SCRIPT_DIR = r"^(\s*)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$"

# Categories that the deck must report, empty or not, for a run to count.
EXPECTED = ["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in
            ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]


def stop(message):
    """A deck that can't be found or made: the run can't be judged (exit 2)."""
    print(f"antenna_strict: {message}", file=sys.stderr)
    sys.exit(2)


def kit_deck():
    root = os.environ.get("PDK_ROOT")
    if not root:
        stop("PDK_ROOT is not set")
    path = os.path.join(root, DECK_FOLDER, "antenna.drc")
    if not os.path.isfile(path):
        stop(f"no kit deck at {path}")
    return path


def write_strict_deck(work):
    source = kit_deck()
    with open(source) as file:
        text = file.read()
    changes = CHANGES + [(SCRIPT_DIR, r"\1script_dir = '" + os.path.dirname(source) + "'")]
    for pattern, replacement in changes:
        text, made = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if made != 1:
            stop(f"'{pattern}' applied {made} times in {source}, not once")
    path = os.path.join(work, "antenna_strict.drc")
    with open(path, "w") as file:
        file.write(text)
    return path


def run_deck(deck, gds, top, report, log):
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}"]
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=TIME_OUT)
        except subprocess.TimeoutExpired:
            return None, f"time-out after {TIME_OUT} s"
    if result.returncode != 0:
        return None, f"klayout exit {result.returncode} (log {log})"
    return read_report(report)


def read_report(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        return None, f"report {report} unreadable: {error}"
    categories = root.find("categories")
    names = [category.findtext("name") for category in
             (categories.iter("category") if categories is not None else []) if category.findtext("name")]
    missing = [name for name in EXPECTED if name not in names]
    if missing:
        return None, f"report {report} lacks categories {', '.join(missing)}"
    counts = {name: 0 for name in names}
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        if category not in counts:
            return None, f"report {report}: item of unknown category '{category}'"
        counts[category] += 1
    return counts, None


def write_report(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ------------------------------------------------------------------
# Layout check
# ------------------------------------------------------------------
def check(args):
    deck = write_strict_deck(args.work)
    lyrdb = os.path.join(args.work, f"{args.top}_antenna_strict.lyrdb")
    counts, error = run_deck(deck, os.path.abspath(args.gds), args.top, lyrdb,
                             os.path.join(args.work, f"{args.top}_antenna_strict.log"))
    lines = [f"Stricter antenna deck on {args.gds} (top {args.top})"]
    if error:
        write_report(args.report, lines + [f"FAIL the deck's run can't be judged: {error}"])
        return 2
    found = {name: count for name, count in counts.items() if count}
    lines.append(f"categories reported: {len(counts)}")
    for name, count in sorted(found.items()):
        lines.append(f"  {name}: {count}")
    if found:
        lines.append(f"FAIL {sum(found.values())} violations")
        write_report(args.report, lines)
        return 1
    lines.append("PASS no violation in any category")
    write_report(args.report, lines)
    return 0


# ------------------------------------------------------------------
# Faulty input
# ------------------------------------------------------------------
# One n-channel gate (0.13 x 1.0 um) with its poly contacted outside the
# active area under a 12 x 12 um first-metal plate. A separate 2 x 2 um
# active area, its driver's drain in this drawing, is contacted and joined
# to the plate only through Via1 and a Metal2 strap. With all layers
# joined the net reaches 4 um2 of diffusion, which the kit's deck takes as
# a diode (limit 20000); at the first metal it reaches none, with a ratio
# of about 1,100 against 200.
def draw_fault(path, top):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    layers = {name: layout.layer(number, 0) for name, number in
              (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Metal2", 10), ("Via1", 19))}

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layers[layer]).insert(kdb.DBox(x1, y1, x2, y2))

    # the gate: active 1.0 um wide, poly 0.13 um across it, poly pad to the right
    box("Activ", 0.0, 0.0, 0.6, 1.0)
    box("GatPoly", 0.235, -0.3, 0.365, 1.3)
    box("GatPoly", 0.235, 1.3, 1.5, 1.7)
    box("Cont", 1.2, 1.42, 1.36, 1.58)
    box("Metal1", 1.0, 1.3, 13.0, 13.3)
    # the diffusion, 30 um away, with its contact and first-metal pad
    box("Activ", 40.0, 0.0, 42.0, 2.0)
    box("Cont", 40.92, 0.92, 41.08, 1.08)
    box("Metal1", 40.5, 0.5, 41.5, 1.5)
    # joined only through Via1 and Metal2
    box("Via1", 40.905, 0.905, 41.095, 1.095)
    box("Via1", 11.905, 1.905, 12.095, 2.095)
    box("Metal2", 11.5, 0.5, 41.5, 2.5)
    layout.write(path)


def faults(args):
    top = "antenna_fault"
    gds = os.path.join(args.work, f"{top}.gds")
    draw_fault(gds, top)
    deck = write_strict_deck(args.work)
    lines = [f"Faulty input {gds}: a gate whose first metal reaches diffusion only through Metal2"]
    kit, kit_error = run_deck(kit_deck(), gds, top, os.path.join(args.work, "kit.lyrdb"),
                              os.path.join(args.work, "kit.log"))
    strict, strict_error = run_deck(deck, gds, top, os.path.join(args.work, "strict.lyrdb"),
                                    os.path.join(args.work, "strict.log"))
    if kit_error or strict_error:
        write_report(args.report, lines + [f"FAIL a deck's run can't be judged: {kit_error or strict_error}"])
        return 2
    kit_found = {name: count for name, count in kit.items() if count}
    strict_found = {name: count for name, count in strict.items() if count}
    lines.append(f"kit deck: {kit_found or 'no violation'}")
    lines.append(f"stricter deck: {strict_found or 'no violation'}")
    if kit_found:
        lines.append("FAIL the kit's deck already finds the drawn fault, so it shows nothing stricter")
        write_report(args.report, lines)
        return 1
    if not strict_found.get("Ant.b_Metal1"):
        lines.append("FAIL the stricter deck misses the first metal's ratio")
        write_report(args.report, lines)
        return 1
    lines.append("PASS the stricter deck finds the fault that the kit's deck lets pass")
    write_report(args.report, lines)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("check")
    one.add_argument("--gds", required=True)
    one.add_argument("--top", required=True)
    one.add_argument("--work", required=True)
    one.add_argument("--report", required=True)
    two = commands.add_parser("faults")
    two.add_argument("--work", required=True)
    two.add_argument("--report", required=True)
    args = parser.parse_args()
    # the decks write their reports relative to their own folder, so every path is absolute
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    return check(args) if args.command == "check" else faults(args)


if __name__ == "__main__":
    sys.exit(main())
