#!/usr/bin/env python3
# ------------------------------------------------------------------
# timing_violations.py: classify controller timing-check violations
# ------------------------------------------------------------------
"""Classify the timing-check violations of a timed clock controller run.

The violation table is tab-separated with a header row; its first column
is the time in ps and it has the columns "instance" and "check". The
simulation log must hold the testbench's CONTROL lines and its verdict.
"""

import argparse
import bisect
import re
import sys

# The first stages of the synchronizers sample asynchronous inputs by design.
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(u_trigger_sync|u_test_mode_sync|u_reset_sync)\.first_stage")

# The controller's reset is released at the second functional edge after reset_n rises.
RELEASE_PERIODS = 2


def read_controls(log_path):
    controls = []
    verdict = None
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if words[:1] == ["CONTROL"]:
                if len(words) != 10:
                    raise ValueError(f"unparsed control line: {line.strip()}")
                values = dict(zip(words[2::2], words[3::2]))
                controls.append((int(words[1]), values))
            elif "CHECK PASS" in line:
                verdict = "pass"
            elif "CHECK FAIL" in line and verdict is None:
                verdict = "fail"
    return controls, verdict


def reset_windows(controls, period):
    """Intervals in which reset_n holds the controller's registers in reset."""
    windows = []
    start = None
    for time, values in controls:
        held = values["reset_n"] == "0" and values["scan_en"] == "0"
        if held and start is None:
            start = time
        elif not held and start is not None:
            windows.append((start, time + RELEASE_PERIODS * period))
            start = None
    if start is not None:
        windows.append((start, float("inf")))
    return windows


def read_violations(path):
    violations = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if "instance" not in header or "check" not in header:
            raise ValueError(f"violation table without instance and check columns: {header}")
        instance_column = header.index("instance")
        check_column = header.index("check")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"unparsed row {number}: {line.strip()}")
            violations.append((int(fields[0]), fields[instance_column], fields[check_column]))
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--period", type=int, required=True, help="functional period in ps")
    arguments = parser.parse_args()

    try:
        controls, verdict = read_controls(arguments.log)
        violations = read_violations(arguments.violations)
    except (OSError, ValueError) as error:
        print(f"TIMING CHECKS FAIL: {error}")
        return 1
    if not controls or verdict != "pass":
        print(f"TIMING CHECKS FAIL: the simulation log holds {len(controls)} control lines and verdict {verdict}")
        return 1

    windows = reset_windows(controls, arguments.period)
    starts = [window[0] for window in windows]
    control_times = [control[0] for control in controls]

    # classification
    counts = {}
    failures = []
    for time, instance, check in violations:
        index = bisect.bisect_right(starts, time) - 1
        in_reset = index >= 0 and windows[index][0] <= time < windows[index][1]
        if SYNCHRONIZER_FIRST_STAGE.search(instance):
            reason = "synchronizer first stage"
        elif in_reset and "clock_gate" not in instance:
            reason = "register held in reset"
        else:
            reason = "FAIL"
            last = controls[bisect.bisect_right(control_times, time) - 1]
            failures.append(f"{time} ps {instance} {check}, {time - last[0]} ps after "
                            + " ".join(f"{name} {value}" for name, value in last[1].items()))
        key = (instance, check, reason)
        counts[key] = counts.get(key, 0) + 1

    # report
    print(f"{'Instance':60s} {'Check':10s} {'Count':>5s}  Class")
    for (instance, check, reason), count in sorted(counts.items()):
        print(f"{instance:60s} {check:10s} {count:5d}  {reason}")
    for failure in failures[:20]:
        print(f"violation at {failure}")
    if failures:
        print(f"TIMING CHECKS FAIL: {len(failures)} of {len(violations)} violations are not allowed")
        return 1
    print(f"TIMING CHECKS PASS: {len(violations)} violations, all allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
