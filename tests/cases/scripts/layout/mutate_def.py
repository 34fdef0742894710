#!/usr/bin/env python3
"""Copies a DEF with a fault: logic cells renamed as hold buffers, or the upper half of the rows removed."""

import re
import sys

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

if fault == "hold":
    # Every cell and net that synthesis named _N_ becomes hold_N, which the hold pattern matches.
    text, count = re.subn(r"(?<=[\s(])_(\d+)_(?=\s)", r"hold_\1", text)
elif fault == "rows":
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*$\n", text, re.M)
    heights = sorted(set(int(y) for y in rows))
    middle = heights[len(heights) // 2] if heights else 0
    removed = [line for line in re.findall(r"^ROW .*$\n", text, re.M) if int(line.split()[4]) >= middle]
    for row in removed:
        text = text.replace(row, "", 1)
    count = len(removed)
else:
    sys.exit(f"mutate_def: unknown fault {fault}")
if count == 0:
    sys.exit(f"mutate_def: nothing to change in {source}")
with open(target, "w") as handle:
    handle.write(text)
