#!/usr/bin/env python3
"""Holds a level's final DEF to the spare-cell plan: mix, reach, ties, open outputs, scan and clock, and the
spares that a fix has wired to its mapping."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys

from used_spares import MappingError, read_fixes

SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z]+)(\d+)$")
TIE_NET_NAME = re.compile(r"^spare_c(\d+)_(low\d+|high)$")


class PlanError(Exception):
    pass


# Plan
# The settings file is sourced by tclsh, which prints every global it sets, so that the check
# reads the figures that the spare stage itself reads. An array element prints as name(key).
DUMP_GLOBALS = r"""
set before [info globals]
source $env(SPARE_SETTINGS)
foreach name [lsort [info globals]] {
    if {$name in $before || $name eq "before"} {
        continue
    }
    if {[array exists ::$name]} {
        foreach key [lsort [array names ::$name]] {
            puts "$name\($key)\t[string map {\n { }} [set ::${name}($key)]]"
        }
    } else {
        puts "$name\t[string map {\n { }} [set ::$name]]"
    }
}
"""


def read_settings(path):
    if not os.path.isfile(path):
        raise PlanError(f"missing {path}")
    try:
        result = subprocess.run(["tclsh"], input=DUMP_GLOBALS, capture_output=True, text=True, timeout=60,
                                env={**os.environ, "SPARE_SETTINGS": path})
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PlanError(f"cannot source {path}: {error}")
    if result.returncode != 0:
        raise PlanError(f"cannot source {path}: {result.stderr.strip() or result.stdout.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def setting(values, name, convert=str):
    if name not in values:
        raise PlanError(f"the settings set no {name}")
    try:
        return convert(values[name])
    except ValueError:
        raise PlanError(f"{name} is {values[name]!r}")


def plan_of(values, masters, level, require_grid=False):
    """The plan's cluster as {function: (master, count)}, ties included, with its limits and pins.

    Every spare with a low input has a low tie of its own (specification, Spare cells, Connections), and
    the cluster has as many high ties as its inputs among the high pins need at the tie fanout."""
    words = setting(values, "spare_mix").split()
    if not words or len(words) % 3 != 0:
        raise PlanError(f"spare_mix is not a list of function, master and count: {' '.join(words)}")
    plan = {
        "tie_loads": setting(values, "spare_tie_fanout", int),
        "distance": setting(values, "spare_distance", float),
        "clock": setting(values, "spare_clock"),
        "clock_pin": setting(values, "spare_clock_pin"),
        "clock_fanout": setting(values, "spare_clock_fanout", int),
        "high_pins": setting(values, "spare_high_pins").split(),
    }
    mix = {}
    low_ties = high = 0
    for function, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if function in mix or function in ("tielo", "tiehi") or not count.isdigit() or int(count) == 0:
            raise PlanError(f"spare_mix: cannot read {function} {master} {count}")
        if master not in masters:
            raise PlanError(f"spare_mix: no LEF view of {master}")
        mix[function] = (master, int(count))
        low = 0
        for pin, direction in masters[master]["pins"].items():
            if direction != "INPUT" or (function == "flop" and pin == plan["clock_pin"]):
                continue
            if pin in plan["high_pins"]:
                high += int(count)
            else:
                low += 1
        if low > plan["tie_loads"]:
            raise PlanError(f"spare_mix: {master} has more low inputs than one tie may drive")
        low_ties += int(count) if low else 0
    if "flop" not in mix:
        raise PlanError("spare_mix has no flop")
    mix["tielo"] = (setting(values, "spare_tie_low"), low_ties)
    mix["tiehi"] = (setting(values, "spare_tie_high"), -(-high // plan["tie_loads"]))
    plan["mix"] = {function: entry for function, entry in mix.items() if entry[1] > 0}
    grid = setting(values, f"spare_grid({level})").split() if f"spare_grid({level})" in values else []
    if "columns" in grid and "rows" in grid:
        plan["clusters"] = int(grid[grid.index("columns") + 1]) * int(grid[grid.index("rows") + 1])
    elif require_grid:
        raise PlanError(f"the plan gives {level} no grid of columns and rows (spare_grid({level}))")
    else:
        plan["clusters"] = None
    return plan


# Cell views
def read_lefs(paths):
    """{master: {"block": bool, "size": (width, height), "pins": {pin: direction}}} from the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"block": False, "size": None, "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["block"] = master["block"] or words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_liberty(path):
    """Cells' kinds from the Liberty file: register, clock gate, buffer or inverter."""
    kinds = {}
    cell = None
    pins = {}

    def close(cell, pins):
        if cell is None or cell in kinds:
            return
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()\s]", "", outputs[0][1])
            if function == inputs[0]:
                kinds[cell] = ("buffer", inputs[0], outputs[0][0])
            elif function == "!" + inputs[0]:
                kinds[cell] = ("inverter", inputs[0], outputs[0][0])

    with open(path) as handle:
        pin = None
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                close(cell, pins)
                cell, pins, pin = match.group(1), {}, None
                continue
            if cell is None:
                continue
            if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                kinds[cell] = ("clock gate", None, None)
                continue
            match = re.match(r"\s*clock_gate_(clock|out)_pin\s*:\s*true", line)
            if match and pin is not None and kinds.get(cell, ("",))[0] == "clock gate":
                _, clock_pin, out_pin = kinds[cell]
                if match.group(1) == "clock":
                    clock_pin = pin
                else:
                    out_pin = pin
                kinds[cell] = ("clock gate", clock_pin, out_pin)
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line) and cell not in kinds:
                kinds[cell] = ("register", None, None)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                pins[pin] = ["", ""]
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin is not None:
                pins[pin][0] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                pins[pin][1] = match.group(1)
        close(cell, pins)
    if not kinds:
        raise PlanError(f"{path} describes no register or buffer")
    return kinds


