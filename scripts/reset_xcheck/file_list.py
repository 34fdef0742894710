#!/usr/bin/env python3
"""Writes the simulator's file list for the four-state reset check."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design description, whose RTL is read when no netlist is given")
    parser.add_argument("--netlist", action="append", default=[], help="netlists in place of the RTL")
    parser.add_argument("--model", action="append", default=[], help="cell and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--output", required=True)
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
    with open(arguments.output, "w") as handle:
        # The SRAM model is behavioural only with FUNCTIONAL defined.
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
