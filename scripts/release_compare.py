#!/usr/bin/env python3
"""Tables of one level in two releases, side by side, for a run record.

Reads each release's sign-off report.json, the cell and power tables of scripts/area_power.py
(sections c and d of its area_power.rst) and the result lines of the own checks, and
writes reStructuredText list tables. A figure that is missing stops the script."""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"release_compare: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def simple_table(path, heading):
    """The first simple table after the line that starts with heading."""
    lines = read(path).splitlines()
    starts_at = [index for index, line in enumerate(lines) if line.startswith(heading)]
    if not starts_at:
        fail(f"{path}: no section '{heading}'")
    rules = [index for index, line in enumerate(lines)
             if index > starts_at[0] and re.fullmatch(r"=+( +=+)*", line)]
    if len(rules) < 3:
        fail(f"{path}: no table after '{heading}'")
    starts = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        rows.append([line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])])
    return rows


def number(text, path):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        fail(f"{path}: '{text}' is not a number")


class OwnChecks:
    """The result lines of one release's own checks."""

    def __init__(self, label, paths):
        self.label = label
        self.lines = []
        for path in paths:
            self.lines += [line for line in read(path).splitlines()
                           if re.search(r": (PASS|FAIL|REPORTED)", line)]

    def line(self, pattern):
        found = [line for line in self.lines if re.search(pattern, line)]
        if not found:
            fail(f"{self.label}: no own-check line matches '{pattern}'")
        return found[0]


class Release:
    def __init__(self, label, report, analysis, own):
        self.label = label
        self.report = json.loads(read(report))
        self.report_path = report
        self.classes = {}
        table = Path(analysis) / "area_power.rst"
        for row in simple_table(table, "c. "):
            self.classes[row[0]] = (number(row[1], table), number(row[2], table), number(row[4], table))
        self.groups = {}
        for row in simple_table(table, "d. "):
            self.groups[row[0]] = number(row[1], table)
        self.own = OwnChecks(label, own)

    def figure(self, name):
        figures = self.report.get("figures", {})
        if name not in figures:
            fail(f"{self.report_path}: no figure {name}")
        return figures[name]



def own_figure(checks, pattern, value):
    line = checks.line(pattern)
    match = re.search(value, line)
    if not match:
        fail(f"{checks.label}: '{value}' not in '{line}'")
    verdict = re.search(r": (PASS|FAIL|REPORTED)", line).group(1)
    return match, verdict


def rows_for(before, after, level):
    rows = []

    def add(name, first, second):
        rows.append((name, first, second))

    add("sign-off verdict", before.report["verdict"], after.report["verdict"])

    classes = [name for name in before.classes if not name.startswith("all ") and name != "macros"]
    classes += [name for name in after.classes if name not in before.classes]
    classes += [name for name in before.classes if name not in classes]
    for name in classes:
        first = before.classes.get(name)
        second = after.classes.get(name)
        add(f"{name}: cells, area", f"{first[0]:,.0f}, {first[1]:,.0f} um2" if first else "none",
            f"{second[0]:,.0f}, {second[1]:,.0f} um2" if second else "none")
    add("placed cells (sign-off)", f"{before.figure('placed_cells'):,.0f}", f"{after.figure('placed_cells'):,.0f}")
    add("cell area (sign-off)", f"{before.figure('cell_area_um2'):,.0f} um2", f"{after.figure('cell_area_um2'):,.0f} um2")
    for name in before.groups:
        if name in after.groups and not name.startswith("sign-off"):
            add(f"power: {name}", f"{before.groups[name]:.3f} mW", f"{after.groups[name]:.3f} mW")
    add("power (sign-off, typical, workload)", f"{before.figure('power_mw'):.2f} mW", f"{after.figure('power_mw'):.2f} mW")
    add("die area, outline",
        f"{before.figure('die_area_um2'):,.0f} um2, {before.figure('die_width_um'):,.0f} x {before.figure('die_height_um'):,.0f} um",
        f"{after.figure('die_area_um2'):,.0f} um2, {after.figure('die_width_um'):,.0f} x {after.figure('die_height_um'):,.0f} um")
    add("utilization (sign-off)", f"{before.figure('utilisation_pct'):.1f}%", f"{after.figure('utilisation_pct'):.1f}%")
    for mode in ("func", "shift"):
        for kind in ("setup", "hold"):
            for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                add(f"{kind} slack, {mode}, {corner.split('_')[0]}",
                    f"{before.figure(name):+.3f} ns", f"{after.figure(name):+.3f} ns")
    add("clock latency and skew (sign-off)",
        f"{before.figure('clock_latency_ns'):.3f}, {before.figure('clock_skew_ns'):.3f} ns",
        f"{after.figure('clock_latency_ns'):.3f}, {after.figure('clock_skew_ns'):.3f} ns")
    add("IR drop", f"{before.figure('ir_drop_pct'):.3f}%", f"{after.figure('ir_drop_pct'):.3f}%")
    add("wire length", f"{before.figure('wire_length_um'):,.0f} um", f"{after.figure('wire_length_um'):,.0f} um")

    hold = rf"hold buffers {level}: "
    cells = []
    for release in (before, after):
        match, verdict = own_figure(release.own, hold, r"(\d+) buffers of (\d+) um2, ([0-9.]+)%")
        cells.append(f"{int(match.group(1)):,}, {int(match.group(2)):,} um2, {match.group(3)}% ({verdict})")
    add("hold buffers (own check)", *cells)
    return rows


