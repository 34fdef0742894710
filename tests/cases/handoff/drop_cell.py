# Copy of a partition GDS with one standard cell taken out of its top cell (klayout -rd input, output)

import sys
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
cells = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("sg13g2_")]
if not cells:
    print(f"drop_cell: {top.name} places no standard cell")
    sys.exit(1)
print(f"drop_cell: {layout.cell(cells[0].cell_index).name} at {cells[0].trans} taken out of {top.name}")
cells[0].delete()
layout.write(output)
