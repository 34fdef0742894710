#!/usr/bin/env python3
"""Pins of the hand-off views as the router's timer read them, and the SDC and SPEF files as text."""

import argparse
import pathlib
import re
import sys

FORBIDDEN_SDC = [
    (re.compile(r"^\s*(source|proc|if|set|foreach)\s", re.M), "a Tcl command"),
    (re.compile(r"\$"), "a variable"),
    (re.compile(r"SIGNOFF_MODE|clock_tree_built"), "a mode or flow variable"),
    (re.compile(r"-reference_pin|get_pins|get_cells|get_nets"), "an object inside the block"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival"), "a sign-off procedure"),
]
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")


def read_pins(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} was not written")
    pins = {}
    for line in path.read_text().splitlines():
        if line.strip():
            name, direction = line.split()
            pins[name] = direction
    return pins


def compare_pins(cell, views, failures):
    """views: {label: {pin: direction}}; every view must hold exactly the same pins."""
    labels = list(views)
    reference = views[labels[0]]
    same = True
    for label in labels[1:]:
        other = views[label]
        missing = sorted(set(reference) - set(other))
        extra = sorted(set(other) - set(reference))
        turned = sorted(p for p in set(reference) & set(other) if reference[p] != other[p])
        for name in missing:
            failures.append(f"{cell}: {name} ({reference[name]}) is in {labels[0]} but not in {label}")
        for name in extra:
            failures.append(f"{cell}: {name} ({other[name]}) is in {label} but not in {labels[0]}")
        for name in turned:
            failures.append(f"{cell}: {name} is {reference[name]} in {labels[0]} and {other[name]} in {label}")
        same = same and not (missing or extra or turned)
    inputs = sum(1 for d in reference.values() if d == "input")
    outputs = sum(1 for d in reference.values() if d == "output")
    if same:
        return f"{cell}: {len(reference)} pins ({inputs} inputs, {outputs} outputs) alike in {', '.join(labels)}"
    return None


def check_supplies(cell, path, failures):
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 3:
            found[words[0]] = (words[2], dict(zip(words[3::2], map(int, words[4::2]))))
    notes = []
    for name, use in (("VDD", "power"), ("VSS", "ground")):
        if name not in found:
            failures.append(f"{cell}: the LEF has no supply pin {name}")
            continue
        kind, layers = found[name]
        if kind != use:
            failures.append(f"{cell}: {name} is a {kind} pin, not {use}")
        if layers.get("TopMetal1", 0) == 0:
            failures.append(f"{cell}: {name} has no shape on TopMetal1")
        notes.append(f"{name} {layers.get('TopMetal1', 0)} TopMetal1 shapes")
    return f"{cell}: LEF supply pins {', '.join(notes)}"


def check_pg_pins(path, failures):
    text = path.read_text()
    for name in ("VDD", "VSS"):
        if not re.search(r'pg_pin\s*\(\s*"?%s"?\s*\)' % name, text):
            failures.append(f"{path.name}: no pg_pin {name}")


def check_clock_paths(path, failures):
    """Every clock pin of a block model must carry its latency as min and max clock tree paths."""
    text = path.read_text()
    starts = [m.start() for m in re.finditer(r"\n\s*(pin|bus)\s*\(", text)] + [len(text)]
    clocks = []
    for begin, end in zip(starts, starts[1:]):
        group = text[begin:end]
        name = re.search(r'\(\s*"?([^")]+)"?\s*\)', group).group(1)
        if not re.search(r"\bclock\s*:\s*true\s*;", group):
            continue
        clocks.append(name)
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if not re.search(r"timing_type\s*:\s*%s\s*;" % kind, group):
                failures.append(f"{path.name}: clock pin {name} has no {kind}")
    if not clocks:
        failures.append(f"{path.name}: no clock pin")
    return f"{path.name}: clock tree paths on {', '.join(clocks)}"


def sdc_ports(argument):
    """Port names of every get_ports in a constraint line."""
    names = []
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", argument):
        names.extend(group.split())
    for word in re.findall(r"get_ports\s+([^\s{}\[\]]+)", argument):
        names.append(word)
    return names


def check_sdc(path, pins, failures):
    text = path.read_text()
    first = text.splitlines()[0] if text else ""
    if not (first.startswith("#") and "written by" in first):
        failures.append(f"{path.name}: the first line does not name its generator")
    body = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    for pattern, what in FORBIDDEN_SDC:
        match = pattern.search(body)
        if match:
            failures.append(f"{path.name}: holds {what} ({match.group(0).strip()})")

    # Commands continued over several lines are joined first
    commands = re.sub(r"\\\n\s*", " ", body).splitlines()
    clocks, delays, loads, drivers = set(), {}, set(), set()
    counts = {"case": 0, "exceptions": 0, "generated": 0}
    for command in commands:
        words = command.split()
        if not words:
            continue
        verb = words[0]
        ports = sdc_ports(command)
        if verb == "create_clock":
            clocks.update(ports)
        elif verb == "create_generated_clock":
            counts["generated"] += 1
        elif verb in ("set_input_delay", "set_output_delay"):
            bounds = [b for b in ("-min", "-max") if b in words] or ["-min", "-max"]
            for port in ports:
                delays.setdefault(port, set()).update(bounds)
        elif verb == "set_load":
            loads.update(ports)
        elif verb == "set_driving_cell":
            drivers.update(ports)
        elif verb == "set_case_analysis":
            counts["case"] += 1
        elif verb in EXCEPTIONS:
            counts["exceptions"] += 1

    unknown = sorted((clocks | set(delays) | loads | drivers) - set(pins))
    if unknown:
        failures.append(f"{path.name}: names ports the block lacks: {', '.join(unknown[:5])}")
    if not clocks:
        failures.append(f"{path.name}: creates no clock")
    inputs = {p for p, d in pins.items() if d == "input"}
    outputs = {p for p, d in pins.items() if d == "output"}
    bounded = {p for p, b in delays.items() if b == {"-min", "-max"}}
    for label, wanted, have in (
        ("input delay with -min and -max", inputs - clocks, bounded),
        ("output delay with -min and -max", outputs, bounded),
        ("load", outputs, loads),
        ("driving cell", inputs, drivers),
    ):
        lacking = sorted(wanted - have)
        if lacking:
            failures.append(f"{path.name}: no {label} on {len(lacking)} ports, such as {', '.join(lacking[:5])}")
    if counts["case"] == 0:
        failures.append(f"{path.name}: no case analysis")
    if counts["exceptions"] == 0:
        failures.append(f"{path.name}: no timing exception")
    return (f"{path.name}: clocks {', '.join(sorted(clocks))}, {counts['generated']} generated clocks, "
            f"{counts['case']} case analysis, {counts['exceptions']} exceptions, delays on {len(delays)} ports, "
            f"loads on {len(loads)}, driving cells on {len(drivers)}")


def capacitance_scales(path):
    """Corner factors as the final stage's settings give them to its extraction."""
    match = re.search(r"^\s*set\s+capacitance_scale\s+\{([^}]*)\}", path.read_text(), re.M)
    if not match:
        raise ValueError(f"{path} sets no capacitance_scale as a braced list")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise ValueError(f"{path}: capacitance_scale is not a list of corners and factors")
    return {corner: float(factor) for corner, factor in zip(words[::2], words[1::2])}


def check_spef(path, corner, design, scales, settings, failures):
    with path.open() as handle:
        head = [next(handle, "") for _ in range(16)]
    if not head[0].startswith("*SPEF"):
        failures.append(f"{path.name}: does not begin with *SPEF")
    if not any(re.match(r'\*PROGRAM\s+"[^"]+"', line) for line in head):
        failures.append(f"{path.name}: no *PROGRAM in its header names the writer")
    if not any(line.strip() == f'*DESIGN "{design}"' for line in head):
        failures.append(f"{path.name}: no *DESIGN \"{design}\" in its header")
    units = [line.split()[1] for line in head if line.startswith("*C_UNIT")]
    unit = units[0] if units else "missing"
    if corner not in scales:
        failures.append(f"{path.name}: {settings.name} gives no capacitance scale for {corner}")
    elif not units or float(unit) != scales[corner]:
        failures.append(f"{path.name}: capacitance unit {unit} PF, expected {scales[corner]:g} PF "
                        f"for {corner} from capacitance_scale in {settings}")
    return f"{path.name}: *C_UNIT {unit} PF ({corner})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=pathlib.Path, required=True, help="folder of the timer's pin lists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--block-dir", type=pathlib.Path, required=True)
    parser.add_argument("--partition-dir", type=pathlib.Path, required=True)
    parser.add_argument("--block-models", nargs="+", required=True)
    parser.add_argument("--partition-models", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--capacitance-settings", type=pathlib.Path, required=True,
                        help="settings file whose capacitance_scale the extraction wrote the corners with")
    parser.add_argument("--summary", type=pathlib.Path)
    args = parser.parse_args()

    failures, notes = [], []
    try:
        block_views = {f"{args.top}.lef": read_pins(args.work / f"lef_{args.top}.pins"),
                       f"{args.top}.v": read_pins(args.work / f"netlist_{args.top}.pins")}
        for model in args.block_models:
            block_views[f"{model}.lib"] = read_pins(args.work / f"liberty_{model}.pins")
        partition_views = {f"{args.partition}.lef": read_pins(args.work / f"lef_{args.partition}.pins")}
        for model in args.partition_models:
            partition_views[f"{model}.lib"] = read_pins(args.work / f"liberty_{model}.pins")
        scales = capacitance_scales(args.capacitance_settings)
    except (FileNotFoundError, ValueError) as error:
        print(f"check_views: FAIL, {error}")
        return 1

    for cell, views in ((args.top, block_views), (args.partition, partition_views)):
        note = compare_pins(cell, views, failures)
        if note:
            notes.append(note)
        size = (args.work / f"lef_{cell}.size").read_text().split()
        notes.append(f"{cell}: LEF outline {size[0]} x {size[1]} um")
        notes.append(check_supplies(cell, args.work / f"lef_{cell}.supplies", failures))
    for model in args.block_models:
        check_pg_pins(args.block_dir / f"{model}.lib", failures)
        notes.append(check_clock_paths(args.block_dir / f"{model}.lib", failures))
    for model in args.partition_models:
        check_pg_pins(args.partition_dir / f"{model}.lib", failures)

    pins = block_views[f"{args.top}.lef"]
    for sdc in args.sdc:
        notes.append(check_sdc(pathlib.Path(sdc), pins, failures))
    for entry in args.spef:
        corner, path = entry.split("=", 1)
        notes.append(check_spef(pathlib.Path(path), corner, args.top, scales, args.capacitance_settings, failures))

    lines = [f"check_views: {note}" for note in notes]
    lines += [f"check_views: FAIL {failure}" for failure in failures]
    lines.append(f"check_views: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    print("\n".join(lines))
    if args.summary:
        header = ("# Read-back checks of the hand-off views, written by flow/handoff/check_views.py from the "
                  "sessions of flow/handoff/check_views.tcl, whose slack lines follow the verdict")
        args.summary.write_text("\n".join([header] + lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
