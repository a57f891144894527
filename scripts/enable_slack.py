#!/usr/bin/env python3
# ------------------------------------------------------------------
# enable_slack.py: worst clock gate enable slack of a sign-off run
# ------------------------------------------------------------------
import argparse
import glob
import os
import sys

MODES = ("func", "capture")
CORNERS = ("slow", "typ", "fast")


class SlackError(Exception):
    pass


def worst_enables(path):
    worst = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or not fields[5:] or not fields[5].endswith("/GATE"):
                continue
            if "_gate.u_cell" not in fields[5]:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise SlackError(f"{path}:{number}: slack is not a number")
            side = {"max": "setup", "min": "hold"}.get(fields[1])
            if side is None:
                raise SlackError(f"{path}:{number}: unknown path side {fields[1]}")
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, fields[5])
    if set(worst) != {"setup", "hold"}:
        raise SlackError(f"{path}: no setup and hold slack at any register clock gate enable")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of a sign-off run with the slack check")
    arguments = parser.parse_args()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            found = glob.glob(os.path.join(arguments.folder, "timing", mode, f"{corner}_*", "sta.tsv"))
            if len(found) != 1:
                raise SlackError(f"{arguments.folder}: {len(found)} timing tables of {mode} at {corner}")
            worst = worst_enables(found[0])
            rows.append((mode, corner, worst["setup"], worst["hold"]))

    print(f"{'mode':8s} {'corner':6s} {'setup_ns':>9s} {'hold_ns':>9s}  worst setup / hold enable")
    for mode, corner, setup, hold in rows:
        print(f"{mode:8s} {corner:6s} {setup[0]:9.3f} {hold[0]:9.3f}  {setup[1]} / {hold[1]}")
    setup = min(row[2][0] for row in rows)
    hold = min(row[3][0] for row in rows)
    print(f"worst enable setup {setup:.3f} ns, hold {hold:.3f} ns")
    return 0 if setup >= 0 and hold >= 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SlackError) as error:
        print(f"enable_slack: {error}", file=sys.stderr)
        sys.exit(2)