def flat_rows(before, after):
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            cells = []
            for checks in (before, after):
                match, verdict = own_figure(checks, rf"flat timing {mode} {corner}: ",
                                            r"setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns")
                cells.append(f"setup {float(match.group(1)):+.3f}, hold {float(match.group(2)):+.3f} ns ({verdict})")
            rows.append((f"flat timing, {mode}, {corner}", *cells))
    for corner in ("slow", "fast"):
        cells = []
        for checks in (before, after):
            match, verdict = own_figure(checks, rf"clock core_clk func {corner}: ",
                                        r"insertion ([0-9.]+) ns .*skew ([0-9.]+) ns")
            cells.append(f"{match.group(1)}, {match.group(2)} ns ({verdict})")
        rows.append((f"core_clk insertion and skew, flat, {corner}", *cells))
    return rows


def list_table(title, labels, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    text.append(f"   * - figure")
    text += [f"     - {label}" for label in labels]
    for row in rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--labels", nargs=2, required=True)
    parser.add_argument("--level", action="append", nargs=7, required=True,
                        metavar=("LEVEL", "REPORT_BEFORE", "ANALYSIS_BEFORE", "OWN_BEFORE",
                                 "REPORT_AFTER", "ANALYSIS_AFTER", "OWN_AFTER"),
                        help="own-check files are comma-separated lists")
    parser.add_argument("--flat", nargs=2, required=True, metavar=("OWN_BEFORE", "OWN_AFTER"),
                        help="own-check files of the two tops, comma-separated lists")
    parser.add_argument("--source", required=True, help="the runs that the files come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = [f".. generated by scripts/release_compare.py from {args.source}", ""]
    for level, report_before, analysis_before, own_before, report_after, analysis_after, own_after in args.level:
        before = Release(args.labels[0], report_before, analysis_before, own_before.split(","))
        after = Release(args.labels[1], report_after, analysis_after, own_after.split(","))
        text.append(list_table(f"{level}, {args.labels[0]} against {args.labels[1]}", args.labels,
                               rows_for(before, after, level)))
    flat_before = OwnChecks(args.labels[0], args.flat[0].split(","))
    flat_after = OwnChecks(args.labels[1], args.flat[1].split(","))
    text.append(list_table(f"flat block, {args.labels[0]} against {args.labels[1]}", args.labels,
                           flat_rows(flat_before, flat_after)))
    Path(args.out).write_text("\n".join(text))


if __name__ == "__main__":
    main()
