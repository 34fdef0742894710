#!/usr/bin/env python3
"""Feed points of the top's static drop run where the chip's TopMetal2 straps cross the block's straps."""
import argparse
import math
import sys
import tomllib

STRAP_LAYER = "TopMetal1"

# Kit rules for the chip's straps, in um: TM2.a and TM2.b for the strap, and one TopVia2 (TV2.a) with
# its enclosure on both sides (TV2.c, TV2.d) as the smallest overlap that can join two straps.
TM2_MIN_WIDTH = 2.0
TM2_MIN_SPACE = 2.0
LANDING = 0.9 + 2 * 0.5

WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
WIRE_OPTIONS = {"SHAPE", "MASK"}


class FeedPointError(Exception):
    pass


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def sections(path):
    """{net: [statement tokens]} of the DEF's SPECIALNETS, [statement tokens] of its PINS, and its units per um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise FeedPointError(f"cannot read the DEF: {error}")
    units = None
    nets, pins = {}, []
    section = None
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] in ("SPECIALNETS", "PINS"):
            section = words[0]
        elif section and words[:2] == ["END", section]:
            section = None
        elif section:
            statement += tokens_of(line)
            if statement[-1] == ";":
                if statement[0] != "-":
                    raise FeedPointError(f"unexpected {section} statement: {' '.join(statement[:8])}")
                if section == "SPECIALNETS":
                    nets[statement[1]] = statement[2:-1]
                else:
                    pins.append(statement[1:-1])
                statement = []
    if units is None:
        raise FeedPointError(f"{path} has no UNITS DISTANCE MICRONS line")
    if not nets:
        raise FeedPointError(f"{path} has no SPECIALNETS section")
    return nets, pins, units


def pin_boxes(net, pins):
    """The rectangles that the net's block pins have on the strap layer, placed on the die."""
    boxes = []
    for words in pins:
        if "NET" not in words or words[words.index("NET") + 1] != net:
            continue
        shapes = []
        for index, word in enumerate(words):
            if word == "PORT" and shapes:
                raise FeedPointError(f"{net}: a pin port without a placement")
            if word == "LAYER" and words[index + 1] == STRAP_LAYER:
                start = words.index("(", index)
                shapes.append(tuple(int(words[start + offset]) for offset in (1, 2, 5, 6)))
            if word in ("FIXED", "PLACED", "COVER") and words[index + 1] == "(":
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if shapes and orientation != "N":
                    raise FeedPointError(f"{net}: pin ports turned {orientation} are not read")
                boxes += [(x + x1, y + y1, x + x2, y + y2) for x1, y1, x2, y2 in shapes]
                shapes = []
        if shapes:
            raise FeedPointError(f"{net}: a pin port without a placement")
    return boxes


def strap_boxes(net, words):
    """The rectangles (x1, y1, x2, y2 in DEF units) that the net's wires and RECT shapes draw on the strap layer."""
    boxes = []
    index = 0
    layer = None

    def fail(reason):
        raise FeedPointError(f"{net}: {reason} near '{' '.join(words[max(0, index - 4):index + 6])}'")

    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in WIRE_STARTS:
            index += 3 if words[index + 1] == "SHIELD" else 2
            layer, width, index = words[index], int(words[index + 1]), index + 2
            points = []
        elif word == "NEW" and layer is not None:
            layer, width, index = words[index + 1], int(words[index + 2]), index + 3
            points = []
        elif word == "+" and words[index + 1] == "RECT":
            if words[index + 2] == STRAP_LAYER:
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
                boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 11
            continue
        elif word == "+" and words[index + 1] == "POLYGON" and words[index + 2] == STRAP_LAYER:
            fail("polygons on the strap layer are not read")
        elif word == "+" and words[index + 1] in WIRE_OPTIONS and layer is not None:
            index += 3
            continue
        elif word == "+" and words[index + 1] == "STYLE" and layer == STRAP_LAYER:
            fail("wire styles on the strap layer are not read")
        elif word == "+":
            layer = None
            index += 2
            continue
        elif word == "(" and layer is not None:
            close = words.index(")", index)
            coordinates = words[index + 1:close]
            if len(coordinates) != 2:
                if layer == STRAP_LAYER:
                    fail("wire end extensions on the strap layer are not read")
                coordinates = coordinates[:2]
            if "*" in coordinates and not points:
                fail("a first point that repeats a coordinate")
            previous = points[-1] if points else None
            point = tuple(previous[axis] if value == "*" else int(value) for axis, value in enumerate(coordinates))
            if layer == STRAP_LAYER and points and width > 0:
                (xa, ya), (xb, yb) = points[-1], point
                if xa != xb and ya != yb:
                    fail("a diagonal wire on the strap layer")
                # Special wires end flush with their points.
                half = width // 2
                if xa == xb:
                    boxes.append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
                else:
                    boxes.append((min(xa, xb), ya - half, max(xa, xb), ya + half))
            points.append(point)
            index = close + 1
            continue
        index += 1
    return boxes


