# GDS of the routed top: the DEF's wiring and fill with the cells' and macros' own layouts, in KLayout
#
# Variables (klayout -rd): def_file, map_file, lef_files, gds_files, output, and optionally abstract_cells,
# whose LEF view stays in place where no GDS of theirs is given yet.

import os
import re
import sys
import pya

# The DEF reader looks for relative LEF paths beside the DEF, and for a LEF it cannot find it makes an empty
# macro without failing. A mirrored instance of an empty macro is then placed one macro height off.
lef_paths = [os.path.abspath(path) for path in lef_files.split()]
absent = [path for path in lef_paths if not os.path.isfile(path)]
if absent:
    print("merge_gds: LEF missing: " + ", ".join(absent))
    sys.exit(1)

layout = pya.Layout()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_paths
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

# Every cell and macro must land inside the die that the DEF gives
with open(def_file) as handle:
    def_text = handle.read()
die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text, re.MULTILINE)
def_units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.MULTILINE).group(1))
scale = round(1 / layout.dbu) / def_units
die_box = pya.Box(*(round(int(value) * scale) for value in die.groups()))
# A tolerance of 0.5 um covers kit layouts that reach slightly past their LEF outline. Vias are left out:
# the grid's edge vias reach 0.63 um past the die.
inside = die_box.enlarged(500, 500)
outside = set()
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    box = inst.bbox()
    if name in drawn and not name.startswith("VIA_") and not (inside.contains(box.p1) and inside.contains(box.p2)):
        outside.add(name)
if outside:
    print("merge_gds: instances outside the die: " + ", ".join(sorted(outside)))
    sys.exit(1)

layout.write(output)
abstract = sorted((used & macros) & kept - drawn)
print("merge_gds: wrote " + output + " with top cell " + top.name
      + (" and abstract views only for " + ", ".join(abstract) if abstract else ""))
