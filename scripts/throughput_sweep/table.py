#!/usr/bin/env python3
"""Tables the cycles an event of the paced_peaks runs of a load sweep, and fails on a run that did not
pass its result checks or finish, or on a rate above the limit within the bounds given."""

import argparse
import os
import re
import sys

MODES = (("paced", "paced"), ("full", "full rate"))
MODE_LINES = {"paced": "paced_peaks: events sent with paced input",
              "full": "paced_peaks: events sent at full rate"}


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().splitlines() if line and not line.startswith("//")]


def band_loads(vectors, band):
    """Peak words of the busiest quadrant in events 4 to 16, from the meta file."""
    meta = read_hex(os.path.join(vectors, "peaks_%s_meta.hex" % band))
    events = meta[1]
    first = 16 + meta[5]
    return meta[first + 4:first + events]


def read_run(folder, band, mode):
    """The run's cycles an event, or None, and what went wrong, or None."""
    stem = os.path.join(folder, "%s_%s" % (band, mode))
    if not os.path.isfile(stem + ".status"):
        return None, "did not run"
    code, seconds = open(stem + ".status").read().split()
    log = open(stem + ".log", errors="replace").read() if os.path.isfile(stem + ".log") else ""
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", log, re.M)
    cycles = re.search(r"^paced_peaks: (\d+) cycles an event$", log, re.M)
    cycles = int(cycles.group(1)) if cycles else None
    if code in ("124", "137") or not verdicts:
        return cycles, "did not finish (exit code %s after %s s)" % (code, seconds)
    if verdicts[0] != "PASS":
        return cycles, "result checks failed (BENCH %s)" % verdicts[0]
    if not re.search("^%s" % re.escape(MODE_LINES[mode]), log, re.M):
        return cycles, "the bench did not take the %s input" % mode
    if cycles is None:
        return None, "no cycles an event in the log"
    return cycles, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bands", nargs="+", required=True, help="LOW-HIGH peak words")
    parser.add_argument("--vectors", required=True, help="folder of the bands' vectors")
    parser.add_argument("--old", required=True, help="run folder of the earlier release")
    parser.add_argument("--new", required=True, help="run folder of the release whose figures are bounded")
    parser.add_argument("--names", nargs=2, default=["2.1", "2.2"])
    parser.add_argument("--limit", type=int, default=512, help="cycles an event")
    parser.add_argument("--paced-words", type=int, default=189, help="highest load held to the limit paced")
    parser.add_argument("--full-words", type=int, default=219, help="highest load held to the limit at full rate")
    parser.add_argument("--target", required=True, help="make target named on the first line")
    parser.add_argument("--note", action="append", default=[], help="line written under the table")
    parser.add_argument("--output", action="append", default=[])
    arguments = parser.parse_args()

    old_name, new_name = arguments.names
    columns = [(mode, label, name, folder) for mode, label in MODES
               for name, folder in ((old_name, arguments.old), (new_name, arguments.new))]
    faults = []
    rows = []
    runs = 0
    for band in arguments.bands:
        low, high = (int(word) for word in band.split("-"))
        try:
            loads = band_loads(arguments.vectors, band)
        except (OSError, IndexError, ValueError):
            loads = []
            faults.append("%s: no vectors" % band)
        if loads and not low <= min(loads) <= max(loads) <= high:
            faults.append("%s: events 4 to 16 carry %d to %d peak words" % (band, min(loads), max(loads)))
        cells = []
        failed = []
        for mode, label, name, folder in columns:
            cycles, fault = read_run(folder, band, mode)
            runs += 1
            cells.append("-" if cycles is None else str(cycles))
            if fault:
                failed.append("%s %s" % (label, name))
                faults.append("%s %s on %s: %s" % (band, label, name, fault))
            bound = arguments.paced_words if mode == "paced" else arguments.full_words
            if name == new_name and high <= bound and cycles is not None and cycles > arguments.limit:
                faults.append("%s %s %d cycles an event at %s words, above %d (held up to %d words)" % (
                    name, label, cycles, band, arguments.limit, bound))
        seen = "%d-%d" % (min(loads), max(loads)) if loads else "-"
        rows.append([band, seen] + cells + ["PASS" if not failed else "FAIL " + ", ".join(failed)])

    header = ["words", "events 4-16"] + ["%s %s" % (label, name) for _, label, name, _ in columns] + ["result checks"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]

    def line(cells):
        return "| " + " | ".join(cell.rjust(width) if 1 < index < len(cells) - 1 else cell.ljust(width)
                                 for index, (cell, width) in enumerate(zip(cells, widths))) + " |"

    text = ["Written by make %s" % arguments.target, ""]
    text.append("Cycles an event over events 4 to 16 of 17, against the peak and edge words of the busiest quadrant")
    text.append("in each event, with input paced at one word every other cycle and at full rate. The second column")
    text.append("gives the fewest and most words of those events.")
    text.append("")
    text.append(line(header))
    text.append("|" + "|".join("-" * (width + 2) for width in widths) + "|")
    text += [line(row) for row in rows]
    text.append("")
    text += arguments.note
    text.append("Bound: release %s at most %d cycles an event paced up to %d words and at full rate up to %d words." % (
        new_name, arguments.limit, arguments.paced_words, arguments.full_words))
    if faults:
        text += ["throughput sweep: FAIL, %s" % fault for fault in faults]
    else:
        text.append("throughput sweep: PASS, %d runs, every result check passed and the bound held" % runs)
    output = "\n".join(text) + "\n"

    print(output, end="")
    for path in arguments.output:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as handle:
            handle.write(output)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
