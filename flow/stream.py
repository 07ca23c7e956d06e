# GDS stream of a routed DEF
#
# Run in KLayout as klayout -zz -r flow/stream.py with these -rd values:
# def_file, gds_file, tech_file (the platform's .lyt), lef_files,
# cell_gds_files, allow_empty (a regular expression) and top_cell.

import re
import sys

import pya

# Take the reader options and the layer map from the platform
# The LEF files are given with their full paths, because the technology
# file counts its own from the DEF's folder and a miss drops the vias with
# only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# Read the DEF
print(f"stream: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    sys.exit(f"stream: no cell {top_cell} in {def_file}")

# Empty the standard cells and read their layouts from the kit
# Via cells keep the shapes that the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cell_gds_files.split():
    print(f"stream: merging {gds}")
    layout.read(gds)

# Keep the design's own tree alone
# The kit's files hold every cell of the library, and only those the design
# uses go into the stream.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_cell)
result_top.copy_tree(top)

# Check that every cell has a layout
# The register files have no layout, so they stay empty as black boxes.
allowed = re.compile(allow_empty)
empty = [cell.name for cell in result.each_cell()
         if cell.cell_index() != result_top.cell_index() and cell.is_empty()]
missing = [name for name in empty if not allowed.fullmatch(name)]
for name in sorted(set(empty) - set(missing)):
    print(f"stream: {name} has no layout and stays a black box")
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout, such as {missing[0]}")

# Check that the vias came through
# Each via layer that the routes use must hold shapes in some cell.
via_layers = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}
for name, (number, datatype) in via_layers.items():
    index = result.find_layer(number, datatype)
    if index is None or all(cell.shapes(index).is_empty() for cell in result.each_cell()):
        sys.exit(f"stream: no shapes on {name} ({number}/{datatype}), so the vias were lost")
print("stream: shapes found on " + ", ".join(via_layers))

# Write the stream without time stamps, so that a rerun gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"stream: wrote {gds_file} with {result.cells()} cells")
