#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, read from the sign-off command's timing reports.

usage: scripts/worst_paths.py SIGNOFF_OUT RUN
SIGNOFF_OUT is a sign-off run's folder (its timing/MODE/CORNER/setup.rpt and hold.rpt are read). Every report must
be there and hold at least one path with a slack, or the script stops with status 1."""
import os
import re
import sys

# the description of a point follows its name on the same line, or on the next one when the name is long
POINT = r"(\S+)(?: \(([^)]*)\)|\n\s+\(([^)]*)\))"
PATH = re.compile(r"^Startpoint: " + POINT + r"\nEndpoint: " + POINT + r".*?^\s+(-?[\d.]+)\s+slack \((\w+)\)",
                  re.S | re.M)


def describe(name, kind):
    return f"{name} ({kind})" if "port" in kind else name


if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[2])
folder, run = sys.argv[1:]
lines = [f"Worst setup and hold path of each mode and corner, run {run}, from the sign-off command's",
         "timing reports (setup.rpt and hold.rpt under its timing folder), times in ns.", ""]
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for check in ("setup", "hold"):
            report = os.path.join(folder, "timing", mode, corner, f"{check}.rpt")
            if not os.path.isfile(report):
                sys.exit(f"worst paths: {report} is missing")
            paths = PATH.findall(open(report).read())
            if not paths:
                sys.exit(f"worst paths: no path with a slack in {report}")
            start, start_a, start_b, end, end_a, end_b, slack, state = min(paths, key=lambda path: float(path[6]))
            start_kind, end_kind = start_a or start_b, end_a or end_b
            lines.append(f"{mode:5s} {corner} {check:5s} slack {float(slack):+.4f} {state:8s} "
                         f"{describe(start, start_kind)} -> {describe(end, end_kind)}")
print("\n".join(lines))
