#!/usr/bin/env python3
"""The hand-off's spare-cell list against each level's final DEF and the mappings of the fixes."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from used_spares import MappingError, read_fixes  # noqa: E402

COLUMNS = ["level", "instance", "cell", "x_um", "y_um", "orientation", "cluster", "state", "fix"]
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NAME = re.compile(r"spare_c(\d+)_(flop|mux|nand|nor|xor|inv|buf|aoi|oai|tielo|tiehi)(\d+)$")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path, clock_pin):
    """Spare components of a DEF: {name: (cell, x, y, orientation)} in DEF units, the units, and the spares
    in use. A spare is in use once a pin other than a flop's clock is on a net that reaches a port or a
    cell other than a spare, or that is not named as a spare's net."""
    units, spares, section = None, {}, []
    nets = []
    with path.open() as handle:
        inside = None
        for line in handle:
            if inside is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*(COMPONENTS|NETS)\s+\d+", line)
                inside = match.group(1) if match else None
                continue
            if re.match(rf"\s*END\s+{inside}", line):
                inside = None
                continue
            if inside == "COMPONENTS":
                section.append(line)
                continue
            # A net's pins come before its first +, and only spares' nets matter here.
            words = line.split()
            if words and words[0] == "-":
                nets.append([words[1], [], True])
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if nets and nets[-1][2]:
                head, plus, _ = line.partition("+")
                nets[-1][1].extend(PIN.findall(head))
                if plus or ";" in head:
                    nets[-1][2] = False
    used = set()
    for name, pins, _ in nets:
        owners = {owner for owner, pin in pins if owner.startswith("spare_") and pin != clock_pin}
        if owners and (not name.startswith("spare_") or any(not owner.startswith("spare_") for owner, _ in pins)):
            used |= owners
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
    return units, spares, used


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
    parser.add_argument("--clock-pin", required=True, help="the spare flops' clock pin, which a spare in use keeps")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL:FIX=MAPPING",
                        help="a level's fix and its map/spares.tsv")
    args = parser.parse_args()

    failures, notes = [], []
    fixes = collections.defaultdict(list)
    for entry in args.used:
        level, _, mapping = entry.partition(":")
        fixes[level].append(mapping)
    rows = read_list(args.list, failures)
    levels = dict(entry.split("=", 1) for entry in args.defs)
    for level in sorted({level for level, _ in rows} - set(levels)):
        failures.append(f"{args.list.name}: lists the level {level}, which the hand-off does not hold")

    for level, def_file in levels.items():
        path = pathlib.Path(def_file)
        try:
            units, placed, in_use = read_def(path, args.clock_pin)
            taken = read_fixes(fixes.get(level, []))
        except (OSError, ValueError, MappingError) as error:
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
            state = "used" if name in in_use else "free"
            if row["state"] != state:
                failures.append(f"{level}: {name} is {row['state']} in {args.list.name} but {state} in {path.name}")
            fix = taken[name][0] if name in taken else "-"
            if row["fix"] != fix:
                owner = f"{fix} takes it" if fix != "-" else "no fix takes it"
                failures.append(f"{level}: {name} names the fix {row['fix']} in {args.list.name}, but {owner}")
            if (state == "used") != (fix != "-"):
                failures.append(f"{level}: {name} is {state} in {path.name}, and "
                                f"{'a fix takes it' if fix != '-' else 'no fix takes it'}")
            kinds[match.group(2)] += 1
            clusters.add(match.group(1))
            used += row["state"] == "used"
        for name in sorted(set(taken) - set(placed)):
            failures.append(f"{level}: {name} of the mapping of {taken[name][0]} is no spare of {path.name}")
        counts = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        taken_by = ", ".join(sorted({fix for fix, _ in taken.values()})) or "no fix"
        verdict = f"each listed once, placed and in use as in {path.name}" if len(failures) == before else "with faults"
        notes.append(f"{level}: {len(listed)} spare cells in {len(clusters)} clusters ({counts}), {used} used by "
                     f"{taken_by}, {verdict}")

    lines = [f"check_spares: {note}" for note in notes]
    lines += [f"check_spares: FAIL {failure}" for failure in failures]
    lines.append(f"check_spares: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
