#!/usr/bin/env python3
"""Writes the simulator's file list for the four-state reset check."""

import argparse
import glob
import json
import os
import sys


def rtl_files(design):
    if os.path.isfile(design):
        with open(design) as handle:
            return json.load(handle)["files"]
    others = sorted(path for path in glob.glob("rtl/*.sv") if path != "rtl/tf_pkg.sv")
    return ["rtl/tf_pkg.sv"] + others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description; RTL from rtl/ if it is missing")
    parser.add_argument("--netlist", action="append", default=[], help="netlists in place of the RTL")
    parser.add_argument("--model", action="append", default=[], help="cell and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sources = arguments.netlist or rtl_files(arguments.design)
    files = sources + arguments.model + [arguments.bench]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"reset_xcheck: FAIL, missing {' '.join(missing)}")
        return 1
    with open(arguments.output, "w") as handle:
        # The SRAM model is behavioural only with FUNCTIONAL defined.
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
