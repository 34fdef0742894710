#!/usr/bin/env python3
"""Writes the spares that a metal-only change may take: those whose tied pins sit on nets routed
only on the layers that the change may route. Taking a spare moves its pins off those nets, and a
net that reaches a higher layer cannot lose a pin without a change to that layer's mask."""

import argparse
import re
import sys


def read_nets(path):
    """Pins and routing layers of every net in a DEF's NETS section"""
    nets = {}
    name = None
    inside = False
    for line in open(path):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            nets[name] = {"pins": set(), "layers": set()}
        if name is None:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if not re.fullmatch(r"-?\d+|\*", instance):
                nets[name]["pins"].add((instance.replace("\\", ""), pin))
        nets[name]["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text))
    if not nets:
        sys.exit("usable_spares: %s has no NETS section" % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="the layers that the change may route")
    parser.add_argument("--clock-pin", required=True, help="a spare flop's clock pin, which stays on its leaf")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    nets = read_nets(arguments.def_file)
    allowed = set(arguments.layers)
    blocked = {}
    for name, net in nets.items():
        above = net["layers"] - allowed
        if above:
            for instance, pin in net["pins"]:
                if pin != arguments.clock_pin:
                    blocked.setdefault(instance, "%s/%s on %s, routed on %s" % (instance, pin, name, " ".join(sorted(above))))

    lines = open(arguments.spares).read().splitlines()
    kept = [line for line in lines if line.startswith("instance") or line.startswith("#")]
    dropped = []
    for line in lines:
        words = line.split()
        if not words or line in kept:
            continue
        if words[0] in blocked:
            dropped.append(blocked[words[0]])
        else:
            kept.append(line)
    if len(kept) < 2:
        sys.exit("usable_spares: no spare in %s is usable" % arguments.spares)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    for reason in dropped:
        print("usable_spares: left out, %s" % reason)
    print("usable_spares: %d of %d spares usable on %s" % (len(kept) - 1, len(kept) - 1 + len(dropped), " ".join(arguments.layers)))


if __name__ == "__main__":
    main()
