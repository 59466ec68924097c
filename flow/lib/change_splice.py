#!/usr/bin/env python3
# Splices the wiring of the changed nets from the scratch DEF into the ECO's DEF.
import os
import re
import sys

build = os.environ["BUILD"]
changed = set(open(f"{build}/7_change_nets.txt").read().split())
for extra in ("7_route_extra.txt", "7_route_cleared.txt"):
    if os.path.exists(f"{build}/{extra}"):
        changed |= set(open(f"{build}/{extra}").read().split())
ENTRY = re.compile(r"^\s*- (\S+)", re.M)


def nets_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit("change_splice: no NETS section")
    return start.end(), end.start()


def entries(body):
    marks = [match.start() for match in ENTRY.finditer(body)] + [len(body)]
    return {ENTRY.match(body, marks[i]).group(1): body[marks[i]:marks[i + 1]] for i in range(len(marks) - 1)}


scratch = open(f"{build}/7_scratch.def").read()
start, end = nets_section(scratch)
routed = {name: entry for name, entry in entries(scratch[start:end]).items() if name in changed}

design = open(f"{build}/7_change.def").read()
start, end = nets_section(design)
current = entries(design[start:end])
missing = sorted(changed - set(routed))
if missing:
    sys.exit(f"change_splice: {len(missing)} changed nets missing from the scratch DEF, first {missing[0]}")
body = "".join(routed.get(name, entry) for name, entry in current.items())
if set(current) - set(routed) and len(routed) != len(changed & set(current)):
    sys.exit("change_splice: changed nets missing from the ECO's DEF")
open(f"{build}/7_route.def", "w").write(design[:start] + body + design[end:])
print(f"change_splice: {len(routed)} nets spliced of {len(current)}")
