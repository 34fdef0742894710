#!/usr/bin/env python3
"""Copies the top's netlist with one store's clock pins tied low, as if the tree had missed them."""

import re
import sys

source, target, instance = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

pattern = re.compile(r"(\\" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"unclocked_store: no instance {instance} in {source}")
connections, count = re.subn(r"\.([AB])_CLK\([^)]*\)", r".\1_CLK(1'b0)", match.group(2))
if count != 2:
    sys.exit(f"unclocked_store: {instance} has {count} clock connections, not 2")
with open(target, "w") as handle:
    handle.write(text[:match.start(2)] + connections + text[match.end(2):])
