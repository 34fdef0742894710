#!/usr/bin/env python3
"""Compares the port traces of two RTL releases run on the same stimulus, and sums the results up by part."""

import argparse
import itertools
import re
import sys

VALUE = re.compile(r"^[0-9a-fA-FxXzZ]+$")
HARNESS = re.compile(r"port_trace: (\d+) core cycles, (\d+) copies, (\d+) applies, cfg changed (\d+) times, "
                     r"(\d+) of them while busy")
INJECTED = re.compile(r"port_trace: ring reset after copy (\d+), in core cycle (\d+), (\d+) bench failures after it")
PARTITION = re.compile(r"partition_random: quad_id (\d+), seed (\d+), (\d+) events, (\d+) trailers, "
                       r"(\d+) configurations, (\d+) peak words, (\d+) edge words, (\d+) cycles")
RESULT = re.compile(r"^(.+?): (PASS|FAIL)(.*)$")


class TraceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError:
        return None


def check_run(prefix, kind, name):
    """Exit, verdict and harness lines of one run. Returns the facts found and the problems."""
    facts = {}
    problems = []
    status = read_lines(prefix + ".status")
    if not status:
        return facts, [f"{name} did not end (no {prefix}.status)"]
    try:
        code, seconds = status[0].split()
        code = int(code)
        facts["seconds"] = float(seconds)
    except ValueError:
        return facts, [f"{name}: unparsed status '{status[0]}'"]
    log = read_lines(prefix + ".log") or []
    if code == 124:
        problems.append(f"{name} timed out after {facts['seconds']:.0f} s")
    elif code != 0:
        errors = [line for line in log if "rror" in line]
        problems.append(f"{name} simulator exited with {code}" + (f" ({errors[0].strip()[:120]})" if errors else ""))

    for line in log:
        if "port_trace: FAIL" in line or "partition_random: FAIL" in line:
            problems.append(f"{name}: {line.split(': ', 1)[1]}")

    if kind in ("bench", "reset"):
        verdicts = [line.strip() for line in log if line.startswith("BENCH ")]
        facts["verdict"] = verdicts[-1] if verdicts else "no verdict"
        if kind == "bench" and facts["verdict"] != "BENCH PASS":
            problems.append(f"{name} {facts['verdict']}")
        summary = [HARNESS.search(line) for line in log]
        summary = [match for match in summary if match]
        if not summary:
            problems.append(f"{name}: no harness summary in {prefix}.log")
        else:
            cycles, copies, applies, changes, busy = (int(value) for value in summary[-1].groups())
            facts.update(cycles=cycles, copies=copies, applies=applies, changes=changes, busy=busy)
            if busy:
                first = next(line for line in log if "while busy" in line and "cfg changed at" in line)
                problems.append(f"{name}: cfg changed {busy} times while busy, first {first.split(': ', 1)[1]}")
        if kind == "reset":
            injected = [INJECTED.search(line) for line in log]
            injected = [match for match in injected if match]
            if injected:
                facts["injected"] = int(injected[-1].group(2))
                facts["failures"] = int(injected[-1].group(3))
            elif not any("never came" in problem for problem in problems):
                problems.append(f"{name}: no ring reset was injected")
    else:
        summary = [PARTITION.search(line) for line in log]
        summary = [match for match in summary if match]
        if not summary:
            problems.append(f"{name}: no partition_random summary in {prefix}.log")
        else:
            values = [int(value) for value in summary[-1].groups()]
            facts.update(events=values[2], trailers=values[3], configurations=values[4], peaks=values[5],
                         edges=values[6], cycles=values[7])
            if values[2] == 0 or values[5] == 0:
                problems.append(f"{name}: the run sent {values[2]} events and saw {values[5]} peak words")
    return facts, problems


def parse(line, number, path, header):
    fields = line.split()
    if len(fields) != len(header) or not fields[0].isdigit() or int(fields[0]) != number:
        raise TraceError(f"line {number + 1} of {path} unparsed: {line.strip()[:80]}")
    for field, name in zip(fields[1:], header[1:]):
        if (name == "|") != (field == "|") or (field != "|" and not VALUE.match(field)):
            raise TraceError(f"line {number + 1} of {path} unparsed: {line.strip()[:80]}")
    return fields


