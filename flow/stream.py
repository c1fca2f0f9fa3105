# GDS stream of the final DEF

import os
import re

import pya

def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
top_name = os.environ["TOP"]
cell_gds_files = os.environ["CELL_GDS"].split()
empty_pattern = os.environ.get("EMPTY_CELLS", "fakeram_.*")

# Read the DEF with the platform's layer map
# The technology file names its LEF relative to the DEF's folder, so every LEF is given here by its full path,
# or the signal vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"stream: read {def_file}, {layout.cells()} cells")

# Read the cell layouts
cell_layouts = {}
libraries = []
for name in cell_gds_files:
    library = pya.Layout()
    library.read(name)
    libraries.append(library)
    for cell in library.each_cell():
        cell_layouts.setdefault(cell.name, cell)
    print(f"stream: read {name}")

# Replace each abstract by its layout
# The SRAMs have no layout and stay empty, as black boxes.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in cell_layouts:
        cell.clear()
        cell.copy_tree(cell_layouts[cell.name])
    elif re.fullmatch(empty_pattern, cell.name):
        cell.clear()
    elif not cell.name.startswith("VIA_") and not cell.is_empty():
        missing.append(cell.name)
print(f"stream: {len(cell_layouts)} cell layouts available, {len(missing)} cells without one")
for name in missing[:20]:
    print(f"stream: no layout for {name}")

# Write the GDS
# Leave the dates out of the structure headers, so that two builds of one commit give the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"stream: wrote {gds_file}")
