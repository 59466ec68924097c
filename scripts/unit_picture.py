"""Draws a PNG of a placed or routed DEF with the standard cells coloured by unit, in KLayout."""
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: $PYTHON_EXE scripts/unit_picture.py DEF PNG")
definition, image = sys.argv[1], sys.argv[2]
rtl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")
for needed in (definition, os.path.join(rtl, "penpont_mkr.sv")):
    if not os.path.isfile(needed):
        sys.exit(f"unit picture: {needed} is missing")

UNITS = [
    ("input", ["u_input"], 0x1f77b4),
    ("window", ["u_window"], 0x17becf),
    ("FFT", ["u_fft"], 0x2ca02c),
    ("trace", ["u_trace"], 0xff7f0e),
    ("alignment", ["u_align"], 0xd62728),
    ("record", ["u_record"], 0x9467bd),
    ("registers", ["u_regs"], 0x8c564b),
    ("event links", ["u_link_acq", "u_link_dig"], 0xe377c2),
]
OTHER = "other"
OTHER_COLOUR = 0xb4b4b4
unit_of_instance = {prefix: unit for unit, prefixes, _ in UNITS for prefix in prefixes}

MACRO_ROLES = {
    "u_input.u_overlap": "overlap buffer",
    "u_window.u_table": "window table",
    "u_fft.u_delay1": "delay 128",
    "u_fft.u_delay2": "delay 64",
    "u_fft.u_delay3": "delay 32",
    "u_fft.u_twiddle0": "twiddle 0",
    "u_fft.u_twiddle1": "twiddle 1",
    "u_record.u_bank0": "record bank 0",
    "u_record.u_bank1": "record bank 1",
    "u_record.u_bank2": "record bank 2",
    "u_record.u_bank3": "record bank 3",
}
CLOCK_GATES = [
    ("u_clocking.u_gate_root.u_icg", "gate root"),
    ("u_clocking.u_gate_a.u_icg", "gate A"),
    ("u_clocking.u_gate_f.u_icg", "gate F"),
    ("u_clocking.u_gate_t.u_icg", "gate T"),
]
# trunk buffers as the clock stage names them, with the number that insert_buffer appends
CLOCK_BUFFER = re.compile(r"^rf_(trunk|branch)_([A-Z]+)\d*$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# cell sizes from the kit's abstracts
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
lefs = sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef/fake*.lef")))
sizes = {}
for path in lefs:
    with open(path) as handle:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
if not sizes:
    sys.exit(f"unit picture: no cell abstracts under {platform}/lef")

# top-level nets by the unit instance that drives them, from the RTL
with open(os.path.join(rtl, "penpont_mkr.sv")) as handle:
    top = handle.read()
driver_of_net = {}
for module, instance, ports in re.findall(r"^\s*(mkr_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", top, re.M | re.S):
    module_file = os.path.join(rtl, module + ".sv")
    if not os.path.isfile(module_file):
        sys.exit(f"unit picture: {module_file} is missing")
    with open(module_file) as handle:
        header = handle.read().split(");", 1)[0]
    outputs = set(re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)", header))
    for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)", ports):
        if port in outputs:
            driver_of_net[net] = instance
if not driver_of_net:
    sys.exit("unit picture: no unit outputs found in rtl/penpont_mkr.sv")


def unit_by_name(name):
    instance = name.split(".", 1)[0] if "." in name else None
    if instance is None:
        net = re.split(r"[\\\[$]", name, 1)[0]
        instance = driver_of_net.get(net)
    if instance is None:
        return None
    return unit_of_instance.get(instance, OTHER)


# components and nets of the DEF
die = None
dbu_per_micron = None
cells = {}
nets = []
section = None
connections = None
with open(definition) as handle:
    for line in handle:
        if section is None:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_micron = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
        elif section == "components":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and not PHYSICAL.match(match.group(2)):
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == "nets":
            if line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("    - "):
                connections = []
                clock = False
                line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
            if connections is not None:
                head = line.split("+", 1)[0]
                connections += re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
                if "USE CLOCK" in line:
                    clock = True
                if "+" in line or line.rstrip().endswith(";"):
                    if not clock:
                        nets.append([name for name in connections if name != "PIN"])
                    connections = None
if die is None or dbu_per_micron is None or not cells:
    sys.exit(f"unit picture: {definition} holds no units, no die area or no placed components")
