"""Spare cells that a metal-only fix has taken, read from the fix's mapping (map/spares.tsv)."""

import os


class MappingError(Exception):
    pass


def read_fixes(entries):
    """{spare: (fix, master)} from entries of the form FIX=PATH.

    The mapping has a header line whose first columns are spare and master; columns that a later
    version adds at the end are ignored. A spare taken twice, by one fix or by two, is an error."""
    used = {}
    for entry in entries:
        fix, separator, path = entry.partition("=")
        if not separator or not fix or not path:
            raise MappingError(f"{entry} is not FIX=PATH")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise MappingError(f"the mapping of {fix} is missing or empty: {path}")
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
        header = lines[0].split("\t") if lines else []
        if header[:2] != ["spare", "master"]:
            raise MappingError(f"{path} does not begin with the columns spare and master")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) < 2 or not fields[0] or not fields[1]:
                raise MappingError(f"{path}: row {number} names no spare and master")
            spare, master = fields[0], fields[1]
            if spare in used:
                raise MappingError(f"{spare} is taken by {used[spare][0]} and again by {fix} ({path}, row {number})")
            used[spare] = (fix, master)
    return used

