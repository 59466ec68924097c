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

# cell layouts replace the LEF abstracts; the kit's memories ship none and keep theirs
for path in gds_files.split(","):
    layout.read(path)
kept = set(macros.split(","))
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in kept]
if missing:
    raise SystemExit(f"cells without layout: {' '.join(sorted(missing)[:10])}")

layout.write(gds_file)
print(f"gds: {gds_file}, top {top.name}, {layout.cells()} cells")
