#!/usr/bin/env python3
"""Writes the simulator's file list for the four-state reset check."""

import argparse
import fnmatch
import json
import os
import re
import sys

# The kit's cell models have no supply pins.
POWER_PIN = re.compile(r"\.(VDD|VSS|VPWR|VGND)\s*\(")


def power_pins(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            match = POWER_PIN.search(line)
            if match:
                return match.group(1)
    return None


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def spare_flops(path, pattern):
    """Spare flops of a netlist (instances matching the pattern with a reset pin), and those whose Q is used."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    uses = {}
    instances = []
    for _, name, body in INSTANCE.findall(text):
        connections = dict(CONNECTION.findall(body))
        instances.append((name.lstrip("\\"), connections))
        for net in connections.values():
            for bit in re.findall(r"\\\S+|[\w\[\]$.]+", net):
                uses[bit] = uses.get(bit, 0) + 1
    for bit in re.findall(r"\\\S+|[\w\[\]$.]+", " ".join(re.findall(r"^\s*assign\s+(.*?);", text, re.M))):
        uses[bit] = uses.get(bit, 0) + 1
    spares = []
    loaded = []
    for name, connections in instances:
        if not fnmatch.fnmatchcase(name, pattern) or "RESET_B" not in connections:
            continue
        spares.append(name)
        output = connections.get("Q", "")
        if output and uses.get(output, 0) > 1:
            loaded.append(f"{name} drives {output}")
    return spares, loaded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design description, whose RTL is read when no netlist is given")
    parser.add_argument("--netlist", action="append", default=[], help="netlists in place of the RTL")
    parser.add_argument("--model", action="append", default=[], help="cell and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--spare-pattern", default="spare_*", help="instance names of spare cells")
    arguments = parser.parse_args()

    if arguments.netlist:
        sources = arguments.netlist
    elif arguments.design and os.path.isfile(arguments.design):
        with open(arguments.design) as handle:
            sources = json.load(handle)["files"]
    else:
        print(f"reset_xcheck: FAIL, no netlist and no design description {arguments.design or ''}")
        return 1
    files = sources + arguments.model + [arguments.bench]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"reset_xcheck: FAIL, missing {' '.join(missing)}")
        return 1
    for netlist in arguments.netlist:
        pin = power_pins(netlist)
        if pin:
            print(f"reset_xcheck: FAIL, {netlist} connects supply pins ({pin}), which the cell models lack")
            return 1

    # Spare flops have RESET_B tied high and stay unknown until their first clock edge. Only a spare
    # whose Q drives nothing can leave every control output known, so a loaded one fails here.
    spares = 0
    for netlist in arguments.netlist:
        found, loaded = spare_flops(netlist, arguments.spare_pattern)
        if loaded:
            print(f"reset_xcheck: FAIL, spare flops with Q loaded in {netlist}: {', '.join(loaded[:4])}")
            return 1
        spares += len(found)
    if arguments.netlist:
        print(f"reset_xcheck: note, {spares} spare flops, not reset and with Q unloaded, so no control output "
              f"depends on them")
    with open(arguments.output, "w") as handle:
        # The SRAM model is behavioural only with FUNCTIONAL defined.
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
