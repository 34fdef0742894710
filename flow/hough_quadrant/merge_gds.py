# Partition GDS: the routed DEF with the kit's own layouts of its cells and banks
#
# klayout -b -r merge_gds.py -rd def_file=... -rd map_file=... -rd lef_files="..." -rd gds_files="..." -rd output=...

import re
import sys

import pya


def names_in(path):
    layout = pya.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


# The LEF macros are resolved from the GDS files while the DEF is read, so no
# cell keeps its abstract.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files.split()
lefdef.macro_layout_files = gds_files.split()
lefdef.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

macros = set()
for path in lef_files.split():
    with open(path) as handle:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
drawn = set()
for path in gds_files.split():
    drawn |= names_in(path)
children = {layout.cell(instance.cell_index).name for instance in top.each_inst()} & macros
missing = sorted(children - drawn)
if missing:
    print("merge_gds: no layout for " + ", ".join(missing[:10]))
    sys.exit(1)

# Every port needs its label on the pin layer for LVS.
labels = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 25:
        labels += sum(1 for shape in top.shapes(layer_index).each() if shape.is_text())
with open(def_file) as handle:
    ports = int(re.search(r"^PINS (\d+) ;", handle.read(), re.M).group(1))
if labels < ports:
    print(f"merge_gds: {labels} pin labels for {ports} ports")
    sys.exit(1)

layout.write(output)
print(f"merge_gds: wrote {output}, top cell {top.name}, {len(children)} cell masters, {labels} pin labels")
