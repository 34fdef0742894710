#!/usr/bin/env python3
"""Copies a layout netlist with the reset pin of one register tied inactive."""

import re
import sys

source, target, register = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

# Synthesis names a register's cell after it, with a suffix from $ on.
pattern = re.compile(r"^\s*(\w+)\s+\\(" + re.escape(register) + r"(?:\$\S*)?)\s*\((.*?)\);", re.M | re.S)
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"tie_reset: {len(matches)} cells named after {register} in {source}, expected 1")
match = matches[0]
connections, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(3))
if count != 1:
    sys.exit(f"tie_reset: {match.group(2)} ({match.group(1)}) has {count} reset connections, expected 1")
with open(target, "w") as handle:
    handle.write(text[:match.start(3)] + connections + text[match.end(3):])
print(f"tie_reset: {match.group(2)} ({match.group(1)}) has RESET_B tied to 1 in {target}")