def compare_traces(reference, revision, names):
    """Line-by-line comparison. Returns the cycles of each trace, the first difference and the
    number of differing cycles."""
    try:
        left = open(reference, errors="replace")
        right = open(revision, errors="replace")
    except OSError as error:
        raise TraceError(f"missing trace {error.filename}")
    with left, right:
        header = left.readline().split()
        if header[:2] != ["#", "cycle"]:
            raise TraceError(f"{reference} has no header line")
        if right.readline().split() != header:
            raise TraceError(f"the headers of {reference} and {revision} differ")
        header = header[1:]
        lengths = [0, 0]
        first = None
        differing = 0
        for number, lines in enumerate(itertools.zip_longest(left, right), start=1):
            # Identical lines are parsed too, so that an empty or garbled pair cannot pass.
            fields = [parse(line, number, path, header) if line is not None else None
                      for line, path in zip(lines, (reference, revision))]
            for side, line in enumerate(lines):
                if line is not None:
                    lengths[side] = number
            if None in fields or fields[0] == fields[1]:
                continue
            differing += 1
            if first is None:
                ports = [f"{name} {one} against {two}" for name, one, two in zip(header, *fields) if one != two]
                first = f"cycle {number}: {', '.join(ports[:3])}{' and more' if len(ports) > 3 else ''}"
        if 0 in lengths:
            raise TraceError(f"{reference if lengths[0] == 0 else revision} holds no cycle")
        return lengths, first, differing


def cfg_apart(reference, revision):
    """Cycles in which the core's set differs, and the longest run of them."""
    one = read_lines(reference)
    two = read_lines(revision)
    if one is None or two is None:
        return None
    apart = longest = run = 0
    for a, b in zip(one, two):
        if a.split()[-1:] != b.split()[-1:]:
            apart += 1
            run += 1
            longest = max(longest, run)
        else:
            run = 0
    return apart, longest


def pair(arguments):
    names = arguments.names
    problems = []
    facts = []
    for prefix, name in zip((arguments.reference, arguments.revision), names):
        found, trouble = check_run(prefix, arguments.kind, name)
        facts.append(found)
        problems += trouble
    # After an injected reset the bench's verdict line counts only the failures since the harness last
    # took them over, so those runs compare the total instead.
    verdicts = [found.get("verdict") for found in facts]
    if arguments.kind == "bench" and None not in verdicts and verdicts[0] != verdicts[1]:
        problems.append(f"verdicts differ, {names[0]} {facts[0].get('verdict')}, {names[1]} {facts[1].get('verdict')}")
    injected = [found.get("injected") for found in facts]
    if arguments.kind == "reset" and None not in injected and injected[0] != injected[1]:
        problems.append(f"the ring reset came in cycle {injected[0]} of {names[0]} and {injected[1]} of {names[1]}")
    failures = [found.get("failures") for found in facts]
    if arguments.kind == "reset" and None not in failures and failures[0] != failures[1]:
        problems.append(f"the bench failed {failures[0]} checks after the reset in {names[0]} and {failures[1]} "
                        f"in {names[1]}")

    details = []
    try:
        lengths, first, differing = compare_traces(arguments.reference + ".trace", arguments.revision + ".trace",
                                                   names)
        if lengths[0] != lengths[1]:
            problems.insert(0, f"the traces end at cycles {lengths[0]} ({names[0]}) and {lengths[1]} ({names[1]})")
        if first:
            problems.insert(0, f"ports differ in {differing} of {min(lengths)} cycles, first {first}")
        elif lengths[0] == lengths[1]:
            details.append(f"{lengths[0]} cycles identical")
    except TraceError as error:
        problems.insert(0, str(error))

    if arguments.kind != "partition":
        apart = cfg_apart(arguments.reference + ".trace.cfg", arguments.revision + ".trace.cfg")
        if apart is None:
            problems.append("a cfg trace is missing")
        else:
            details.append(f"cfg apart in {apart[0]} cycles, at most {apart[1]} in a row")
        if arguments.kind == "bench" and verdicts[0] == verdicts[1]:
            details.append(f"{verdicts[1]} on both")
        counts = [(found.get("copies"), found.get("applies")) for found in facts]
        if counts[0] == counts[1] and None not in counts[0]:
            details.append(f"{counts[0][0]} copies, {counts[0][1]} applies")
        elif None not in counts[0] + counts[1]:
            details.append(f"copies and applies {counts[0][0]} and {counts[0][1]} ({names[0]}), "
                           f"{counts[1][0]} and {counts[1][1]} ({names[1]})")
        if arguments.kind == "reset" and "injected" in facts[1] and "cycles" in facts[1]:
            details.append(f"ring reset in cycle {facts[1]['injected']}, "
                           f"{facts[1]['cycles'] - facts[1]['injected']} cycles after it, "
                           f"{facts[1]['failures']} bench failures after it")
    elif "events" in facts[1]:
        details.append(f"{facts[1]['events']} events, {facts[1]['configurations']} configurations, "
                       f"{facts[1]['peaks']} peak words, {facts[1]['edges']} edge words")
    seconds = [found.get("seconds") for found in facts]
    if None not in seconds:
        details.append(f"runs {seconds[0]:.1f} s and {seconds[1]:.1f} s")

    verdict = "FAIL" if problems else "PASS"
    line = f"{arguments.label}: {verdict}, {'; '.join(problems + details)}"
    with open(arguments.result, "w") as handle:
        handle.write(line + "\n")
    print(line)
    return 1 if problems else 0


