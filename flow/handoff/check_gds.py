# The partition as merged into the block's GDS against the partition's own GDS, in KLayout
#
# Variables (klayout -rd): block_gds, partition_gds, partition, summary

import collections
import hashlib
import os
import sys
import pya


def content(layout, cell):
    """Placed cells and a digest of the shapes on each layer of one cell, its own level only."""
    placed = collections.Counter((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())
    shapes = {}
    for index in layout.layer_indexes():
        texts = sorted(str(shape) for shape in cell.shapes(index).each())
        if texts:
            info = layout.get_info(index)
            digest = hashlib.sha256("\n".join(texts).encode()).hexdigest()
            shapes[f"{info.layer}/{info.datatype}"] = (len(texts), digest)
    return placed, shapes


block_name = os.path.basename(block_gds)
partition_name = os.path.basename(partition_gds)
block = pya.Layout()
block.read(block_gds)
own = pya.Layout()
own.read(partition_gds)

faults = []
merged = block.cell(partition)
if merged is None:
    faults.append(f"{block_name} holds no cell {partition}")
elif own.top_cell().name != partition:
    faults.append(f"the top cell of {partition_name} is {own.top_cell().name}, not {partition}")
elif block.dbu != own.dbu:
    faults.append(f"{block_name} has a database unit of {block.dbu} um and {partition_name} {own.dbu} um")
else:
    merged_placed, merged_shapes = content(block, merged)
    own_placed, own_shapes = content(own, own.top_cell())
    if merged_placed != own_placed:
        differing = sorted(set((merged_placed - own_placed) + (own_placed - merged_placed)))
        faults.append(f"{partition} places {sum(merged_placed.values())} cells in {block_name} and "
                      f"{sum(own_placed.values())} in {partition_name}, {len(differing)} placements differ, "
                      f"such as {differing[0][0]} at {differing[0][1]}")
    for layer in sorted(set(merged_shapes) | set(own_shapes)):
        ours, theirs = merged_shapes.get(layer, (0, "")), own_shapes.get(layer, (0, ""))
        if ours != theirs:
            faults.append(f"{partition}'s shapes on layer {layer} differ between {block_name} ({ours[0]}) "
                          f"and {partition_name} ({theirs[0]})")

lines = []
if not faults:
    shape_count = sum(count for count, _ in own_shapes.values())
    lines.append(f"check_gds: {block_name} holds {partition} as {partition_name} draws it: "
                 f"{sum(own_placed.values())} placed cells and {shape_count} shapes on {len(own_shapes)} layers alike")
lines += [f"check_gds: FAIL {fault}" for fault in faults]
lines.append(f"check_gds: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
print("\n".join(lines))
if "summary" in globals():
    with open(summary, "a") as handle:
        handle.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