def merged(boxes):
    """Boxes with the same left and right edges and touching or overlapping in y joined into one."""
    result = []
    for box in sorted(boxes, key=lambda box: (box[0], box[2], box[1])):
        if result and result[-1][0] == box[0] and result[-1][2] == box[2] and box[1] <= result[-1][3]:
            last = result.pop()
            box = (last[0], last[1], last[2], max(last[3], box[3]))
        result.append(box)
    return result


def overlaps(wires, pins):
    """The parts of the wires that lie under a pin. The chip sees the block's abstract, so it can join its
    straps only to these, and never to the stores' own straps, which are not pins."""
    found = []
    for wire in wires:
        for pin in pins:
            left, bottom = max(wire[0], pin[0]), max(wire[1], pin[1])
            right, top = min(wire[2], pin[2]), min(wire[3], pin[3])
            if left < right and bottom < top:
                found.append((left, bottom, right, top))
    return found


def crossings(boxes, centres, half_width, landing):
    """One point (x, y in DEF units) in the middle of each overlap between a strap pin and a TopMetal2 strap."""
    points = []
    for left, bottom, right, top in boxes:
        for centre in centres:
            low, high = max(bottom, centre - half_width), min(top, centre + half_width)
            if high - low >= landing and right - left >= landing:
                points.append(((left + right) // 2, (low + high) // 2))
    return sorted(set(points))


def strap_centres(offset, pitch, low, high):
    first = math.floor((low - offset) / pitch)
    last = math.ceil((high - offset) / pitch)
    return [round(offset + step * pitch) for step in range(first, last + 1)]


def feed_points(arguments):
    """{net: [(x, y)]} in DEF units, the DEF units per um, and {net: strap pin boxes}."""
    if arguments.width < TM2_MIN_WIDTH:
        raise FeedPointError(f"TopMetal2 straps of {arguments.width} um are below the kit's {TM2_MIN_WIDTH} um")
    offsets = {}
    for entry in arguments.offset:
        net, _, value = entry.partition("=")
        try:
            offsets[net] = float(value)
        except ValueError:
            raise FeedPointError(f"--offset {entry} is not NET=Y")
    ordered = sorted(offset % arguments.pitch for offset in offsets.values())
    gaps = [later - earlier for earlier, later in zip(ordered, ordered[1:] + [ordered[0] + arguments.pitch])]
    if min(gaps) - arguments.width < TM2_MIN_SPACE:
        raise FeedPointError(f"TopMetal2 straps {arguments.width} um wide at {sorted(offsets.items())} "
                             f"come closer than the kit's {TM2_MIN_SPACE} um")

    nets, pins, units = sections(arguments.def_file)
    points, boxes = {}, {}
    for net, offset in offsets.items():
        if net not in nets:
            raise FeedPointError(f"{net} is not a special net of {arguments.def_file}")
        boxes[net] = merged(overlaps(strap_boxes(net, nets[net]), pin_boxes(net, pins)))
        if not boxes[net]:
            raise FeedPointError(f"{net} has no {STRAP_LAYER} wire under a block pin")
        centres = strap_centres(offset * units, arguments.pitch * units,
                                min(box[1] for box in boxes[net]), max(box[3] for box in boxes[net]))
        points[net] = crossings(boxes[net], centres, round(arguments.width * units / 2), round(LANDING * units))
        if not points[net]:
            raise FeedPointError(f"no TopMetal2 strap of {net} crosses its {STRAP_LAYER} strap pins")
    return points, units, boxes


def microns(value, units):
    text = f"{value / units:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def listing(points, units, arguments):
    offsets = ", ".join(entry.replace("=", " from y = ") + " um" for entry in arguments.offset)
    lines = [f"# Generated by scripts/feed_points.py from {arguments.def_file}",
             f"# TopMetal2 straps {arguments.width:g} um wide at a {arguments.pitch:g} um pitch, {offsets}",
             "[power]"]
    for net, net_points in points.items():
        lines.append(f"sources.{net} = [")
        for x in sorted({x for x, _ in net_points}):
            row = ", ".join(f'["{STRAP_LAYER}", {microns(x, units)}, {microns(y, units)}]'
                            for column, y in net_points if column == x)
            lines.append(f"    {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def compared(path, points, units, boxes):
    """The differences between a committed list and the crossings of the DEF, in words."""
    try:
        with open(path, "rb") as stream:
            listed = tomllib.load(stream).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise FeedPointError(f"cannot read {path}: {error}")
    differences = []
    for net in sorted(set(points) | set(listed)):
        entries = listed.get(net, [])
        if any(not (isinstance(entry, list) and len(entry) == 3 and entry[0] == STRAP_LAYER) for entry in entries):
            differences.append(f"{net}: an entry is not [\"{STRAP_LAYER}\", x, y]")
            continue
        given = {(round(entry[1] * units), round(entry[2] * units)) for entry in entries}
        wanted = set(points.get(net, []))
        loose = sorted(point for point in given
                       if not any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                                  for box in boxes.get(net, [])))
        for words, found in (((f"point lies on no {STRAP_LAYER} strap pin of {net}",
                               f"points lie on no {STRAP_LAYER} strap pin of {net}"), loose),
                             (("point lies on a strap pin but at no crossing", "points lie on a strap pin but at no crossing"),
                              sorted(given - wanted - set(loose))),
                             (("crossing is missing", "crossings are missing"), sorted(wanted - given))):
            if found:
                example = ", ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in found[:3])
                differences.append(f"{net}: {len(found)} {words[len(found) > 1]}, such as {example}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--width", type=float, required=True, help="TopMetal2 strap width, um")
    parser.add_argument("--pitch", type=float, required=True, help="TopMetal2 pitch of each net, um")
    parser.add_argument("--offset", action="append", required=True, metavar="NET=Y",
                        help="centre of the net's first TopMetal2 strap above the block's origin, um")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--output", help="write the list here")
    action.add_argument("--check", help="compare this committed list with the DEF")
    arguments = parser.parse_args()

    try:
        points, units, boxes = feed_points(arguments)
        counts = ", ".join(f"{net} {len(net_points)}" for net, net_points in points.items())
        if arguments.output:
            with open(arguments.output, "w") as stream:
                stream.write(listing(points, units, arguments))
            print(f"feed points: {counts} points written to {arguments.output}")
            return 0
        differences = compared(arguments.check, points, units, boxes)
    except FeedPointError as error:
        print(f"feed points: FAIL, {error}")
        return 1
    if differences:
        print(f"feed points: FAIL, {arguments.check} does not match {arguments.def_file}")
        for line in differences:
            print(f"    {line}")
        return 1
    print(f"feed points: PASS, {arguments.check} matches {arguments.def_file} ({counts} points)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
