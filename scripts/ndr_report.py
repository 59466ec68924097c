#!/usr/bin/env python3
"""Routed length of every net under a non-default rule, by layer, and the routing tracks that the rule costs.
A wire of the rule's width and spacing takes (width + spacing) / pitch tracks of its layer, one of which a default
wire would take, so the extra track length is the routed length times that share less one.

usage: openroad -python -exit scripts/ndr_report.py   with DB=routed.odb"""
import os
import sys

import odb


def fail(message):
    print(f"ndr report: {message}")
    sys.exit(1)


path = os.environ.get("DB", "")
if not os.path.exists(path):
    fail(f"no database {path}")
database = odb.dbDatabase.create()
if odb.read_db(database, path) is None:
    fail(f"{path} cannot be read")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

nets = [net for net in block.getNets() if net.getNonDefaultRule() is not None]
if not nets:
    fail("no net has a non-default rule")

rows = []
totals = {}
for net in sorted(nets, key=lambda item: item.getName()):
    rule = net.getNonDefaultRule()
    wire = net.getWire()
    if wire is None:
        fail(f"{net.getName()} has no wiring")
    lengths = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    wire_path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(wire_path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer()
            width = min(shape.getDX(), shape.getDY())
            length = max(shape.getDX(), shape.getDY()) - width
            lengths[layer.getName()] = lengths.get(layer.getName(), 0) + length
    for name, length in sorted(lengths.items()):
        layer = block.getTech().findLayer(name)
        layer_rule = rule.getLayerRule(layer)
        width = layer_rule.getWidth() if layer_rule else layer.getWidth()
        spacing = layer_rule.getSpacing() if layer_rule else layer.getSpacing()
        pitch = layer.getPitch()
        share = (width + spacing) / pitch
        microns = length / dbu
        extra = microns * (share - 1)
        rows.append((net.getName(), rule.getName(), name, microns, width / dbu, spacing / dbu, pitch / dbu, share, extra))
        total = totals.setdefault(name, [0.0, 0.0])
        total[0] += microns
        total[1] += extra

print(f"{'net':22} {'rule':9} {'layer':5} {'length um':>9} {'width':>6} {'space':>6} {'pitch':>6} {'tracks':>6} {'extra track um':>14}")
for row in rows:
    print(f"{row[0]:22} {row[1]:9} {row[2]:5} {row[3]:9.1f} {row[4]:6.3f} {row[5]:6.3f} {row[6]:6.3f} {row[7]:6.2f} {row[8]:14.1f}")
for name, (length, extra) in sorted(totals.items()):
    print(f"total {name}: {length:.1f} um routed under the rule, {extra:.1f} um of extra track length")
print(f"ndr report: {len(nets)} nets, {sum(total[0] for total in totals.values()):.1f} um, "
      f"{sum(total[1] for total in totals.values()):.1f} um of extra track length")