# Layout
class Layout:
    def __init__(self):
        self.units = None
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.uses = {}
        self.net_of = {}
        self.unread = []


def def_tokens(line):
    return line.replace(";", " ; ").split()


def read_def(path):
    """Cells with their placement, ports, and the pins and use of every net, from the final DEF."""
    layout = Layout()
    section = None
    declared = {}
    statement = []
    net = None
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if statement or (net is not None):
                    layout.unread.append(f"line {number}: {section} ends inside a statement")
                section, statement, net = None, [], None
                continue
            if section in ("COMPONENTS", "PINS"):
                statement += def_tokens(line)
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    read_component(layout, statement, number)
                else:
                    read_port(layout, statement, number)
                statement = []
                continue

            # Nets: the pins come first, as ( cell pin ) groups, and the attributes after the first +.
            tokens = def_tokens(line)
            if tokens[0] == "-":
                if net is not None:
                    layout.unread.append(f"line {number}: net {net} has no closing ;")
                net = tokens[1]
                if net in layout.nets:
                    layout.unread.append(f"line {number}: net {net} appears twice")
                layout.nets[net] = []
                in_pins = True
                tokens = tokens[2:]
            elif net is None or tokens[0] not in ("(", "+", "NEW") or (tokens[0] == "(" and not in_pins):
                layout.unread.append(f"line {number}: {line.strip()[:80]}")
                continue
            elif tokens[0] == "NEW":
                tokens = tokens[-1:] if tokens[-1] == ";" else []
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == ";":
                    if index != len(tokens) - 1:
                        layout.unread.append(f"line {number}: text after the ; of net {net}")
                    net = None
                    break
                if in_pins and token == "(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                        layout.unread.append(f"line {number}: cannot read a pin of net {net}")
                        break
                    owner, pin = tokens[index + 1], tokens[index + 2]
                    layout.nets[net].append((owner, pin))
                    if owner != "PIN":
                        if (owner, pin) in layout.net_of:
                            layout.unread.append(f"line {number}: {owner}/{pin} is on two nets")
                        layout.net_of[(owner, pin)] = net
                    index += 4
                    continue
                if token == "+":
                    in_pins = False
                    if index + 2 < len(tokens) and tokens[index + 1] == "USE":
                        layout.uses[net] = tokens[index + 2]
                    index += 1
                    continue
                if in_pins:
                    layout.unread.append(f"line {number}: cannot read {token} among the pins of net {net}")
                    break
                index += 1
    for name, count in (("COMPONENTS", len(layout.cells)), ("PINS", len(layout.ports)), ("NETS", len(layout.nets))):
        if name not in declared:
            layout.unread.append(f"no {name} section")
        elif declared[name] != count:
            layout.unread.append(f"{name} declares {declared[name]} and holds {count}")
    if section is not None:
        layout.unread.append(f"the {section} section has no end")
    if layout.units is None:
        layout.unread.append("no UNITS DISTANCE MICRONS line")
    return layout


COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ SOURCE \w+)?)(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)| \+ UNPLACED)?"
                       r"((?: \+ (?:WEIGHT \d+|HALO [-\d ]+))*) ;$")


def read_component(layout, statement, number):
    text = " ".join(statement)
    match = COMPONENT.match(text)
    if not match:
        layout.unread.append(f"line {number}: {text[:80]}")
        return
    name, master, _, status, x, y, orientation, _ = match.groups()
    place = (status, int(x), int(y), orientation) if status else None
    layout.cells[name] = (master, place)


def read_port(layout, statement, number):
    if statement[0] != "-" or "DIRECTION" not in statement or "NET" not in statement:
        layout.unread.append(f"line {number}: {' '.join(statement)[:80]}")
        return
    layout.ports[statement[1]] = (statement[statement.index("DIRECTION") + 1], statement[statement.index("NET") + 1])


# Checks
class Report:
    def __init__(self, level):
        self.level = level
        self.lines = []
        self.failures = 0

    def item(self, name, problems, figure, examples=4):
        verdict = "FAIL" if problems else "PASS"
        if problems:
            self.failures += 1
            more = f", and {len(problems) - examples} more" if len(problems) > examples else ""
            figure = f"{figure}; {len(problems)} {'miss' if len(problems) == 1 else 'misses'}: {'; '.join(problems[:examples])}{more}"
        self.lines.append(f"spare cells {self.level} {name}: {verdict}, {figure}")


def centre(layout, masters, name):
    master, place = layout.cells[name]
    width, height = masters[master]["size"]
    _, x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def driver_of(layout, masters, net):
    """The net's one driver as (cell, pin), with ("PIN", port) for an input port; None if not exactly one."""
    drivers = []
    for owner, pin in layout.nets.get(net, []):
        if owner == "PIN":
            if layout.ports.get(pin, ("",))[0] == "INPUT":
                drivers.append((owner, pin))
        elif masters.get(layout.cells[owner][0], {}).get("pins", {}).get(pin) == "OUTPUT":
            drivers.append((owner, pin))
    return drivers[0] if len(drivers) == 1 else None


def clock_network(layout, kinds, clock_ports):
    """{net: (root port, gated)} of every net that a clock port reaches through buffers, inverters and gates."""
    network = {}
    pending = []
    for port, (direction, net) in layout.ports.items():
        if direction == "INPUT" and net in layout.nets and (layout.uses.get(net) == "CLOCK" or port in clock_ports):
            pending.append((net, port, False))
    while pending:
        net, root, gated = pending.pop()
        if net in network:
            continue
        network[net] = (root, gated)
        for owner, pin in layout.nets[net]:
            if owner == "PIN":
                continue
            master = layout.cells[owner][0]
            kind, input_pin, output_pin = kinds.get(master, (None, None, None))
            if kind in ("buffer", "inverter") and pin == input_pin:
                output = layout.net_of.get((owner, output_pin))
                if output:
                    pending.append((output, root, gated))
            elif kind == "clock gate" and pin == input_pin:
                output = layout.net_of.get((owner, output_pin))
                if output:
                    pending.append((output, root, True))
    return network


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="standard cells, for registers, buffers and clock gates")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--clock-port", action="append", default=[], help="clock ports, besides nets marked as clocks")
    parser.add_argument("--used", action="append", default=[], metavar="FIX=MAPPING",
                        help="spares that a fix has wired, from its map/spares.tsv")
    parser.add_argument("--require-grid", action="store_true",
                        help="fail where the plan gives the level no grid, instead of leaving the cluster count open")
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()

    report = Report(arguments.level)
    try:
        masters = read_lefs(arguments.lef)
        plan = plan_of(read_settings(arguments.settings), masters, arguments.level, arguments.require_grid)
        kinds = read_liberty(arguments.liberty)
        layout = read_def(arguments.def_path)
        used = read_fixes(arguments.used)
    except (PlanError, MappingError, OSError, ValueError, IndexError) as error:
        return finish(report, arguments.result, f"spare cells {arguments.level}: FAIL, {error}")
    check(report, plan, masters, kinds, layout, set(arguments.clock_port), used)
    verdict = "FAIL" if report.failures else "PASS"
    summary = f"spare cells {arguments.level}: {verdict}, {len(report.lines)} items, {report.failures} failed"
    return finish(report, arguments.result, summary)


