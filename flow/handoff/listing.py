#!/usr/bin/env python3
"""Listing of the hand-off folder: every file with its size, what it is and what wrote it."""

import argparse
import fnmatch
import pathlib
import subprocess
import sys


def commit(repository):
    head = subprocess.run(["git", "-C", repository, "rev-parse", "HEAD"],
                          check=True, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "-C", repository, "status", "--porcelain"],
                             check=True, capture_output=True, text=True).stdout.strip()
    return head + ("-dirty" if changes else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--repository", default=".")
    parser.add_argument("--release", help="release and build folder of the views, for the heading")
    parser.add_argument("--describe", action="append", default=[], metavar="PATTERN=TEXT",
                        help="what the files whose path matches PATTERN are and what wrote them")
    args = parser.parse_args()

    descriptions = [entry.split("=", 1) for entry in args.describe]
    rows, unknown = [], []
    for path in sorted(p for p in args.folder.rglob("*") if p.is_file() and p != args.output):
        name = path.relative_to(args.folder).as_posix()
        text = next((text for pattern, text in descriptions if fnmatch.fnmatch(name, pattern)), None)
        if text is None:
            unknown.append(name)
        rows.append((path.stat().st_size, name, text or ""))
    if unknown:
        print(f"listing: no description for {', '.join(unknown)}", file=sys.stderr)
        return 1

    width = max(len(f"{size:,}") for size, _, _ in rows)
    name_width = max(len(name) for _, name, _ in rows)
    lines = [f"# Contents of {args.folder.name}/, written by flow/handoff/listing.py",
             f"# commit {commit(args.repository)}"]
    if args.release:
        lines.append(f"# release {args.release}")
    lines.append("")
    lines += [f"{size:>{width},}  {name:<{name_width}}  {text}" for size, name, text in rows]
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
