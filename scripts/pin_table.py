"""Prints the pin tables of a block's abstract LEF as reStructuredText."""
import os
import re
import sys
from collections import defaultdict


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"pin table: {path} holds no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"pin table: {name} in {path} has no SIZE")
    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                fields = line.replace(";", " ").split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    shapes.append((layer, *[float(value) for value in fields[1:5]]))
        if not shapes:
            sys.exit(f"pin table: pin {pin} of {name} has no shape")
        pins.append({
            "name": pin,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "signal",
            "shapes": shapes,
        })
    if not pins:
        sys.exit(f"pin table: {name} in {path} has no pins")
    return name, float(size.group(1)), float(size.group(2)), pins


def side_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    edges = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    side = min(edges, key=edges.get)
    if edges[side] > 0.001:
        return None
    return side


def along(side, shape):
    _, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def steps_of(positions):
    return [round(b - a, 3) for a, b in zip(positions, positions[1:])]


def usual_step(positions):
    steps = steps_of(positions)
    return max(sorted(set(steps)), key=steps.count) if steps else 0.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: python3 scripts/pin_table.py BLOCK.lef")
    path = sys.argv[1]
    if not os.path.isfile(path):
        sys.exit(f"pin table: {path} is missing")
    name, width, height, pins = read_lef(path)

    # signal pins by side and bus
    buses = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        shape = pin["shapes"][0]
        side = side_of(shape, width, height)
        if side is None:
            sys.exit(f"pin table: pin {pin['name']} does not touch the boundary")
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        _, x0, y0, x1, y1 = shape
        size = f"{x1 - x0:.3f} x {y1 - y0:.3f}"
        buses[bus].append((side, shape[0], pin["direction"], along(side, shape), size))
    sides = ["west", "north", "east", "south"]
    side_rows = []
    bus_rows = []
    for side in sides:
        members = [(bus, bits) for bus, bits in buses.items() if bits[0][0] == side]
        if not members:
            continue
        positions = sorted(bit[3] for _, bits in members for bit in bits)
        layers = sorted({bit[1] for _, bits in members for bit in bits})
        side_rows.append([side, ", ".join(layers), len(positions), f"{positions[0]:.3f}", f"{positions[-1]:.3f}",
                          f"{usual_step(positions):.3f}", f"{min(steps_of(positions) or [0.0]):.3f}"])
        for bus, bits in sorted(members, key=lambda item: min(bit[3] for bit in item[1])):
            if len({bit[0] for bit in bits}) != 1:
                sys.exit(f"pin table: bus {bus} spans more than one side")
            spots = sorted(bit[3] for bit in bits)
            shapes = " or ".join(sorted({bit[4] for bit in bits}))
            bus_rows.append([bus, bits[0][2], len(bits), side, bits[0][1], shapes,
                             f"{spots[0]:.3f}", f"{spots[-1]:.3f}"])

    # supply straps
    supply_rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = sorted((shape for shape in pin["shapes"] if shape[0] == layer), key=lambda shape: shape[1])
            vertical = shapes[0][4] - shapes[0][2] > shapes[0][3] - shapes[0][1]
            strap_width = shapes[0][3] - shapes[0][1] if vertical else shapes[0][4] - shapes[0][2]
            starts = [shape[1] if vertical else shape[2] for shape in shapes]
            low = min(shape[2] if vertical else shape[1] for shape in shapes)
            high = max(shape[4] if vertical else shape[3] for shape in shapes)
            if len(set(steps_of(starts))) > 1:
                sys.exit(f"pin table: the {layer} straps of {pin['name']} are not evenly spaced")
            supply_rows.append([pin["name"], layer, "vertical" if vertical else "horizontal", len(shapes),
                                f"{strap_width:.3f}", f"{usual_step(starts):.3f}", f"{starts[0]:.3f}",
                                f"{low:.3f} to {high:.3f}"])

    print(f".. generated by scripts/pin_table.py from {path}")
    print()
    print(f"Block {name}, {width:.2f} x {height:.2f} um. Lengths are in um. Positions are pin centres along the "
          f"edge, from the south-west corner, and the pitch is the most common step between neighbouring pins "
          f"of a side. A shape is given as x by y.")
    print()
    print(table(["side", "layers", "pins", "first", "last", "pitch", "closest"], side_rows))
    print()
    print(table(["pin", "dir", "bits", "side", "layer", "shape", "first", "last"], bus_rows))
    print()
    print(table(["supply", "layer", "direction", "straps", "width", "pitch", "first at", "extent"],
                supply_rows))


main()
