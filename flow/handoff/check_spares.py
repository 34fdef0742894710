#!/usr/bin/env python3
"""The hand-off's spare-cell list against each level's final DEF."""

import argparse
import collections
import pathlib
import re
import sys

COLUMNS = ["level", "instance", "cell", "x_um", "y_um", "orientation", "cluster", "state"]
NAME = re.compile(r"spare_c(\d+)_(flop|mux|nand|nor|xor|inv|buf|aoi|oai|tielo|tiehi)(\d+)$")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    """Spare components of a DEF: {name: (cell, x, y, orientation)} in DEF units, and the units."""
    units, spares, section = None, {}, []
    with path.open() as handle:
        inside = False
        for line in handle:
            if not inside:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                inside = re.match(r"\s*COMPONENTS\s+\d+", line) is not None
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            section.append(line)
    if units is None:
        raise ValueError(f"{path} gives no UNITS DISTANCE MICRONS")
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    for statement in " ".join(section).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        place = PLACE.search(statement)
        spares[words[1]] = (words[2], *(place.group(2, 3, 4) if place else (None, None, None)))
    return units, spares


def read_list(path, failures):
    rows = collections.OrderedDict()
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        failures.append(f"{path.name}: the header is not {' '.join(COLUMNS)}")
        return rows
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            failures.append(f"{path.name}: row {number} has {len(fields)} fields, not {len(COLUMNS)}")
            continue
        row = dict(zip(COLUMNS, fields))
        key = (row["level"], row["instance"])
        if key in rows:
            failures.append(f"{path.name}: {row['instance']} of {row['level']} is listed more than once")
            continue
        rows[key] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF")
    args = parser.parse_args()

    failures, notes = [], []
    rows = read_list(args.list, failures)
    levels = dict(entry.split("=", 1) for entry in args.defs)
    for level in sorted({level for level, _ in rows} - set(levels)):
        failures.append(f"{args.list.name}: lists the level {level}, which the hand-off does not hold")

    for level, def_file in levels.items():
        path = pathlib.Path(def_file)
        try:
            units, placed = read_def(path)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: {error}")
            continue
        if not placed:
            failures.append(f"{level}: {path.name} holds no spare cell")
            continue
        before = len(failures)
        listed = {name: row for (row_level, name), row in rows.items() if row_level == level}
        for name in sorted(set(placed) - set(listed)):
            failures.append(f"{level}: {name} is in {path.name} but not in {args.list.name}")
        for name in sorted(set(listed) - set(placed)):
            failures.append(f"{level}: {name} is in {args.list.name} but not in {path.name}")

        kinds, clusters, used = collections.Counter(), set(), 0
        for name in sorted(set(listed) & set(placed)):
            row, (cell, x, y, orientation) = listed[name], placed[name]
            if x is None:
                failures.append(f"{level}: {name} is not placed in {path.name}")
                continue
            if row["cell"] != cell:
                failures.append(f"{level}: {name} is {row['cell']} in {args.list.name} but {cell} in {path.name}")
            try:
                place = (round(float(row["x_um"]) * units), round(float(row["y_um"]) * units), row["orientation"])
            except ValueError:
                failures.append(f"{level}: {name} has no number for its place in {args.list.name}")
                continue
            if place != (int(x), int(y), orientation):
                failures.append(f"{level}: {name} is placed at ({row['x_um']}, {row['y_um']}) {row['orientation']} "
                                f"in {args.list.name} but at ({int(x) / units:.3f}, {int(y) / units:.3f}) "
                                f"{orientation} in {path.name}")
            match = NAME.match(name)
            if not match:
                failures.append(f"{level}: {name} does not follow spare_c<cluster>_<function><index>")
                continue
            if re.sub(r"\D", "", row["cluster"]).lstrip("0") != match.group(1).lstrip("0"):
                failures.append(f"{level}: {name} is in cluster {row['cluster']} in {args.list.name}")
            if row["state"] not in ("free", "used"):
                failures.append(f"{level}: {name} is {row['state']}, neither free nor used")
            kinds[match.group(2)] += 1
            clusters.add(match.group(1))
            used += row["state"] == "used"
        counts = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        verdict = f"each listed once and placed as in {path.name}" if len(failures) == before else "with faults"
        notes.append(f"{level}: {len(listed)} spare cells in {len(clusters)} clusters ({counts}), {used} used, {verdict}")

    lines = [f"check_spares: {note}" for note in notes]
    lines += [f"check_spares: FAIL {failure}" for failure in failures]
    lines.append(f"check_spares: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