def finish(report, path, summary):
    lines = report.lines + [summary]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if summary.split(": ", 1)[1].startswith("PASS") else 1


def wiring(layout, masters, plan, spares, name):
    """Pins of a spare that are wired into the logic: an input that no tie of its own cluster drives,
    besides a flop's clock, and an output on a net."""
    cluster, function = spares[name]
    wired = []
    if function in ("tielo", "tiehi"):
        return wired
    for pin, direction in masters[layout.cells[name][0]]["pins"].items():
        net = layout.net_of.get((name, pin))
        if net is None or (function == "flop" and pin == plan["clock_pin"]):
            continue
        if direction == "OUTPUT":
            wired.append(f"{pin} drives {net}")
        elif direction == "INPUT":
            driver = driver_of(layout, masters, net)
            tie = spares.get(driver[0]) if driver else None
            if not tie or tie[0] != cluster or tie[1] not in ("tielo", "tiehi"):
                wired.append(f"{pin} is on {net}")
    return wired


def check(report, plan, masters, kinds, layout, clock_ports, used):
    mix = plan["mix"]

    # Layout read
    unknown = sorted({master for master, _ in layout.cells.values() if master not in masters})
    problems = list(layout.unread) + [f"no LEF view of {master}" for master in unknown]
    unread = len(layout.unread)
    report.item("layout", problems, f"{len(layout.cells)} cells, {len(layout.nets)} nets, {len(layout.ports)} ports "
                f"read, {unread} {'line' if unread == 1 else 'lines'} not understood")
    if problems:
        return

    # Names and masters
    spares = {}
    clusters = {}
    problems = []
    for name, (master, place) in layout.cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name} is not named spare_c<NN>_<function><i>")
            continue
        cluster, function, _ = match.groups()
        if function not in mix:
            problems.append(f"{name}: no function {function} in the plan")
            continue
        if master != mix[function][0]:
            problems.append(f"{name} is a {master}, not {mix[function][0]}")
        if place is None or place[0] not in ("PLACED", "FIXED"):
            problems.append(f"{name} is not placed")
            continue
        spares[name] = (cluster, function)
        clusters.setdefault(cluster, {}).setdefault(function, []).append(name)
    report.item("names", problems, f"{len(spares)} spare cells of the plan's functions and masters, placed")

    # Count and mix
    per_cluster = sum(count for _, count in mix.values())
    problems = []
    for cluster in sorted(clusters):
        for function, (master, count) in mix.items():
            found = len(clusters[cluster].get(function, []))
            if found != count:
                problems.append(f"cluster c{cluster} has {found} {function} ({master}), the plan {count}")
    total_expected = per_cluster * len(clusters)
    if not clusters:
        problems.append("no spare cell")
    elif len(spares) != total_expected:
        problems.append(f"{len(spares)} spare cells, {len(clusters)} clusters of {per_cluster} make {total_expected}")
    if plan["clusters"] is not None and len(clusters) != plan["clusters"]:
        problems.append(f"{len(clusters)} clusters, the level's grid {plan['clusters']}")
    functional = per_cluster - mix["tielo"][1] - mix["tiehi"][1]
    grid = f" (grid {plan['clusters']})" if plan["clusters"] is not None else ""
    figure = (f"{len(spares)} spare cells in {len(clusters)} clusters{grid} of {per_cluster} "
              f"({functional} functional, {mix['tielo'][1]} tielo, {mix['tiehi'][1]} tiehi)")
    report.item("mix", problems, figure)
    if not spares:
        return

    # Spares that a fix has wired
    # A spare in a fix's mapping may be wired; the items below hold only the free ones to the plan.
    # Any other spare with a wired pin fails here as well as in those items.
    problems = []
    wired = {name: wiring(layout, masters, plan, spares, name) for name in spares}
    for name, (fix, master) in sorted(used.items()):
        if name not in spares:
            problems.append(f"{name} of the mapping of {fix} is no spare cell of this layout")
        elif layout.cells[name][0] != master:
            problems.append(f"{name} is a {layout.cells[name][0]}, the mapping of {fix} has {master}")
        elif not wired[name]:
            problems.append(f"{name} is in the mapping of {fix} but still tied as the plan has it")
    for name in sorted(spares):
        if wired[name] and name not in used:
            problems.append(f"{name} is wired ({'; '.join(wired[name][:2])}) but in no fix's mapping")
    taken = collections.Counter(spares[name][1] for name in used if name in spares)
    functions = ", ".join(f"{count} {function}" for function, count in sorted(taken.items()))
    free = {name: entry for name, entry in spares.items() if name not in used}
    fixes = sorted({fix for fix, _ in used.values()})
    taken_by = f"by {', '.join(fixes)} ({functions})" if fixes else "by no fix"
    count = len(spares) - len(free)
    report.item("used", problems, f"{count} {'spare' if count == 1 else 'spares'} taken {taken_by}, {len(free)} free and held "
                f"to the plan in the items below, the clock of every spare flop")

    # Reach of every register
    flops = [centre(layout, masters, name) for name, (_, function) in free.items() if function == "flop"]
    registers = [name for name, (master, _) in layout.cells.items()
                 if kinds.get(master, (None,))[0] == "register" and not name.startswith("spare_")]
    # The reach is held in a straight line, centre to centre. The Manhattan figure is only reported:
    # a wire to the spare runs along x and y and can be up to 1.41 times as long.
    farthest, farthest_name, manhattan = 0.0, "-", 0.0
    problems = []
    for name in registers:
        if layout.cells[name][1] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = centre(layout, masters, name)
        distance = min(math.hypot(x - flop_x, y - flop_y) for flop_x, flop_y in flops) if flops else math.inf
        if flops:
            manhattan = max(manhattan, min(abs(x - flop_x) + abs(y - flop_y) for flop_x, flop_y in flops))
        if distance > farthest:
            farthest, farthest_name = distance, name
        if distance > plan["distance"]:
            problems.append(f"{name} is {distance:.1f} um from a spare flop")
    if not registers:
        problems.append("no register found")
    report.item("reach", problems, f"{len(registers)} registers, the farthest {farthest:.1f} um in a straight line "
                f"from a free spare flop ({farthest_name}), limit {plan['distance']:g} um; {manhattan:.1f} um at most "
                f"along x and y")

    # Ties
    # Every spare input but the flops' clock is on a net whose one driver is a tie cell of its own
    # cluster: the plan's high pins on the tiehi and every other input on a tielo.
    problems = []
    inputs = 0
    for name, (cluster, function) in free.items():
        master = layout.cells[name][0]
        for pin, direction in masters[master]["pins"].items():
            if direction != "INPUT" or (function == "flop" and pin == plan["clock_pin"]):
                continue
            inputs += 1
            net = layout.net_of.get((name, pin))
            wanted = "tiehi" if pin in plan["high_pins"] else "tielo"
            if net is None:
                problems.append(f"{name}/{pin} is on no net")
                continue
            driver = driver_of(layout, masters, net)
            tie = spares.get(driver[0]) if driver else None
            if tie != (cluster, wanted):
                source = "/".join(driver) if driver else "no single driver"
                problems.append(f"{name}/{pin} is on {net}, driven by {source}, not a {wanted} of c{cluster}")
    report.item("ties", problems, f"{inputs} spare inputs besides the flops' clocks, to be tied in their own cluster")

    # Tie nets
    problems = []
    most = 0
    ties = 0
    for name, (cluster, function) in spares.items():
        if function not in ("tielo", "tiehi"):
            continue
        ties += 1
        output = next(pin for pin, direction in masters[layout.cells[name][0]]["pins"].items() if direction == "OUTPUT")
        net = layout.net_of.get((name, output))
        if net is None:
            problems.append(f"{name} drives no net")
            continue
        match = TIE_NET_NAME.match(net)
        if not match or match.group(1) != cluster or match.group(2).startswith("low") != (function == "tielo"):
            problems.append(f"{name} drives {net}, not a net named after its cluster and level")
        loads = [(owner, pin) for owner, pin in layout.nets[net] if (owner, pin) != (name, output)]
        most = max(most, len(loads))
        if len(loads) > plan["tie_loads"]:
            problems.append(f"{net} has {len(loads)} loads")
        for owner, pin in loads:
            if owner == "PIN" or spares.get(owner, ("",))[0] != cluster:
                problems.append(f"{net} reaches {owner}/{pin}, outside cluster c{cluster}")
        tied = sorted({owner for owner, _ in loads})
        if function == "tielo" and len(tied) > 1:
            problems.append(f"{net} ties {len(tied)} spares ({', '.join(tied[:3])}), not one")
    report.item("tie nets", problems, f"{ties} tie cells, each low one for a single spare, at most {most} loads "
                f"on a tie net (limit {plan['tie_loads']})")

    # Outputs
    problems = []
    outputs = 0
    for name, (cluster, function) in free.items():
        if function in ("tielo", "tiehi"):
            continue
        for pin, direction in masters[layout.cells[name][0]]["pins"].items():
            if direction != "OUTPUT":
                continue
            outputs += 1
            net = layout.net_of.get((name, pin))
            if net is not None:
                problems.append(f"{name}/{pin} is on {net} with {len(layout.nets[net]) - 1} other pins")
    report.item("outputs", problems, f"{outputs} spare outputs, to be on no net")

    # Scan
    problems = []
    spare_flops = [name for name, (_, function) in spares.items() if function == "flop"]
    free_flops = [name for name in spare_flops if name in free]
    for name in free_flops:
        for pin in ("SCE", "SCD"):
            net = layout.net_of.get((name, pin))
            driver = driver_of(layout, masters, net) if net else None
            if not driver or spares.get(driver[0], ("", ""))[1] != "tielo":
                problems.append(f"{name}/{pin} is not tied low")
        if layout.net_of.get((name, "Q")) is not None:
            problems.append(f"{name}/Q is connected")
    report.item("scan", problems, f"{len(free_flops)} free spare flops, to have SCE and SCD tied low and Q open, in no chain")

    # Clock
    # A spare flop's clock is a leaf of the spare clock's tree: a net that a buffer drives, that the
    # clock port reaches through buffers alone, with no gate, that clocks no macro, and whose loads
    # stay within the fanout limit. No other spare pin may sit on a clock net.
    network = clock_network(layout, kinds, clock_ports)
    problems = []
    leaves = {}
    for name in spare_flops:
        pin = plan["clock_pin"]
        net = layout.net_of.get((name, pin))
        if net is None:
            problems.append(f"{name}/{pin} is on no net")
            continue
        if net not in network:
            problems.append(f"{name}/{pin} is on {net}, which no clock reaches")
            continue
        root, gated = network[net]
        driver = driver_of(layout, masters, net)
        driver_kind = kinds.get(layout.cells[driver[0]][0], (None,))[0] if driver and driver[0] != "PIN" else None
        if root != plan["clock"]:
            problems.append(f"{name}/{pin} is on {net} of {root}, not {plan['clock']}")
        elif gated:
            problems.append(f"{name}/{pin} is on {net}, behind a clock gate")
        elif driver_kind != "buffer":
            problems.append(f"{name}/{pin} is on {net}, which no clock-tree buffer drives")
        elif any(owner != "PIN" and masters[layout.cells[owner][0]]["block"] for owner, _ in layout.nets[net]):
            problems.append(f"{name}/{pin} is on {net}, which clocks a macro")
        leaves[net] = len(layout.nets[net]) - 1
    for net, loads in sorted(leaves.items()):
        if loads > plan["clock_fanout"]:
            problems.append(f"{net} has {loads} loads")
    report.item("clock", problems, f"{len(spare_flops)} spare flop clocks on {len(leaves)} leaf nets of {plan['clock']}, "
                f"to be ungated, driven by a buffer and clocking no macro, at most {max(leaves.values(), default=0)} "
                f"loads a leaf "
                f"(fanout limit {plan['clock_fanout']})")

    problems = []
    for name in spares:
        master = layout.cells[name][0]
        for pin in masters[master]["pins"]:
            if spares[name][1] == "flop" and pin == plan["clock_pin"]:
                continue
            net = layout.net_of.get((name, pin))
            if net is not None and (net in network or layout.uses.get(net) == "CLOCK"):
                problems.append(f"{name}/{pin} is on clock net {net}")
    report.item("clock nets", problems, f"{len(network)} clock nets, to carry no spare pin but the flops' {plan['clock_pin']}")


if __name__ == "__main__":
    sys.exit(main())
