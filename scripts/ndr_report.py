#!/usr/bin/env python3
"""Routed length of every net under a non-default rule, by layer, and the routing tracks that the rule costs.
On the track grid a wire of the rule blocks every neighbouring track whose wire would stand closer than the rule's
spacing, so it takes one track and as many on either side; the extra track length is the routed length times the
tracks that a default wire would leave free.

The clk_rf trunk rule (rf_trunk) must cover the port net, the root gate's output, the three branch nets and the
delay chains that the leaf balance put between a branch and its gate's enable register, and nothing else. Each of its
nets must be routed, and the rule must keep every layer's own width, since the kit's width tables allow no double
width. The report stops with status 1 otherwise.

usage: openroad -python -exit scripts/ndr_report.py   with DB=routed.odb"""
import math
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

# the trunk rule's nets and widths
# insert_buffer numbers the branch and chain nets after the names that the flow gives
TRUNK = ["clk_rf", "u_clocking.clk_rf_trunk", "rf_branch_A", "rf_branch_F", "rf_branch_T"]
trunk = {net.getName() for net in nets if net.getNonDefaultRule().getName() == "rf_trunk"}
found = {name: [net for net in trunk if net == name or net.startswith(name) and net[len(name):].isdigit()] for name in TRUNK}
missing = [name for name, matches in found.items() if len(matches) != 1]
if missing:
    fail(f"the trunk rule does not cover exactly one net for {', '.join(missing)}")
chains = [name for name in trunk if name.startswith("rf_balance") and name[len("rf_balance"):].isdigit()]
others = sorted(trunk - {match for matches in found.values() for match in matches} - set(chains))
if others:
    fail(f"the trunk rule covers {', '.join(others)}, which are no trunk net")
rule = block.findNonDefaultRule("rf_trunk")
for layer in block.getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is not None and layer_rule.getWidth() != layer.getWidth():
        fail(f"the trunk rule makes {layer.getName()} {layer_rule.getWidth() / dbu:.3f} um wide, "
             f"not its own {layer.getWidth() / dbu:.3f} um")
print(f"ndr report: the trunk rule covers the 5 trunk nets and {len(chains)} delay chain nets")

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
        blocked = math.ceil((width / 2 + spacing + layer.getWidth() / 2) / pitch - 1e-9) - 1
        tracks = 1 + 2 * blocked
        microns = length / dbu
        extra = microns * (tracks - 1)
        rows.append((net.getName(), rule.getName(), name, microns, width / dbu, spacing / dbu, pitch / dbu, tracks, extra))
        total = totals.setdefault((rule.getName(), name), [0.0, 0.0])
        total[0] += microns
        total[1] += extra

print(f"{'net':22} {'rule':9} {'layer':5} {'length um':>9} {'width':>6} {'space':>6} {'pitch':>6} {'tracks':>6} {'extra track um':>14}")
for row in rows:
    print(f"{row[0]:22} {row[1]:9} {row[2]:5} {row[3]:9.1f} {row[4]:6.3f} {row[5]:6.3f} {row[6]:6.3f} {row[7]:6d} {row[8]:14.1f}")
for (rule_name, name), (length, extra) in sorted(totals.items()):
    print(f"total {rule_name} {name}: {length:.1f} um routed under the rule, {extra:.1f} um of extra track length")
print(f"ndr report: {len(nets)} nets, {sum(total[0] for total in totals.values()):.1f} um, "
      f"{sum(total[1] for total in totals.values()):.1f} um of extra track length")
