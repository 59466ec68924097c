#!/usr/bin/env python3
"""Compares the signal wiring of two routed databases of one block, net by net: the nets whose wiring is the same
shape for shape, the nets whose wiring changed, and the nets that are new or gone. A net's wiring is the set of its
wire segments (layer and rectangle) and vias (name and place), so that the same geometry written in another order
counts as the same.

usage: openroad -python -exit scripts/route_diff.py   with BEFORE=a.odb AFTER=b.odb [LIST=changed.txt] [CLOCKS=ports]
LIST, if given, receives the names of the nets whose wiring changed or is new. CLOCKS, if given, names the clock
ports (separated by spaces), and the run fails if a net of their clock networks in AFTER changed its wiring."""
import os
import sys

import odb


def fail(message):
    print(f"route diff: {message}")
    sys.exit(1)


def read_block(path):
    if not os.path.exists(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"{path} cannot be read")
    return database.getChip().getBlock()


def clock_nets(block, ports):
    """Nets from the clock ports through buffers, inverters and clock gates, up to the sequential cells and macros."""
    passing = {"Y": ("BUF", "HB", "INV"), "GCLK": ("ICG",)}
    found = set()
    queue = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no clock port {port}")
        queue.append(bterm.getNet())
    while queue:
        net = queue.pop()
        if net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            for output, prefixes in passing.items():
                if master.startswith(prefixes):
                    out = inst.findITerm(output)
                    if out is not None and out.getNet() is not None:
                        queue.append(out.getNet())
    return found


def wiring(block, path):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        shapes = set()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        shapes.add(("via", via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    else:
                        shapes.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                                    shape.yMax()))
        nets[net.getName()] = frozenset(shapes)
    if not nets:
        fail(f"no signal net in {path}")
    return nets


before = wiring(read_block(os.environ.get("BEFORE", "")), os.environ.get("BEFORE"))
after_block = read_block(os.environ.get("AFTER", ""))
after = wiring(after_block, os.environ.get("AFTER"))
same = [name for name in after if name in before and after[name] == before[name]]
changed = sorted(name for name in after if name in before and after[name] != before[name])
added = sorted(name for name in after if name not in before)
gone = sorted(name for name in before if name not in after)
routed_added = [name for name in added if after[name]]
unrouted_now = [name for name in changed if before[name] and not after[name]]
print(f"route diff: {len(before)} signal nets before, {len(after)} after")
print(f"route diff: {len(same)} nets with the same wiring")
print(f"route diff: {len(changed)} nets with changed wiring ({len(unrouted_now)} of them without wiring now)")
print(f"route diff: {len(added)} new nets ({len(routed_added)} of them routed), {len(gone)} nets gone")
if os.environ.get("LIST"):
    with open(os.environ["LIST"], "w") as handle:
        handle.write("".join(f"{name}\n" for name in changed + added))
if os.environ.get("CLOCKS"):
    clocks = clock_nets(after_block, os.environ["CLOCKS"].split())
    moved = sorted(name for name in clocks if name in changed or name in added or name in gone)
    print(f"route diff: {len(clocks)} clock nets, {len(moved)} of them with changed or new wiring")
    for name in moved:
        print(f"route diff: clock net {name} changed")
    if moved:
        sys.exit(1)
