#!/usr/bin/env python3
"""Writes the simulator's file list for the four-state reset check."""

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from used_spares import MappingError, read_fixes  # noqa: E402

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
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", re.M | re.S)


def spare_flops(path, pattern, used, used_module):
    """Spare flops of a netlist (instances matching the pattern with a reset pin), those whose Q is used
    without a fix's mapping, and the taken ones with the problems of their reset."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    spares = []
    loaded = []
    taken = []
    masters = set()
    for module, body in MODULE.findall(text):
        uses = {}
        instances = []
        ties = set()
        for master, name, pins in INSTANCE.findall(body):
            connections = dict(CONNECTION.findall(pins))
            instances.append((master, name.lstrip("\\"), connections))
            ties.update(net for pin, net in connections.items() if pin in ("L_HI", "L_LO"))
            for net in connections.values():
                for bit in re.findall(r"\\\S+|[\w\[\]$.]+", net):
                    uses[bit] = uses.get(bit, 0) + 1
        for bit in re.findall(r"\\\S+|[\w\[\]$.]+", " ".join(re.findall(r"^\s*assign\s+(.*?);", body, re.M))):
            uses[bit] = uses.get(bit, 0) + 1
        for master, name, connections in instances:
            if not fnmatch.fnmatchcase(name, pattern) or "RESET_B" not in connections:
                continue
            spares.append(name)
            masters.add(master)
            output = connections.get("Q", "")
            if module.lstrip("\\") == used_module and name in used:
                reset = connections["RESET_B"]
                problem = "its RESET_B stays on a tie cell" if reset in ties or "'" in reset else ""
                taken.append((name, used[name][0], problem))
            elif output and uses.get(output, 0) > 1:
                loaded.append(f"{name} drives {output}")
    return spares, loaded, taken, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design description, whose RTL is read when no netlist is given")
    parser.add_argument("--netlist", action="append", default=[], help="netlists in place of the RTL")
    parser.add_argument("--model", action="append", default=[], help="cell and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--spare-pattern", default="spare_*", help="instance names of spare cells")
    parser.add_argument("--used", action="append", default=[], metavar="FIX=MAPPING",
                        help="spare flops that a fix has taken, from its map/spares.tsv")
    parser.add_argument("--used-module", help="module whose instances the mappings name")
    arguments = parser.parse_args()

    try:
        used = read_fixes(arguments.used)
    except MappingError as error:
        print(f"reset_xcheck: FAIL, {error}")
        return 1
    if used and not arguments.used_module:
        print("reset_xcheck: FAIL, the mappings are given without the module whose spares they name")
        return 1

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

    # Free spare flops have RESET_B tied high and stay unknown until their first clock edge. Only a spare
    # whose Q drives nothing can leave every control output known, so a loaded one fails here. A flop
    # that a fix has taken is logic like any other and must be reset.
    spares = 0
    taken = []
    flop_masters = set()
    for netlist in arguments.netlist:
        found, loaded, taken_here, masters = spare_flops(netlist, arguments.spare_pattern, used, arguments.used_module)
        flop_masters |= masters
        if loaded:
            print(f"reset_xcheck: FAIL, spare flops with Q loaded in {netlist}: {', '.join(loaded[:4])}")
            return 1
        unreset = [f"{name} of {fix}, {problem}" for name, fix, problem in taken_here if problem]
        if unreset:
            print(f"reset_xcheck: FAIL, taken spare flops without a reset in {netlist}: {'; '.join(unreset)}")
            return 1
        spares += len(found) - len(taken_here)
        taken += taken_here
    missing = sorted(set(name for name, (_, master) in used.items() if master in flop_masters)
                     - set(name for name, _, _ in taken))
    if missing:
        print(f"reset_xcheck: FAIL, no netlist holds the taken spare flops {', '.join(missing)} "
              f"in module {arguments.used_module}")
        return 1
    if arguments.netlist:
        print(f"reset_xcheck: note, {spares} free spare flops, not reset and with Q unloaded, so no control "
              f"output depends on them")
    for name, fix, _ in taken:
        print(f"reset_xcheck: note, spare flop {name} of {fix} is logic with its reset on a functional net")
    with open(arguments.output, "w") as handle:
        # The SRAM model is behavioural only with FUNCTIONAL defined.
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
