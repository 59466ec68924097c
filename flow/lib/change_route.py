#!/usr/bin/env python3
# Routes the nets that an ECO changed, and only those, in a scratch copy of the design read from DEF.
# Every other routed net becomes special wiring with the same shapes, which the router keeps as it is
# and routes around. The scratch DEF that this writes is spliced back by flow/lib/change_splice.py.
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
threads = os.environ.get("THREADS", "8")
changed = set(open(f"{build}/7_change_nets.txt").read().split())
extra_file = f"{build}/7_route_extra.txt"
extra = set(open(extra_file).read().split()) if os.path.exists(extra_file) else set()
changed |= extra

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/lib/libs.tcl")
design.evalTclString(f"source flow/{os.environ['DESIGN']}/setup.tcl")
design.evalTclString("foreach lef [design_lefs] { read_lef $lef }")
design.readDef(f"{build}/7_change.def")
block = design.getBlock()

# Held wiring on M1 to M3 over a new cell leaves no way into its pins, so the nets whose wiring crosses a new
# cell's outline on those layers give way to the changed nets and are routed again with them. CLEAR_UM widens
# the outline; 0 routes the fewest nets again (867 against 3,736 at 1 um on the first ECO run, both clean).
margin = int(float(os.environ.get("CLEAR_UM", "0")) * block.getDbUnitsPerMicron())
tile = 5 * block.getDbUnitsPerMicron()
lower = {"M1", "M2", "M3", "V1", "V2"}
windows = {}
for name in open(f"{build}/7_change_cells.txt").read().split():
    box = block.findInst(name).getBBox()
    window = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    for tx in range(window[0] // tile, window[2] // tile + 1):
        for ty in range(window[1] // tile, window[3] // tile + 1):
            windows.setdefault((tx, ty), []).append(window)


def near_new_cell(layer, x1, y1, x2, y2):
    if layer not in lower:
        return False
    for tx in range(x1 // tile, x2 // tile + 1):
        for ty in range(y1 // tile, y2 // tile + 1):
            for wx1, wy1, wx2, wy2 in windows.get((tx, ty), ()):
                if x1 < wx2 and x2 > wx1 and y1 < wy2 and y2 > wy1:
                    return True
    return False


cleared = set()
for net in block.getNets():
    if net.getName() in changed or net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    found = False
    while not found and paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                if any(near_new_cell(layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()) for layer in layers):
                    found = True
                    break
            elif near_new_cell(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                found = True
                break
    if found:
        cleared.add(net.getName())
changed |= cleared
with open(f"{build}/7_route_cleared.txt", "w") as handle:
    handle.write("\n".join(sorted(cleared)) + "\n")
print(f"change: {len(cleared)} held nets near the new cells are routed again")
for name in cleared:
    odb.dbWire_destroy(block.findNet(name).getWire())

held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, piece.point.x(), piece.point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                  "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"change: {held} nets held as special wiring with {shapes} shapes")

missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"change: {len(missing)} changed nets are not in the DEF, first {missing[0]}")

if os.path.exists(f"{build}/7_route_drc.rpt"):
    os.remove(f"{build}/7_route_drc.rpt")
design.evalTclString(f"""
set_thread_count {threads}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -congestion_iterations 50
detailed_route -output_drc {build}/7_route_drc.rpt -droute_end_iter {os.environ.get("ROUTE_ITERATIONS", "64")}
""")

# held nets that the router could not route around give way in the next round
report = open(f"{build}/7_route_drc.rpt").read()
blocking = set()
violations = 0
alone = []
units = block.getDbUnitsPerMicron()
for sources, *box in re.findall(r"srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)",
                              report):
    violations += 1
    held_here = set()
    for name in re.findall(r"net:(\S+)", sources):
        net = block.findNet(name)
        if name not in changed and net is not None and net.getSigType() not in ("POWER", "GROUND"):
            held_here.add(name)
    blocking |= held_here
    if not held_here:
        alone.append([int(float(value) * units) for value in box])
if violations and len(re.findall(r"srcs:", report)) != violations:
    sys.exit("change: a router marker has no readable box")

# A marker between changed nets alone (two pins of one cell, say) can stay when held wiring leaves the router no
# other way; the held nets with wiring within 1 um of such a marker give way too.
if alone:
    reach = units
    for net in block.getNets():
        if net.getName() in changed or net.getSigType() in ("POWER", "GROUND") or not net.isSpecial():
            continue
        near = False
        for swire in net.getSWires():
            for shape in swire.getWires():
                for x1, y1, x2, y2 in alone:
                    if shape.xMin() < x2 + reach and shape.xMax() > x1 - reach and \
                            shape.yMin() < y2 + reach and shape.yMax() > y1 - reach:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if near:
            blocking.add(net.getName())
print(f"change: {violations} router markers, {len(blocking)} held nets in or beside them")
with open(f"{build}/7_route_status.txt", "w") as handle:
    handle.write("clean\n" if violations == 0 else "blocked\n" if blocking else "open\n")
if blocking:
    with open(extra_file, "a") as handle:
        handle.write("\n".join(sorted(blocking)) + "\n")
    sys.exit(0)
if violations:
    sys.exit(f"change: {violations} router markers remain on the changed nets alone, with no held net beside them")

unrouted = [name for name in changed if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    sys.exit(f"change: {len(unrouted)} changed nets have no wiring, first {unrouted[0]}")
design.writeDef(f"{build}/7_scratch.def")
