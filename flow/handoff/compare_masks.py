# Layer-by-layer comparison of two GDS of one block, in KLayout: the masks that a change needs
#
# Variables (klayout -rd): before_gds, after_gds, layer_properties (the kit's .lyp), table, allowed (the
# masks that the change may touch, or all), and optionally required (the masks that it must change, or
# all that either file draws), threads (for the area of the differences), claim (a table to hold against
# the comparison instead of writing one) and summary (a file that the result lines are added to).

import collections
import hashlib
import os
import re
import sys
import pya

# Purposes and layers that never reach a mask: names, labels, boundaries and markers for the checks
UNMASKED_PURPOSES = {"text", "label", "net", "boundary", "nofill", "noqrc", "lvs", "iOPC", "res", "diode"}
UNMASKED_LAYERS = {"TEXT", "DigiBnd", "Recog", "SRAM", "prBoundary", "Substrate"}
TILE_UM = 200
COLUMNS = ["layer", "gds", "mask", "shapes_before", "shapes_after", "shapes_differ", "xor_area_um2", "changes"]


def layer_names(path):
    """{(layer, datatype): name} from the kit's layer properties, such as (8, 0): Metal1.drawing."""
    with open(path) as handle:
        text = handle.read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)[^<]*</source>", block)
        if name and source and name.group(1):
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def instance_key(inst):
    key = str(inst.cplx_trans)
    if inst.is_regular_array():
        key += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
    return key


def digests(layout):
    """{(layer, datatype): (shape count, digest)} of the top cell flattened, and the per-cell table.

    A cell's digest on a layer covers its own shapes, sorted, and for each instance the digest of the
    child on that layer with the instance's placement. The names of the cells do not enter it, so two
    files that draw the same shapes through differently named cells compare equal."""
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    table = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        entries = collections.defaultdict(list)
        counts = collections.Counter()
        for index, key in layers.items():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                entries[key] = [shape.to_s() for shape in shapes.each()]
                counts[key] = len(entries[key])
        for inst in cell.each_inst():
            child = table[inst.cell_index]
            place = instance_key(inst)
            copies = inst.na * inst.nb if inst.is_regular_array() else 1
            for key, (count, digest) in child.items():
                entries[key].append(f"{digest} {place}")
                counts[key] += count * copies
        table[cell_index] = {key: (counts[key], hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest())
                             for key, lines in entries.items()}
    return table


def difference_boxes(before, after, cell_before, cell_after, key, trans, table_before, table_after, boxes):
    """Boxes, in top coordinates, around every shape or instance on the layer that one side has and the
    other lacks. Instances placed alike whose children differ are followed down."""
    index_before = before.find_layer(*key)
    index_after = after.find_layer(*key)
    own = []
    for layout, cell, index in ((before, cell_before, index_before), (after, cell_after, index_after)):
        shapes = {}
        if index is not None:
            for shape in cell.shapes(index).each():
                shapes[shape.to_s()] = shape.bbox()
        own.append(shapes)
    for side in (0, 1):
        for text in own[side].keys() - own[1 - side].keys():
            boxes.append(own[side][text].transformed(trans))

    places = []
    for layout, cell, table, index in ((before, cell_before, table_before, index_before),
                                       (after, cell_after, table_after, index_after)):
        placed = collections.defaultdict(list)
        for inst in cell.each_inst():
            entry = table[inst.cell_index].get(key)
            if entry:
                placed[instance_key(inst)].append((entry[1], inst))
        places.append(placed)
    for place in places[0].keys() | places[1].keys():
        ours, theirs = places[0].get(place, []), places[1].get(place, [])
        if sorted(digest for digest, _ in ours) == sorted(digest for digest, _ in theirs):
            continue
        if len(ours) == 1 and len(theirs) == 1 and not ours[0][1].is_regular_array():
            inst_before, inst_after = ours[0][1], theirs[0][1]
            difference_boxes(before, after, before.cell(inst_before.cell_index), after.cell(inst_after.cell_index),
                             key, trans * inst_before.trans, table_before, table_after, boxes)
            continue
        for layout, index, entries in ((before, index_before, ours), (after, index_after, theirs)):
            for _, inst in entries:
                boxes.append(inst.bbox_per_layer(index).transformed(trans))


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def xor_area(before, after, key, boxes):
    """Area in um2 of the shapes on the layer that one file draws and the other does not. Every
    difference lies inside the boxes, so only the tiles that meet them are compared. The tiles are
    shared among the threads, because a new layout differs everywhere."""
    window = pya.Region()
    for box in boxes:
        window.insert(box.enlarged(1, 1))
    window.merge()
    if window.is_empty():
        return 0.0
    processor = pya.TilingProcessor()
    for name, layout in (("before", before), ("after", after)):
        index = layout.find_layer(*key)
        if index is None:
            processor.input(name, pya.Region())
        else:
            processor.input(name, layout, layout.top_cell().cell_index(), index)
    processor.input("window", window)
    processor.dbu = before.dbu
    processor.frame = window.bbox().to_dtype(before.dbu)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = int(threads) if "threads" in globals() else 1
    total = AreaSum()
    processor.output("area", total)
    processor.queue("_output(area, (window & _tile).is_empty ? 0 : ((before & _tile) ^ (after & _tile)).area)")
    processor.execute(f"compare_masks: {key[0]}/{key[1]}")
    return total.total * before.dbu * before.dbu


