#!/usr/bin/env python3
"""Compares two flat gate-level netlists of one module, as the flow writes them: instances added and removed
(by master), instances whose master or connections changed, and nets added and removed.

usage: scripts/netlist_diff.py BEFORE.v AFTER.v
Fill and decap cells are counted apart, since an ECO's filler puts them back around its new cells."""
import collections
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"netlist diff: {error}")
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"netlist diff: {path} holds {len(modules)} modules, not one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    nets = set()
    for declaration in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        nets.update(name.strip() for name in declaration.split(","))
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        instances[name] = (master, tuple(sorted(PIN.findall(pins))))
    if not instances:
        sys.exit(f"netlist diff: no instance read from {path}")
    return instances, nets


if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[2])
before, before_nets = read(sys.argv[1])
after, after_nets = read(sys.argv[2])

added = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
remastered = [name for name in after if name in before and after[name][0] != before[name][0]]
rewired = [name for name in after if name in before and after[name][0] == before[name][0]
           and after[name][1] != before[name][1]]


def by_master(names, instances):
    logic = collections.Counter(instances[name][0] for name in names if not FILL.match(instances[name][0]))
    fill = sum(1 for name in names if FILL.match(instances[name][0]))
    return logic, fill


added_logic, added_fill = by_master(added, after)
removed_logic, removed_fill = by_master(removed, before)
print(f"instances: {len(before)} before, {len(after)} after")
print(f"added: {sum(added_logic.values())} logic cells, {added_fill} fill and decap cells")
for master, count in sorted(added_logic.items(), key=lambda item: (-item[1], item[0])):
    print(f"  {count:5d} {master}")
print(f"removed: {sum(removed_logic.values())} logic cells, {removed_fill} fill and decap cells")
for master, count in sorted(removed_logic.items(), key=lambda item: (-item[1], item[0])):
    print(f"  {count:5d} {master}")
print(f"master changed: {len(remastered)}")
print(f"connections changed: {len(rewired)}")
for name in sorted(rewired):
    pins = dict(before[name][1])
    changes = [f"{pin} {pins.get(pin, '-')} -> {net}" for pin, net in after[name][1] if pins.get(pin) != net]
    print(f"  {name}: {'; '.join(changes)}")
print(f"nets: {len(before_nets)} before, {len(after_nets)} after, {len(after_nets - before_nets)} added, "
      f"{len(before_nets - after_nets)} removed")
