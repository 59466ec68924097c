#!/usr/bin/env python3
"""Compares the signal wiring of two routed databases of one block, net by net: the nets whose wiring is the same
shape for shape, the nets whose wiring changed, and the nets that are new or gone. A net's wiring is the set of its
wire segments (layer and rectangle) and vias (name and place), so that the same geometry written in another order
counts as the same.

usage: openroad -python -exit scripts/route_diff.py   with BEFORE=a.odb AFTER=b.odb [LIST=changed.txt]
LIST, if given, receives the names of the nets whose wiring changed or is new."""
import os
import sys

import odb


def fail(message):
    print(f"route diff: {message}")
    sys.exit(1)


def wiring(path):
    if not os.path.exists(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"{path} cannot be read")
    block = database.getChip().getBlock()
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


before = wiring(os.environ.get("BEFORE", ""))
after = wiring(os.environ.get("AFTER", ""))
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
