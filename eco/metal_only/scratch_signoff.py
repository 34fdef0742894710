#!/usr/bin/env python3
"""Writes the sign-off configuration of a metal-only change from its level's base
configuration: the change's synthesized netlist and final DEF, and a frozen start at the 1.2 DEF
that keeps the base layers. The result is read back and compared with the base."""

import argparse
import re
import sys
import tomllib

KEEP = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
REASON = ("a metal-only change: spare cells take the new logic, so every cell, its place and the fill "
          "stay, and the changed nets are routed below the held layers, whose masks stay")


def set_file(text, key, value):
    section = re.search(r"(?ms)^\[files\]\s*$(.*?)(?=^\[|\Z)", text)
    if section is None:
        sys.exit("scratch_signoff: the base has no [files] table")
    body, count = re.subn(r'(?m)^%s\s*=\s*"[^"]*"' % key, '%s = "%s"' % (key, value), section.group(1))
    if count != 1:
        sys.exit("scratch_signoff: [files] of the base holds %d lines for %s" % (count, key))
    return text[:section.start(1)] + body + text[section.end(1):]


# The base's own [frozen] table goes, with the comment right above it.
def drop_frozen(text):
    return re.sub(r"(?ms)(^#[^\n]*\n)*^\[frozen\][ \t]*\n.*?(?=^[ \t]*\n|^\[|\Z)", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True, help="the release 1.2 DEF the change starts from")
    parser.add_argument("--layers", nargs="+", required=True, help="layers whose wires, vias and fill stay")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.base).read()
    base = tomllib.loads(text)
    text = set_file(text, "synth", arguments.synth)
    text = set_file(text, "def", arguments.def_file)
    text = drop_frozen(text).rstrip("\n") + "\n\n"
    text += "# The change starts from release 1.2's routed level and keeps its base layers.\n"
    text += "[frozen]\nstart = \"%s\"\nkeep = [%s]\nlayers = [%s]\nreason = \"%s\"\n" % (
        arguments.start, ", ".join('"%s"' % name for name in KEEP), ", ".join('"%s"' % name for name in arguments.layers),
        REASON)

    written = tomllib.loads(text)
    expected = dict(base)
    expected["files"] = dict(base["files"])
    expected["files"]["synth"] = arguments.synth
    expected["files"]["def"] = arguments.def_file
    expected["frozen"] = {"start": arguments.start, "keep": KEEP, "layers": arguments.layers, "reason": REASON}
    if written != expected:
        changed = sorted(key for key in set(written) | set(expected) if written.get(key) != expected.get(key))
        sys.exit("scratch_signoff: the written configuration differs from the base beyond the change in %s" %
                 ", ".join(changed))
    with open(arguments.output, "w") as handle:
        handle.write("# Written by eco/metal_only/scratch_signoff.py from %s\n" % arguments.base)
        handle.write(text)
    print("scratch_signoff: %s from %s, files.synth, files.def and [frozen] replaced" % (arguments.output, arguments.base))


if __name__ == "__main__":
    main()
