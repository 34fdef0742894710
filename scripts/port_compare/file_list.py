#!/usr/bin/env python3
"""Writes the simulator's file list for one side of the port comparison, or names the bench's tests."""

import argparse
import json
import os
import sys


def read_design(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        print(f"port_compare: FAIL, cannot read the design description {path}: {error}", file=sys.stderr)
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description")
    parser.add_argument("--tests", action="store_true", help="print the +test= names of the design's bench")
    parser.add_argument("--rtl", help="folder that replaces the folder of every RTL file of the design")
    parser.add_argument("--bench", action="store_true", help="add the design's own bench files")
    parser.add_argument("--model", action="append", default=[], help="cell and SRAM models")
    parser.add_argument("--harness", action="append", default=[], help="files of the comparison's own benches")
    parser.add_argument("--output", help="file list to write")
    arguments = parser.parse_args()

    design = read_design(arguments.design)

    if arguments.tests:
        tests = [word.split("=", 1)[1] for word in design.get("bench", {}).get("plusargs", [])
                 if word.startswith("+test=")]
        if not tests:
            print(f"port_compare: FAIL, {arguments.design} names no bench test", file=sys.stderr)
            return 1
        print(" ".join(tests))
        return 0

    if not arguments.output:
        parser.error("--output is needed for a file list")
    sources = list(design.get("files", []))
    if not sources:
        print(f"port_compare: FAIL, {arguments.design} lists no RTL")
        return 1
    if arguments.rtl:
        sources = [os.path.join(arguments.rtl, os.path.basename(path)) for path in sources]
    benches = design["bench"]["files"] if arguments.bench else []
    files = sources + arguments.model + benches + arguments.harness
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"port_compare: FAIL, missing {' '.join(missing)}")
        return 1

    # The SRAM model is behavioural only with FUNCTIONAL defined.
    with open(arguments.output, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
