#!/usr/bin/env python3
"""Prints the worst paths of timing reports in the form that report_checks writes (Startpoint,
Endpoint, Path Group, slack lines), one line each, worst first. Used for run records."""

import argparse
import re
import sys


def paths(text):
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            found.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1) if group else "-"))
        elif start or end or slack:
            sys.exit("worst_paths: a path without its start, end or slack line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=FILE")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    for item in arguments.reports:
        label, _, path = item.partition("=")
        found = sorted(paths(open(path).read()))
        if not found:
            sys.exit("worst_paths: no path in %s" % path)
        print("%s (%s)" % (label, path))
        for slack, start, end, group in found[:arguments.count]:
            print("  %+.3f  %-13s %s -> %s" % (slack, group, start, end))


if __name__ == "__main__":
    main()
