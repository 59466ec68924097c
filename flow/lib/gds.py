import sys

import pya

technology = pya.Technology()
technology.load(layer_file)
options = technology.load_layout_options
# the technology's LEF path counts from the DEF's folder, so every LEF is given by its full path
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A GDS read over a LEF abstract is merged with it, and the kit's memories ship no GDS, so every cell but the top
# and the vias is cleared first. The memories are then written empty, as in the stock flow.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# kit layouts in
for path in gds_files.split(","):
    layout.read(path)

memories = set(macros.split(","))
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in memories]
# klayout -r ends with status 0 and prints nothing on SystemExit with a message, so the status is given as a number
if missing:
    print(f"cells without layout: {' '.join(sorted(missing)[:10])}", file=sys.stderr)
    sys.exit(1)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

layout.write(gds_file)
print(f"gds: {gds_file}, top {top.name}, {layout.cells()} cells, empty memories: {' '.join(empty)}")