unknown = sorted({master for master, _, _, _ in cells.values() if master not in sizes})
if unknown:
    sys.exit(f"unit picture: no abstract for {' '.join(unknown[:5])}")
micron = 1.0 / dbu_per_micron

# units by name, then by the neighbours of the cells that have no unit in their name
unit = {}
for name in cells:
    found = unit_by_name(name)
    if found is not None:
        unit[name] = found
logic_cells = [name for name, (master, _, _, _) in cells.items() if sizes[master][1] <= 1.0]
named = sum(name in unit for name in logic_cells)
neighbours = collections.defaultdict(list)
for members in nets:
    if 2 <= len(members) <= 16:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
pending = [name for name in logic_cells if name not in unit]
while pending:
    decided = {}
    for name in pending:
        votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
        if votes:
            decided[name] = votes.most_common(1)[0][0]
    if not decided:
        break
    unit.update(decided)
    pending = [name for name in pending if name not in decided]
by_neighbours = len(logic_cells) - named - len(pending)
for name in logic_cells:
    unit.setdefault(name, OTHER)
counts = collections.Counter(unit[name] for name in logic_cells)
print(f"unit picture: {len(logic_cells)} cells, {named} classed by name, {by_neighbours} by neighbours, "
      f"{len(pending)} without either")

# drawing
layout = db.Layout()
layout.dbu = micron
top_cell = layout.create_cell("units")
layer_of = {}
for number, (name, _, _) in enumerate(UNITS + [(OTHER, [], OTHER_COLOUR)]):
    layer_of[name] = layout.layer(number + 1, 0)
macro_layer = layout.layer(20, 0)
core_layer = layout.layer(21, 0)
marker_layer = layout.layer(22, 0)
paper_layer = layout.layer(23, 0)
ink_layer = layout.layer(24, 0)
font = db.TextGenerator.default_generator()


def box(x0, y0, x1, y1):
    return db.Box(round(x0), round(y0), round(x1), round(y1))


def lettering(words, x, y, height, anchor="left", vertical=False):
    # height is the cap height in um, and the text is centred on y
    scale = height / (font.height() * font.dbu() * 0.875)
    region = font.text(words, micron, scale)
    extent = region.bbox()
    shift_x = {"left": 0, "centre": -extent.width() / 2, "right": -extent.width()}[anchor]
    rotate = db.ICplxTrans(1.0, 90 if vertical else 0, False, 0, 0)
    region = region.transformed(rotate * db.ICplxTrans(1.0, 0, False, round(shift_x), round(-extent.height() / 2)))
    region.move(round(x / micron), round(y / micron))
    return region


def text(words, x, y, height, anchor="left", vertical=False):
    top_cell.shapes(ink_layer).insert(lettering(words, x, y, height, anchor, vertical))


def fitted(words, length, height):
    natural = font.text(words, micron, 1.0).bbox().width() * micron
    return min(height, length / natural * font.height() * font.dbu() * 0.875)


