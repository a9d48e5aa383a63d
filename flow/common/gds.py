import re
import sys

import pya

# def_file, out_file, tech_file, lef_files, gds_files and allow_empty come from klayout -rd
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.paths_relative_to_cwd = True

layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {def_file} gives {len(tops)} top cells")
top = tops[0]

# The cells read from LEF hold only pins and outlines, so they are emptied and take the kit's
# layouts. Vias are kept, because the DEF reader makes them as cells of their own.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A partition's layout holds the kit's cells again, which would otherwise be added a second time.
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, read_options)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"gds: {errors} cells without layout")

layout.write(out_file)
print(f"gds: wrote {out_file}, {layout.cells()} cells")