def summary(arguments):
    lines = []
    status = 0
    for part in arguments.part:
        name, files = part[0], part[1:]
        failed = []
        missing = []
        cycles = 0
        seconds = 0.0
        longest = 0
        after = []
        for path in files:
            text = read_lines(path)
            match = RESULT.match(text[0]) if text else None
            if not match:
                missing.append(path)
                continue
            if match.group(2) == "FAIL":
                reason = match.group(3).lstrip(", ").split("; ")[0]
                failed.append(f"{match.group(1)} ({reason[:100]}{'...' if len(reason) > 100 else ''})")
            found = re.search(r"(\d+) cycles identical", match.group(3))
            cycles += int(found.group(1)) if found else 0
            seconds += sum(float(value) for value in re.findall(r"([\d.]+) s\b", match.group(3)))
            found = re.search(r"at most (\d+) in a row", match.group(3))
            longest = max(longest, int(found.group(1)) if found else 0)
            found = re.search(r"(\d+) cycles after it", match.group(3))
            after += [int(found.group(1))] if found else []
        if not files:
            verdict = "FAIL, no run was planned"
        elif failed or missing:
            verdict = f"FAIL, {len(failed) + len(missing)} of {len(files)} pairs"
            if missing:
                verdict += f", {len(missing)} without a result (first {missing[0]})"
            if failed:
                verdict += f", {'; '.join(failed[:3])}{' and more' if len(failed) > 3 else ''}"
        else:
            verdict = f"PASS, {len(files)} pairs identical in {cycles:,} core cycles a side"
            if after:
                verdict += f", {min(after):,} to {max(after):,} cycles after the reset"
            if longest:
                verdict += f", cfg apart at most {longest} cycles in a row"
            verdict += f", {seconds:.0f} s of runs"
        if verdict.startswith("FAIL"):
            status = 1
        lines.append(f"port compare, {name}: {verdict}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("pair", help="compare the runs of one stimulus")
    one.add_argument("--kind", choices=("bench", "reset", "partition"), required=True)
    one.add_argument("--label", required=True)
    one.add_argument("--reference", required=True, help="path of the reference run without suffix")
    one.add_argument("--revision", required=True, help="path of the revision's run without suffix")
    one.add_argument("--names", nargs=2, default=["reference", "revision"])
    one.add_argument("--result", required=True)
    every = commands.add_parser("summary", help="one line a part from the pairs' results")
    every.add_argument("--part", nargs="+", action="append", required=True, metavar="NAME RESULT",
                       help="a part's name and its result files")
    every.add_argument("--output", required=True)
    arguments = parser.parse_args()
    return pair(arguments) if arguments.command == "pair" else summary(arguments)


if __name__ == "__main__":
    sys.exit(main())
