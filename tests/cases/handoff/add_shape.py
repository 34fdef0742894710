# Copy of a block GDS with one box more in its top cell (klayout -rd input, output, layer, datatype)

import sys
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
box = top.bbox()
if box.empty():
    print(f"add_shape: {top.name} is empty")
    sys.exit(1)
# The box goes just beyond the outline, where no shape of any layer can hide it.
size = int(round(2.0 / layout.dbu))
top.shapes(layout.layer(int(layer), int(datatype))).insert(pya.Box(box.right + size, box.bottom, box.right + 2 * size, box.bottom + size))
print(f"add_shape: a box of 2 um by 2 um on {layer}/{datatype} beyond the outline of {top.name}")
layout.write(output)
