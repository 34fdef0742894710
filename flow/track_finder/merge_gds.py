# GDS of the routed top: the DEF's wiring and fill with the cells' and macros' own layouts, in KLayout
#
# Variables (klayout -rd): def_file, map_file, lef_files, gds_files, output, and optionally abstract_cells,
# whose LEF view stays in place where no GDS of theirs is given yet.

import re
import sys
import pya

layout = pya.Layout()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.produce_cell_outlines = False
layout.read(def_file, options)
top = layout.top_cell()
kept = set(abstract_cells.split()) if "abstract_cells" in globals() else set()

macros = set()
for path in lef_files.split():
    with open(path) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))

drawn = set()
for path in gds_files.split():
    source = pya.Layout()
    source.read(path)
    drawn.update(cell.name for cell in source.each_cell())

used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted((used & macros) - drawn - kept)
if missing:
    print("merge_gds: no GDS for " + ", ".join(missing[:10]))
    sys.exit(1)

# A cell that the LEF views drew is emptied first, so that its GDS replaces the abstract.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# Cells that the GDS files bring but the design does not use are dropped.
keep = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in keep:
        layout.delete_cell(index)

layout.write(output)
abstract = sorted((used & macros) & kept - drawn)
print("merge_gds: wrote " + output + " with top cell " + top.name
      + (" and abstract views only for " + ", ".join(abstract) if abstract else ""))