def read_claim(path):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != COLUMNS:
        raise ValueError(f"{os.path.basename(path)} does not have the columns {' '.join(COLUMNS)}")
    return {row[1]: dict(zip(COLUMNS, row)) for row in lines[1:]}


def compare():
    faults = []
    names = layer_names(layer_properties)
    if not names:
        return [], [f"{layer_properties} names no layer"], []
    layouts = []
    for path in (before_gds, after_gds):
        layout = pya.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            faults.append(f"{os.path.basename(path)} has {len(layout.top_cells())} top cells, not one")
        layouts.append(layout)
    before, after = layouts
    if faults:
        return [], faults, []
    if before.top_cell().name != after.top_cell().name:
        faults.append(f"the top cells are {before.top_cell().name} and {after.top_cell().name}")
    if before.dbu != after.dbu:
        faults.append(f"the database units are {before.dbu} um and {after.dbu} um")
    if faults:
        return [], faults, []

    table_before, table_after = digests(before), digests(after)
    top_before = table_before[before.top_cell().cell_index()]
    top_after = table_after[after.top_cell().cell_index()]
    rows = []
    for key in sorted(top_before.keys() | top_after.keys()):
        name = names.get(key)
        if name is None:
            faults.append(f"layer {key[0]}/{key[1]} has no name in the kit's layer properties")
            name = f"{key[0]}/{key[1]}"
        count_before, digest_before = top_before.get(key, (0, ""))
        count_after, digest_after = top_after.get(key, (0, ""))
        differ = digest_before != digest_after
        area = 0.0
        if differ:
            boxes = []
            difference_boxes(before, after, before.top_cell(), after.top_cell(), key, pya.Trans(),
                             table_before, table_after, boxes)
            area = xor_area(before, after, key, boxes)
        mask, _, purpose = name.partition(".")
        if purpose in UNMASKED_PURPOSES or mask in UNMASKED_LAYERS:
            mask = "-"
        changes = area > 0 and mask != "-"
        rows.append({"layer": name, "gds": f"{key[0]}/{key[1]}", "mask": mask,
                     "shapes_before": str(count_before), "shapes_after": str(count_after),
                     "shapes_differ": "yes" if differ else "no", "xor_area_um2": f"{area:.3f}",
                     "changes": "yes" if changes else "no"})
    masks = sorted({row["mask"] for row in rows if row["changes"] == "yes"})
    return rows, faults, masks


rows, faults, masks = compare()
lines = []
allowed_masks = allowed.split() if "allowed" in globals() else []
required_masks = required.split() if "required" in globals() else []
if rows:
    differing = [row["layer"] for row in rows if row["shapes_differ"] == "yes"]
    drawn = sorted({row["mask"] for row in rows if row["mask"] != "-"})
    alike = [mask for mask in drawn if mask not in masks]
    lines.append(f"compare_masks: {len(rows)} layers of {before_gds} and {after_gds}, shapes differ on "
                 f"{len(differing)} ({' '.join(differing) or 'none'}), masks that change: {' '.join(masks) or 'none'}"
                 f"{', masks alike: ' + (' '.join(alike) or 'none') if required_masks else ''}")
    for mask in masks:
        if mask not in allowed_masks and "all" not in allowed_masks:
            faults.append(f"the {mask} mask changes, which this change may not touch (it may: {' '.join(allowed_masks) or 'none'})")
    for mask in (drawn if "all" in required_masks else required_masks):
        if mask not in drawn:
            faults.append(f"the {mask} mask is drawn in neither file, but this change must replace it")
        elif mask not in masks:
            faults.append(f"the {mask} mask is drawn alike in both files, but this change must replace it")
    if "claim" in globals():
        try:
            claimed = read_claim(claim)
        except (OSError, ValueError) as error:
            claimed = None
            faults.append(str(error))
        for row in rows if claimed is not None else []:
            entry = claimed.pop(row["gds"], None)
            if entry is None:
                faults.append(f"{os.path.basename(claim)} leaves out {row['layer']} ({row['gds']})")
            elif entry["changes"] != row["changes"] or entry["shapes_differ"] != row["shapes_differ"]:
                verdict = "changes" if row["changes"] == "yes" else ("differs in shapes only" if row["shapes_differ"] == "yes" else "is alike")
                faults.append(f"{os.path.basename(claim)} gives {row['layer']} ({row['gds']}) shapes_differ "
                              f"{entry['shapes_differ']} and changes {entry['changes']}, but it {verdict}")
        for gds, entry in (claimed or {}).items():
            faults.append(f"{os.path.basename(claim)} lists {entry['layer']} ({gds}), which neither file draws")
    else:
        with open(table, "w") as handle:
            handle.write(f"# Layers of {after_gds} against {before_gds}, written by flow/handoff/compare_masks.py. "
                         f"A mask changes where the shapes that the two files draw on it differ in area; "
                         f"a mask of - marks names and markers, which reach no mask.\n")
            handle.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                handle.write("\t".join(row[column] for column in COLUMNS) + "\n")
lines += [f"compare_masks: FAIL {fault}" for fault in faults]
lines.append(f"compare_masks: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
print("\n".join(lines))
if "summary" in globals():
    with open(summary, "a") as handle:
        handle.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