die_box = db.Box(*die)
top_cell.shapes(core_layer).insert(die_box)
for name, (master, x, y, orient) in cells.items():
    width, height = (round(value / micron) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if height > round(1.0 / micron):
        top_cell.shapes(macro_layer).insert(db.Box(x, y, x + width, y + height))
        role = next((label for prefix, label in MACRO_ROLES.items() if name.startswith(prefix + ".")), name)
        centre_x, centre_y = (x + width / 2) * micron, (y + height / 2) * micron
        tall = height > width
        long_side, short_side = (max(width, height) * micron, min(width, height) * micron)
        role_height = fitted(role, 0.85 * long_side, min(2.0, 0.3 * short_side))
        master_height = fitted(master, 0.85 * long_side, min(1.5, 0.22 * short_side))
        offset = (role_height + master_height) / 2 + 0.6
        if tall:
            text(role, centre_x - offset / 2, centre_y, role_height, "centre", vertical=True)
            text(master, centre_x + offset / 2, centre_y, master_height, "centre", vertical=True)
        else:
            text(role, centre_x, centre_y + offset / 2, role_height, "centre")
            text(master, centre_x, centre_y - offset / 2, master_height, "centre")
    else:
        top_cell.shapes(layer_of[unit[name]]).insert(db.Box(x, y, x + width, y + height))

# clk_rf root and regional gates and the trunk buffers, each label at the nearest free spot above or below
clock_cells = []
for name, label in CLOCK_GATES:
    if name not in cells:
        sys.exit(f"unit picture: {name} is not in {definition}")
    clock_cells.append((name, label, 1))
for name in sorted(cells):
    match = CLOCK_BUFFER.match(name)
    if match:
        clock_cells.append((name, f"{match.group(1)} {match.group(2)}", -1))
if len(clock_cells) == len(CLOCK_GATES):
    sys.exit(f"unit picture: no clk_rf trunk buffer in {definition}")
taken = []
paper = round(0.5 / micron)
for name, label, side in clock_cells:
    master, x, y, _ = cells[name]
    centre_x = x * micron + sizes[master][0] / 2
    centre_y = y * micron + sizes[master][1] / 2
    ring = round(1.2 / micron)
    middle = db.Point(round(centre_x / micron), round(centre_y / micron))
    top_cell.shapes(marker_layer).insert(
        db.Region(db.Box(middle.x - ring, middle.y - ring, middle.x + ring, middle.y + ring))
        - db.Region(db.Box(middle.x - ring // 2, middle.y - ring // 2, middle.x + ring // 2, middle.y + ring // 2)))
    for rise in (6.0, 11.0, 16.0, 21.0, 26.0):
        for shift in (0.0, 14.0, -14.0, 28.0, -28.0):
            words = lettering(label, centre_x + shift, centre_y + side * (rise + 1.6), 2.2, "centre")
            outline = words.bbox().enlarged(paper, paper)
            words.move(max(0, die_box.left - outline.left) - max(0, outline.right - die_box.right), 0)
            outline = words.bbox().enlarged(paper, paper)
            if not any(outline.overlaps(other) for other in taken):
                break
        else:
            continue
        break
    taken.append(outline)
    anchor = db.Point(outline.center().x, outline.bottom if side > 0 else outline.top)
    top_cell.shapes(marker_layer).insert(db.Path([middle, anchor], round(0.3 / micron)))
    top_cell.shapes(paper_layer).insert(outline)
    top_cell.shapes(ink_layer).insert(words)

# title and legend below the die
die_width = die_box.width() * micron
die_height = die_box.height() * micron
text(f"penpont_mkr, {definition}: standard cells by unit", 0, die_height + 5.0, 3.0)
legend_y = -6.0
column = die_width / 5
entries = [(name, colour) for name, _, colour in UNITS] + [(OTHER, OTHER_COLOUR)]
for number, (name, colour) in enumerate(entries):
    x = (number % 5) * column
    y = legend_y - 6.0 * (number // 5)
    top_cell.shapes(layer_of[name]).insert(box(x / micron, (y - 1.6) / micron, (x + 5.0) / micron,
                                                (y + 1.6) / micron))
    text(f"{name} ({counts[name]})", x + 6.0, y, 2.0)
x = (len(entries) % 5) * column
y = legend_y - 6.0 * (len(entries) // 5)
top_cell.shapes(macro_layer).insert(box(x / micron, (y - 1.6) / micron, (x + 5.0) / micron, (y + 1.6) / micron))
text("memory macro", x + 6.0, y, 2.0)
note_y = legend_y - 6.0 * (len(entries) // 5 + 1)
text(f"{named} cells are classed by their instance name and the rest by the unit of most of their neighbours.",
     0, note_y, 2.2)
text("Rings mark the clk_rf root and regional gates and the trunk buffers.", 0, note_y - 4.5, 2.2)

# view
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("draw-cell-box-text", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()


def style(layer, fill, frame, width):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


# later entries are drawn over earlier ones
style(core_layer, 0xf4f4f4, 0x808080, 1)
style(layer_of[OTHER], OTHER_COLOUR, OTHER_COLOUR, 0)
for name, _, colour in UNITS:
    style(layer_of[name], colour, colour, 0)
style(macro_layer, 0xffffff, 0x000000, 2)
style(marker_layer, 0x000000, 0x000000, 0)
style(paper_layer, 0xffffff, 0x606060, 1)
style(ink_layer, 0x101010, 0x101010, 0)

whole = top_cell.bbox().enlarged(round(2.0 / micron), round(2.0 / micron))
width_px = 1200
height_px = round(width_px * whole.height() / whole.width())
target = db.DBox(whole.left * micron, whole.bottom * micron, whole.right * micron, whole.top * micron)
view.save_image_with_options(image, width_px, height_px, 0, 2, 0, target, False)
print(f"wrote {image}, {width_px} x {height_px}")
