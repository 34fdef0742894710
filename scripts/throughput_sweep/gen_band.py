#!/usr/bin/env python3
"""Writes paced_peaks vectors for one band of peak load, with the generator and model of a patched copy."""

import argparse
import os
import random
import sys


def spoil(path):
    """Flips bit 0 of the first track word, which every run on the file must then reject."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if not line.startswith("//") and not int(line, 16) >> 63:
            lines[index] = "%016x" % (int(line, 16) ^ 1)
            break
    else:
        sys.exit("gen_band: no track word in %s" % path)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy with tests/gen_cases.py and model/")
    parser.add_argument("--band", required=True, help="peak and edge words of the busiest quadrant, LOW-HIGH")
    parser.add_argument("--out", required=True, help="vector folder")
    parser.add_argument("--spoil", action="store_true", help="write one wrong track word, for the bad input")
    arguments = parser.parse_args()

    try:
        low, high = (int(word) for word in arguments.band.split("-"))
    except ValueError:
        sys.exit("gen_band: band %s is not LOW-HIGH" % arguments.band)
    sys.path.insert(0, os.path.join(os.path.abspath(arguments.source), "tests"))
    import gen_cases
    if not hasattr(gen_cases, "peak_case"):
        sys.exit("gen_band: %s has no paced_peaks generator" % arguments.source)

    # Each band is seeded with its lowest load, so that adding a band leaves the others' events as they were
    name = "peaks_" + arguments.band
    case = gen_cases.peak_case(name, gen_cases.track_slots(), random.Random(low), low, high)
    os.makedirs(arguments.out, exist_ok=True)
    words, expected = case.write(arguments.out)
    if arguments.spoil:
        for suffix in ("exp0", "exp1"):
            spoil(os.path.join(arguments.out, "%s_%s.hex" % (name, suffix)))

    tracks = sum(1 for word in expected[0] if not word >> 63)
    print("%s: %d events, %d to %d peak words, %d segment words, %d tracks" % (
        name, len(case.events), min(case.notes), max(case.notes), len(words), tracks))


if __name__ == "__main__":
    main()
