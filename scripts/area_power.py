#!/usr/bin/env python3
"""Where one level's cells, area and power go, from its stage netlists and its sign-off run."""

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys

FANOUT_LIMIT = 8
POWER_TOLERANCE = 0.01
AREA_TOLERANCE = 1e-4

ADDED_CLASSES = [
    "tie cells",
    "repair buffers",
    "clock buffers",
    "hold buffers",
    "port buffers",
    "antenna diodes",
    "spares",
    "functional ECO",
    "other",
]

CLASS_RULES = {
    "tie cells": "a tie cell (Liberty function 0 or 1) that synthesis did not write and that is not a spare",
    "repair buffers": "a buffer or inverter off the clock network named rebufferN, fanoutN, load_slewN, "
                      "max_capN, max_lengthN, splitN or wireN, the names of the router's design and timing "
                      "repair",
    "clock buffers": "a buffer, inverter or clock gate that the layout added on the clock network, which is "
                     "traced from the clock ports through buffers, inverters and clock gates to the clock "
                     "pins of flops and macros (the router names them clkbuf_*, the top's trunk clock_*)",
    "hold buffers": "a cell named holdN, which only the router's hold repair writes",
    "port buffers": "a buffer named inputN or outputN, from the router's buffer_ports",
    "antenna diodes": "a cell of LEF class CORE ANTENNACELL",
    "spares": "a cell named spare_*, the tie cells of the spare clusters included",
    "functional ECO": "a cell that a functional ECO stage (given with --eco-stage) wrote",
    "other": "any other cell that synthesis did not write, such as gates that setup repair rebuilt (remapN)",
}

REPAIR_NAME = re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+$")
HOLD_NAME = re.compile(r"hold\d+$")
PORT_NAME = re.compile(r"(input|output)\d+$")
SYNTH_NAME = re.compile(r"_\d+_$")
RESET_PIN = re.compile(r"RESET|rst", re.I)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file: {path}")
    return path


# LEF: sizes, classes and pin directions

def read_lef(path, macros):
    macro = None
    pin = None
    for number, line in enumerate(open(need_file(path)), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "class": "", "size": None, "pins": {}}
            macros[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro["name"]:
                macro = None
        elif words[0] == "CLASS" and pin is None and not macro["class"]:
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed SIZE line")
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = "INOUT"
        elif words[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin] = words[1]


# Liberty: what each standard cell does

def liberty_groups(path):
    text = open(need_file(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return items
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                end = tokens.index(";", position)
                items.append((name, " ".join(tokens[position + 1:end]).strip('"'), None))
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
            else:
                fail(f"{path}: unparsed Liberty text near '{name} {tokens[position]}'")
        return items

    return group()


def read_liberty(path):
    library = [item for item in liberty_groups(path) if item[0] == "library"]
    if not library:
        fail(f"{path}: no library group")
    cells = {}
    for name, arguments, body in library[0][2]:
        if name != "cell" or body is None:
            continue
        cell = {"kind": "logic", "pins": {}, "clock_pins": [], "functions": {}}
        gate = False
        storage = None
        for key, value, inner in body:
            if key == "clock_gating_integrated_cell":
                gate = True
            elif key in ("ff", "latch") and inner is not None:
                storage = key
            elif key == "pin" and inner is not None:
                attributes = {k: v for k, v, i in inner if i is None}
                pin = value[0]
                cell["pins"][pin] = attributes.get("direction", "internal")
                if attributes.get("clock") == "true":
                    cell["clock_pins"].append(pin)
                if "function" in attributes:
                    cell["functions"][pin] = attributes["function"].replace(" ", "")
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if gate:
            cell["kind"] = "clock gate"
        elif storage == "ff":
            cell["kind"] = "flop"
        elif storage == "latch":
            cell["kind"] = "latch"
        elif not inputs and outputs and all(cell["functions"].get(pin) in ("0", "1") for pin in outputs):
            cell["kind"] = "tie"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0], "")
            single = inputs[0]
            if function in (single, f"({single})"):
                cell["kind"] = "buffer"
            elif function in (f"!{single}", f"!({single})", f"{single}'", f"({single})'"):
                cell["kind"] = "inverter"
        cells[arguments[0]] = cell
    if not cells:
        fail(f"{path}: no cells")
    return cells


# Verilog netlists as synthesis and the router write them

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]|\S")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def split_commas(tokens):
    parts = [[]]
    for token in tokens:
        if token == ",":
            parts.append([])
        else:
            parts[-1].append(token)
    return [part for part in parts if part]


def bit_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, path, connectivity):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        text = open(need_file(path)).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement, connectivity)
                statement = []
            elif token == "endmodule" and not statement:
                continue
            else:
                statement.append(token)
        if statement:
            fail(f"{path}: unparsed text at the end: {' '.join(statement[:12])}")
        if self.module is None:
            fail(f"{path}: no module")

    def statement(self, tokens, connectivity):
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
        head = tokens[0]
        if head == "module":
            if self.module is not None:
                fail(f"{self.path}: more than one module, {tokens[1]} after {self.module}")
            self.module = name_of(tokens[1])
        elif head in ("input", "output", "inout", "wire"):
            self.declaration(head, tokens)
        elif head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                fail(f"{self.path}: unparsed assign: {' '.join(tokens[:12])}")
            self.aliases[name_of(tokens[1])] = name_of(tokens[3])
        elif len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{self.path}: unparsed statement: {' '.join(tokens[:12])}")
        else:
            master, name = tokens[0], name_of(tokens[1])
            if name in self.cells:
                fail(f"{self.path}: instance {name} appears twice")
            self.cells[name] = master
            if connectivity:
                self.pins[name] = self.connections(tokens[3:-1], name)

    def declaration(self, head, tokens):
        rest = tokens[1:]
        width = None
        if rest and rest[0] == "[":
            try:
                close = rest.index("]")
                width = (int(rest[1]), int(rest[3]))
            except (ValueError, IndexError):
                fail(f"{self.path}: unparsed declaration: {' '.join(tokens[:12])}")
            rest = rest[close + 1:]
        for token in rest:
            if token == ",":
                continue
            name = name_of(token)
            if width:
                self.vectors[name] = width
            if head != "wire":
                self.ports[name] = head

    def connections(self, tokens, instance):
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(":
                fail(f"{self.path}: unparsed pin list of {instance}: {' '.join(tokens[position:position + 8])}")
            depth = 0
            end = position + 2
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[tokens[position + 1]] = self.expression(tokens[position + 3:end], instance)
            position = end + 1
        return pins

    def expression(self, tokens, instance):
        if not tokens:
            return []
        if tokens[0] == "{":
            nets = []
            for part in split_commas(tokens[1:-1]):
                nets.extend(self.expression(part, instance))
            return nets
        name = name_of(tokens[0])
        if re.match(r"\d+'", name):
            return [f"constant {name}"]
        if len(tokens) == 1:
            if name in self.vectors:
                return bit_range(name, *self.vectors[name])
            return [name]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            return bit_range(name, int(tokens[2]), int(tokens[4]))
        fail(f"{self.path}: unparsed connection of {instance}: {' '.join(tokens[:12])}")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


class Design:
    """Drivers and loads of every net of one netlist."""

    def __init__(self, netlist, lef, liberty):
        self.netlist = netlist
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        for port, direction in netlist.ports.items():
            bits = bit_range(port, *netlist.vectors[port]) if port in netlist.vectors else [port]
            for net in bits:
                if direction == "input":
                    self.drivers[net] = ("port", port)
                else:
                    self.loads[net].append(("port", port))
        for instance, master in netlist.cells.items():
            macro = lef[master]
            cell = liberty.get(master)
            for pin, nets in netlist.pins[instance].items():
                if len(nets) == 1 and pin in macro["pins"]:
                    bits = [(pin, nets[0])]
                else:
                    bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                for bit, net in bits:
                    net = netlist.resolve(net)
                    if cell is not None and bit in cell["pins"]:
                        direction = cell["pins"][bit].upper()
                    else:
                        direction = macro["pins"].get(bit)
                    if direction is None:
                        fail(f"{netlist.path}: {master} has no pin {bit} ({instance})")
                    if direction == "OUTPUT":
                        self.drivers[net] = (instance, bit)
                        self.outputs[instance].append((bit, net))
                    else:
                        self.loads[net].append((instance, bit))
                        self.inputs[instance][bit] = net


# Report tables

def table(headers, rows):
    cells = [[str(header) for header in headers]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def count(value):
    return f"{value:,}"


def um2(value):
    return f"{value:,.1f}"


def mw(value):
    return f"{value * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


# Sign-off files

def read_report(signoff):
    path = need_file(os.path.join(signoff, "report.json"))
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError):
        fail(f"{path}: no figures")
    for key in ("power_mw", "placed_cells", "cell_area_um2"):
        if key not in figures:
            fail(f"{path}: no figure {key}")
    return figures


def read_instance_power(path):
    rows = {}
    with open(need_file(path)) as handle:
        if handle.readline() != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n":
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    return rows


class Level:
    def __init__(self, arguments):
        self.arguments = arguments
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
        self.liberty_file = arguments.liberty or os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
        if not os.path.isdir(arguments.build):
            fail(f"missing folder: {arguments.build}")
        if len(arguments.stages) < 2:
            fail("the stage list needs synthesis and at least one layout stage")

        self.lef = {}
        for path in [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + arguments.lef:
            read_lef(path, self.lef)
        self.liberty = read_liberty(self.liberty_file)

        # Sign-off inputs first, so that a bad one stops the run before the long steps
        self.figures = read_report(arguments.signoff)
        self.power_rows = read_instance_power(os.path.join(arguments.signoff, "power", "instances.tsv"))
        self.partitions = {}
        for item in arguments.partition:
            master, _, folder = item.partition("=")
            self.partitions[master] = read_report(folder)["power_mw"] * 1e-3

        # Stage netlists
        self.stages = []
        self.netlists = []
        for index, item in enumerate(arguments.stages):
            label, _, path = item.rpartition("=")
            path = path if os.path.isabs(path) else os.path.join(arguments.build, path)
            netlist = Netlist(path, connectivity=index in (0, len(arguments.stages) - 1))
            if not label:
                stem = os.path.splitext(os.path.basename(path))[0]
                label = os.path.basename(os.path.dirname(path)) if stem == netlist.module else stem
            self.stages.append(label)
            self.netlists.append(netlist)
        if len(set(self.stages)) != len(self.stages):
            fail(f"stage labels repeat: {' '.join(self.stages)}")
        for label in arguments.eco_stage:
            if label not in self.stages:
                fail(f"--eco-stage {label} is not a stage label")
        for netlist in self.netlists:
            for master in set(netlist.cells.values()):
                if master not in self.lef:
                    fail(f"{netlist.path}: no LEF for {master}")
                if master not in self.liberty and not self.is_macro(master) and not self.is_fill(master):
                    fail(f"{netlist.path}: no Liberty for {master}")
        self.synth = self.netlists[0]
        self.final = self.netlists[-1]
        self.level = arguments.level or self.final.module
        self.synth_design = Design(self.synth, self.lef, self.liberty)
        self.final_design = Design(self.final, self.lef, self.liberty)

        self.trace_clock()
        self.classify()

        self.standard = [name for name, master in self.final.cells.items()
                         if not self.is_fill(master) and not self.is_macro(master)]
        self.final_area = sum(self.area(name) for name in self.standard)
        if len(self.standard) != self.figures["placed_cells"]:
            fail(f"{len(self.standard)} placed cells in the final netlist, "
                 f"sign-off counts {self.figures['placed_cells']}")
        if abs(self.final_area - self.figures["cell_area_um2"]) > AREA_TOLERANCE * self.figures["cell_area_um2"]:
            fail(f"{self.final_area:.1f} um2 of cells in the final netlist, "
                 f"sign-off gives {self.figures['cell_area_um2']:.1f}")

    def kind(self, master):
        return self.liberty[master]["kind"] if master in self.liberty else "macro"

    def is_fill(self, master):
        return self.lef[master]["class"] == "CORE SPACER"

    def is_macro(self, master):
        return self.lef[master]["class"].startswith("BLOCK")

    def master_area(self, master):
        size = self.lef[master]["size"]
        if size is None:
            fail(f"LEF gives no size for {master}")
        return size[0] * size[1]

    def area(self, name, netlist=None):
        return self.master_area((netlist or self.final).cells[name])

    # Clock network of the final netlist

    def trace_clock(self):
        design = self.final_design
        cells = self.final.cells
        liberty = self.liberty

        # Roots: ports above the flops' and gates' clock pins
        roots = set()
        for instance, master in cells.items():
            if self.kind(master) not in ("flop", "latch", "clock gate"):
                continue
            for pin in liberty[master]["clock_pins"]:
                net = design.inputs[instance].get(pin)
                while net in design.drivers:
                    driver = design.drivers[net][0]
                    if driver == "port":
                        roots.add(net)
                        break
                    kind = self.kind(cells[driver])
                    if kind in ("buffer", "inverter"):
                        net = next(iter(design.inputs[driver].values()), None)
                    elif kind == "clock gate":
                        net = design.inputs[driver].get(liberty[cells[driver]]["clock_pins"][0])
                    else:
                        break
        if not roots:
            fail("no clock port reaches a flop")

        # Forward from the roots
        self.roots = sorted(roots)
        self.members = {}
        self.sinks = []
        self.strays = []
        self.diodes = []
        stack = [(net, None) for net in self.roots]
        seen = set()
        while stack:
            net, parent = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance == "port":
                    continue
                master = cells[instance]
                kind = self.kind(master)
                clock_pin = kind != "macro" and pin in liberty[master]["clock_pins"]
                if kind in ("buffer", "inverter") or (kind == "clock gate" and clock_pin):
                    self.members[instance] = parent
                    for _, output in design.outputs[instance]:
                        stack.append((output, instance))
                elif (kind in ("flop", "latch") and clock_pin) or kind == "macro":
                    self.sinks.append((instance, pin, parent, net))
                elif self.lef[master]["class"] == "CORE ANTENNACELL":
                    self.diodes.append(instance)
                else:
                    self.strays.append((instance, pin, net))

    # Classes of the final netlist's cells

    def classify(self):
        synth = self.synth
        self.added_at = {}
        self.classes = {}
        eco = set(self.arguments.eco_stage)
        for name, master in self.final.cells.items():
            if self.is_fill(master):
                continue
            kind = self.kind(master)
            if name in synth.cells:
                self.classes[name] = {"macro": "macros", "flop": "registers", "latch": "registers",
                                      "clock gate": "clock gates"}.get(kind, "logic")
                continue

            # The stage that last added the cell
            index = len(self.netlists) - 1
            while index > 1 and name in self.netlists[index - 1].cells:
                index -= 1
            stage = self.added_at[name] = self.stages[index]

            if name.startswith("spare_"):
                cls = "spares"
            elif stage in eco:
                cls = "functional ECO"
            elif self.lef[master]["class"] == "CORE ANTENNACELL":
                cls = "antenna diodes"
            elif kind == "tie":
                cls = "tie cells"
            elif name in self.members:
                cls = "clock buffers"
            elif HOLD_NAME.match(name):
                cls = "hold buffers"
            elif PORT_NAME.match(name) and kind in ("buffer", "inverter"):
                cls = "port buffers"
            elif REPAIR_NAME.match(name) and kind in ("buffer", "inverter"):
                cls = "repair buffers"
            elif kind == "macro":
                fail(f"macro {name} ({master}) is not in the synthesized netlist")
            else:
                cls = "other"
            self.classes[name] = cls
        self.by_class = collections.defaultdict(list)
        for name, cls in self.classes.items():
            self.by_class[cls].append(name)

        # Spares that an ECO took: an input that no tie cell drives
        self.used_spares = set()
        design = self.final_design
        for name in self.by_class.get("spares", []):
            master = self.final.cells[name]
            if self.kind(master) == "tie":
                continue
            for pin, net in design.inputs[name].items():
                driver = design.drivers.get(net, ("port",))[0]
                if pin not in self.liberty[master]["clock_pins"] and \
                        (driver == "port" or self.kind(self.final.cells[driver]) != "tie"):
                    self.used_spares.add(name)
                    break
        self.spare_flops = {name for name in self.by_class.get("spares", [])
                            if self.kind(self.final.cells[name]) == "flop" and name not in self.used_spares}

    # a. Synthesis by unit

    def units(self):
        design = self.synth_design
        cells = self.synth.cells
        units = {}
        for name, master in cells.items():
            if "." in name:
                units[name] = name.split(".")[0]
            elif not SYNTH_NAME.match(name):
                units[name] = name if self.is_macro(master) else self.level

        # Gates without a hierarchical name: their output net's name, else the
        # unit of most of their loads, else of their drivers
        pending = [name for name in cells if name not in units]
        for name in pending:
            for _, net in design.outputs[name]:
                if "." in net and not net.startswith("constant"):
                    units[name] = net.split(".")[0]
                    break
        for side in ("loads", "drivers"):
            changed = True
            while changed:
                changed = False
                for name in pending:
                    if name in units:
                        continue
                    votes = collections.Counter()
                    if side == "loads":
                        for _, net in design.outputs[name]:
                            votes.update(units[load] for load, _ in design.loads.get(net, []) if load in units)
                    else:
                        for net in design.inputs[name].values():
                            driver = design.drivers.get(net, ("port",))[0]
                            if driver in units:
                                votes[units[driver]] += 1
                    if votes:
                        units[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
                        changed = True
        for name in pending:
            units.setdefault(name, self.level)
        return units

    def section_units(self, out):
        units = self.units()
        rows = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0])
        for name, master in self.synth.cells.items():
            row = rows[units[name]]
            if self.is_macro(master):
                row[4] += 1
                continue
            kind = self.kind(master)
            row[0] += 1
            row[1] += kind in ("flop", "latch")
            row[2] += kind == "clock gate"
            row[3] += self.master_area(master)
        self.synth_cells = sum(row[0] for row in rows.values())
        self.synth_area = sum(row[3] for row in rows.values())
        lines = []
        for unit, row in sorted(rows.items(), key=lambda item: (-item[1][3], item[0])):
            lines.append([unit, count(row[0]), count(row[1]), count(row[2]), um2(row[3]),
                          percent(row[3], self.synth_area), count(row[4]) if row[4] else ""])
        totals = [sum(row[index] for row in rows.values()) for index in range(5)]
        lines.append(["total", count(totals[0]), count(totals[1]), count(totals[2]), um2(totals[3]), "100.0",
                      count(totals[4]) if totals[4] else ""])
        out.append("\na. Synthesized cells by unit\n")
        out.append(table(["unit", "cells", "registers", "clock gates", "area (um2)", "% of area", "macros"], lines))
        out.append("\nA cell belongs to the unit of its first-level instance name, and registers of the level "
                   "itself count as the level. Synthesis names most gates _N_, without hierarchy: such a gate "
                   "goes to the unit in its output net's name, else to the unit of most of its loads, else of "
                   "its drivers. Macros are counted apart from the standard cells.")

    def section_fanout(self, out):
        design = self.synth_design
        cells = self.synth.cells
        wide = []
        for net, loads in design.loads.items():
            pins = [(instance, pin) for instance, pin in loads if instance != "port"]
            if len(pins) <= FANOUT_LIMIT:
                continue
            driver = design.drivers.get(net, ("port",))[0]
            clock = sum(1 for instance, pin in pins if self.kind(cells[instance]) != "macro"
                        and pin in self.liberty[cells[instance]]["clock_pins"])
            if driver != "port" and self.kind(cells[driver]) == "tie":
                kind = "constant"
            elif clock > len(pins) / 2:
                kind = "clock"
            elif sum(1 for _, pin in pins if RESET_PIN.search(pin)) > len(pins) / 2:
                kind = "reset"
            else:
                kind = "data and enables"
            wide.append((net, len(pins), kind))
        wide.sort(key=lambda row: (-row[1], row[0]))
        kinds = collections.OrderedDict()
        for _, loads, kind in wide:
            entry = kinds.setdefault(kind, [0, 0, 0])
            entry[0] += 1
            entry[1] += loads
            entry[2] += math.ceil((loads - FANOUT_LIMIT) / (FANOUT_LIMIT - 1))
        out.append(f"\nNets of the synthesized netlist with more than {FANOUT_LIMIT} cell loads: {count(len(wide))}.\n")
        out.append(table(["kind", "nets", "loads", f"buffers for trees of {FANOUT_LIMIT}"],
                         [[kind, count(v[0]), count(v[1]), count(v[2])] for kind, v in kinds.items()]))
        out.append(f"\nThe buffer figure is the least that a tree needs, ceil((loads - {FANOUT_LIMIT}) / "
                   f"{FANOUT_LIMIT - 1}) a net. Widest nets: "
                   + ", ".join(f"{net} ({loads})" for net, loads, _ in wide[:6]) + ".")

    # b. Cells that the layout adds

    def section_added(self, out):
        synth, final = self.synth, self.final
        synth_standard = [name for name, master in synth.cells.items() if not self.is_macro(master)]
        removed = [name for name in synth_standard if name not in final.cells]
        removed_area = sum(self.area(name, synth) for name in removed)
        resized = [name for name in synth_standard if name in final.cells and final.cells[name] != synth.cells[name]]
        scan = {name for name in resized
                if self.kind(synth.cells[name]) == "flop" and self.kind(final.cells[name]) == "flop"
                and "SCD" in self.liberty[final.cells[name]]["pins"]
                and "SCD" not in self.liberty[synth.cells[name]]["pins"]}
        sized = [name for name in resized if name not in scan]

        def change(names):
            return sum(self.area(name) - self.area(name, synth) for name in names)

        rows = []
        added = [0, 0.0]
        for cls in ADDED_CLASSES:
            names = self.by_class.get(cls, [])
            if not names and cls == "functional ECO":
                continue
            area = sum(self.area(name) for name in names)
            added[0] += len(names)
            added[1] += area
            rows.append([cls, count(len(names)), um2(area), percent(area, self.final_area)])
        rows.append(["added in all", count(added[0]), um2(added[1]), percent(added[1], self.final_area)])
        rows.append(["synthesized cells removed", "-" + count(len(removed)), "-" + um2(removed_area),
                     "-" + percent(removed_area, self.final_area)])
        rows.append(["resized (area change)", count(len(sized)), f"{change(sized):+,.1f}",
                     percent(change(sized), self.final_area)])
        rows.append(["scan flops (area change)", count(len(scan)), f"{change(scan):+,.1f}",
                     percent(change(scan), self.final_area)])
        out.append("\nb. Cells that the layout adds, fill cells left out\n")
        out.append(table(["class", "cells", "area (um2)", "% of final area"], rows))

        cells = self.synth_cells + added[0] - len(removed)
        area = self.synth_area + added[1] - removed_area + change(resized)
        if cells != len(self.standard) or abs(area - self.final_area) > 1e-3 * max(self.final_area, 1.0):
            fail(f"the classes add up to {cells} cells and {area:.1f} um2, the final netlist holds "
                 f"{len(self.standard)} and {self.final_area:.1f}")
        out.append(f"\nSynthesis ({count(self.synth_cells)} cells, {um2(self.synth_area)} um2) with the added "
                   "cells, without the removed ones and with the resized and scan-replaced cells at their final "
                   f"masters gives the final {count(len(self.standard))} cells and {um2(self.final_area)} um2. "
                   "A cell that synthesis did not write is classed by the first rule that fits:\n")
        for cls in ADDED_CLASSES:
            if cls != "functional ECO" or self.by_class.get(cls):
                out.append(f"- {cls}: {CLASS_RULES[cls]}.")
        out.append("\nA synthesized cell is resized where its final master differs from synthesis, other than a "
                   "flop that became its scan twin (scan flops).")
        if self.by_class.get("other"):
            names = collections.Counter(re.sub(r"\d+", "N", name.split(".")[-1]) for name in self.by_class["other"])
            out.append("Other cells by name: " + ", ".join(f"{p} {count(c)}" for p, c in names.most_common(8)) + ".")
        if self.by_class.get("spares"):
            out.append(f"Of the spares, {len(self.used_spares)} have an input that no tie cell drives, so an ECO "
                       f"took them: {', '.join(sorted(self.used_spares)) or 'none'}.")

    def section_stages(self, out):
        present = [{name for name, master in netlist.cells.items() if not self.is_fill(master)}
                   for netlist in self.netlists]
        rows = []
        for index in range(1, len(self.netlists)):
            before, after = present[index - 1], present[index]
            netlist = self.netlists[index]
            changed = sum(1 for name in after & before if netlist.cells[name] != self.netlists[index - 1].cells[name])
            area = sum(self.master_area(netlist.cells[name]) for name in after
                       if not self.is_macro(netlist.cells[name]))
            kept = collections.Counter(self.classes[name] for name, stage in self.added_at.items()
                                       if stage == self.stages[index])
            rows.append([self.stages[index], count(len(after - before)), count(len(before - after)), count(changed),
                         um2(area), ", ".join(f"{cls} {count(n)}" for cls, n in kept.most_common()) or "-"])
        out.append("\nStages: the cells that each stage added, removed and gave another master, the standard-cell "
                   "area after it, and the classes of the cells that it added and that the final netlist holds\n")
        out.append(table(["stage", "added", "removed", "remastered", "area (um2)", "kept in the final netlist"],
                         rows))

    def section_clock(self, out):
        final = self.final
        kinds = collections.Counter()
        self.ungated = set()
        for instance, pin, parent, net in self.sinks:
            kind = self.kind(final.cells[instance])
            kinds[kind] += 1
            if kind not in ("flop", "latch"):
                continue
            node = parent
            while node is not None and self.kind(final.cells[node]) != "clock gate":
                node = self.members[node]
            if node is None:
                self.ungated.add(instance)
        gates = [name for name in self.members if self.kind(final.cells[name]) == "clock gate"]
        buffers = [name for name in self.members if self.kind(final.cells[name]) != "clock gate"]
        flops = kinds["flop"] + kinds["latch"]
        real = [name for name in self.ungated if name not in self.spare_flops]
        by_unit = collections.Counter(name.split(".")[0] if "." in name else self.level for name in real)
        out.append(f"\nClock network: roots {', '.join(self.roots)}, {count(len(buffers))} buffers and inverters "
                   f"({um2(sum(self.area(name) for name in buffers))} um2) and {count(len(gates))} clock gates, "
                   "sinks " + ", ".join(f"{count(n)} {kind}" for kind, n in kinds.most_common())
                   + f". Of the {count(flops)} flop clock pins, {count(flops - len(self.ungated))} are behind a "
                   f"clock gate and {count(len(self.ungated))} are not ({count(len(real))} without the unused "
                   "spare flops), by unit: " + ", ".join(f"{unit} {count(n)}" for unit, n in by_unit.most_common())
                   + ".")
        if self.diodes:
            out.append(f"Antenna diodes on clock nets: {count(len(self.diodes))}.")
        if self.strays:
            instance, pin, _ = self.strays[0]
            out.append(f"The clock also reaches {count(len(self.strays))} pins that are not clock pins, such as "
                       f"{instance}/{pin}.")

    def section_registers(self, out):
        design = self.synth_design
        cells = self.synth.cells
        constant = 0
        groups = collections.defaultdict(int)
        for name, master in cells.items():
            if self.kind(master) != "flop":
                continue
            inputs = design.inputs[name]
            data = inputs.get("D")
            driver = design.drivers.get(data, ("port",))[0]
            outputs = {net for _, net in design.outputs[name]}
            if (driver != "port" and self.kind(cells[driver]) == "tie") or data in outputs:
                constant += 1
            groups[tuple(sorted(inputs.items()))] += 1
        twins = sum(n - 1 for n in groups.values() if n > 1)
        out.append(f"\nRegisters of the synthesized netlist with a constant or self-held data input: "
                   f"{count(constant)}. Registers that repeat another one (same data, clock and reset nets): "
                   f"{count(twins)}.")

    # c. Area by class

    def section_area(self, out):
        final = self.final
        missing = [name for name in final.cells if name not in self.power_rows]
        if missing:
            fail(f"instances.tsv lacks {len(missing)} instances of the final netlist, such as {missing[0]}")
        extra = [name for name in self.power_rows if name not in final.cells]
        if extra:
            fail(f"instances.tsv holds {len(extra)} instances that the final netlist lacks, such as {extra[0]}")
        for name, master in final.cells.items():
            if self.power_rows[name][0] != master:
                fail(f"instances.tsv gives {self.power_rows[name][0]} for {name}, the final netlist {master}")
        titles = {"registers": "registers (synthesized)", "logic": "other synthesized logic",
                  "clock gates": "clock gates (synthesized)"}
        rows = []
        for cls in ["registers", "logic", "clock gates"] + ADDED_CLASSES:
            names = self.by_class.get(cls, [])
            if not names and cls in ("functional ECO", "clock gates"):
                continue
            area = sum(self.area(name) for name in names)
            rows.append([titles.get(cls, cls), count(len(names)), um2(area), percent(area, self.final_area),
                         mw(sum(self.power_rows[name][4] for name in names))])
        rows.append(["all standard cells", count(len(self.standard)), um2(self.final_area), "100.0",
                     mw(sum(self.power_rows[name][4] for name in self.standard))])
        macros = [name for name, master in final.cells.items() if self.is_macro(master)]
        if macros:
            rows.append(["macros", count(len(macros)), um2(sum(self.area(name) for name in macros)), "",
                         mw(sum(self.power_rows[name][4] for name in macros))])
        out.append("\nc. Area by class in the final netlist, with the power that sign-off's instances.tsv gives "
                   "each class\n")
        out.append(table(["class", "cells", "area (um2)", "% of cell area", "power (mW)"], rows))
        out.append("\nSynthesized cells are counted at their final masters, and a flop's power here is its whole "
                   "power.")

    # d. Power by group

    def run_timer(self, flops):
        arguments = self.arguments
        signoff = arguments.signoff
        power_folder = os.path.join(signoff, "power")
        spef = need_file(os.path.join(signoff, "parasitics", "typ_1p20V_25C.spef"))
        ports = need_file(os.path.join(power_folder, "ports.sdc"))
        activity = need_file(os.path.join(signoff, "activity", "activity.tcl"))
        macro_libs = sorted(os.path.join(power_folder, name) for name in os.listdir(power_folder)
                            if re.match(r"macro\d+\.lib$", name))
        names = os.path.join(arguments.out, "timer_flops.txt")
        with open(names, "w") as handle:
            handle.write("".join(name + "\n" for name in flops))
        masters = sorted({self.final.cells[name] for name in flops})
        clock_pins = " ".join(f"{master} {{{' '.join(self.liberty[master]['clock_pins'])}}}" for master in masters)
        result = os.path.join(arguments.out, "timer_flops.tsv")
        script = os.path.join(arguments.out, "timer.tcl")
        with open(script, "w") as handle:
            handle.write(f"set libs {{{' '.join([self.liberty_file] + macro_libs)}}}\n"
                         f"set netlist {{{os.path.abspath(self.final.path)}}}\n"
                         f"set top {self.final.module}\n"
                         f"set spef {{{spef}}}\n"
                         f"set ports {{{ports}}}\n"
                         f"set activity {{{activity}}}\n"
                         f"set flop_names {{{names}}}\n"
                         f"set result {{{result}}}\n"
                         f"set clock_pins [dict create {clock_pins}]\n"
                         f"source {{{os.path.join(os.path.dirname(os.path.abspath(__file__)), 'area_power.tcl')}}}\n")
        log = os.path.join(arguments.out, "timer.log")
        with open(log, "w") as handle:
            status = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                     "-exit", script], stdin=subprocess.DEVNULL, stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        if status != 0 or "AREA_POWER DONE" not in open(log).read():
            fail(f"the timer's power run failed, see {log}")
        self.flop_power = {}
        self.net_caps = {}
        for number, line in enumerate(open(result), 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "flop" and len(fields) == 11:
                    self.flop_power[fields[1]] = {"before": [float(v) for v in fields[3:6]],
                                                  "after": [float(v) for v in fields[6:9]],
                                                  "pin_cap": float(fields[10])}
                elif fields[0] == "net" and len(fields) == 4:
                    self.net_caps[fields[1]] = (float(fields[2]), float(fields[3]))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{result}:{number}: unparsed line")
        missing = [name for name in flops if name not in self.flop_power]
        if missing:
            fail(f"the timer gave no power for {len(missing)} flops, such as {missing[0]}")

    def spare_only(self):
        """Clock buffers under which every sink is an unused spare flop."""
        below = collections.defaultdict(lambda: [0, 0])
        for instance, pin, parent, net in self.sinks:
            node = parent
            while node is not None:
                below[node][0] += 1
                below[node][1] += instance in self.spare_flops
                node = self.members[node]
        return {node for node, (sinks, spares) in below.items() if sinks == spares}

    def section_power(self, out):
        final = self.final
        power = {name: row[4] for name, row in self.power_rows.items()}
        flops = [name for name, master in final.cells.items() if self.kind(master) in ("flop", "latch")]
        self.run_timer(flops)
        own = sum(sum(self.flop_power[name]["before"]) for name in flops)
        theirs = sum(power[name] for name in flops)
        if abs(own - theirs) > POWER_TOLERANCE * theirs:
            fail(f"the timer's own run gives the flops {mw(own)} mW, sign-off's instances.tsv {mw(theirs)} mW")

        groups = collections.OrderedDict((group, 0.0) for group in (
            "SRAMs", "hardened partitions", "clock network", "spare flops and their clock", "registers",
            "combinational logic"))
        parts = collections.OrderedDict((part, 0.0) for part in (
            "clock buffers and inverters", "clock gates", "clock pins of gated flops",
            "clock pins of ungated flops", "leaf share of the spare flops"))
        spare_only = self.spare_only()
        for name, master in final.cells.items():
            if master in self.partitions:
                if power[name] != 0.0:
                    fail(f"instances.tsv gives power to the partition {name}, which would count it twice")
                groups["hardened partitions"] += self.partitions[master]
            elif self.is_macro(master):
                groups["SRAMs"] += power[name]
            elif name in self.spare_flops or name in spare_only:
                groups["spare flops and their clock"] += power[name]
            elif name in self.members:
                groups["clock network"] += power[name]
                gate = self.kind(master) == "clock gate"
                parts["clock gates" if gate else "clock buffers and inverters"] += power[name]
            elif name in self.flop_power:
                share = self.flop_power[name]["after"][0]
                groups["clock network"] += share
                groups["registers"] += power[name] - share
                parts["clock pins of ungated flops" if name in self.ungated else "clock pins of gated flops"] += share
            else:
                groups["combinational logic"] += power[name]

        # A spare's part of a leaf's switching power is its clock pin and an
        # even part of the net's wire, over the net's whole capacitance.
        per_net = collections.Counter(net for _, _, _, net in self.sinks)
        leaf = 0.0
        for instance, pin, parent, net in self.sinks:
            if instance not in self.spare_flops or parent is None or parent in spare_only:
                continue
            if net not in self.net_caps:
                fail(f"the timer gave no capacitance for {net}")
            pins, wire = self.net_caps[net]
            leaf += self.power_rows[parent][2] * (self.flop_power[instance]["pin_cap"] + wire / per_net[net]) \
                / (pins + wire)
        groups["clock network"] -= leaf
        groups["spare flops and their clock"] += leaf
        parts["clock buffers and inverters"] -= leaf
        parts["leaf share of the spare flops"] = leaf

        if not self.partitions:
            del groups["hardened partitions"]
        total = sum(groups.values())
        signed = self.figures["power_mw"] * 1e-3
        rows = [[group, mw(value), percent(value, total)] for group, value in groups.items()]
        rows.append(["sum of the groups", mw(total), "100.0"])
        rows.append(["sign-off's power_mw", mw(signed), ""])
        out.append("\nd. Power by group at typical (1.20 V, 25 C) on sign-off's workload\n")
        out.append(table(["group", "power (mW)", "%"], rows))
        out.append("\nThe clock network in parts:\n")
        out.append(table(["part", "power (mW)", "cells"], [
            ["clock buffers and inverters", mw(parts["clock buffers and inverters"]),
             count(sum(1 for n in self.members if self.kind(final.cells[n]) != "clock gate" and n not in spare_only))],
            ["clock gates", mw(parts["clock gates"]),
             count(sum(1 for n in self.members if self.kind(final.cells[n]) == "clock gate"))],
            ["clock pins of gated flops", mw(parts["clock pins of gated flops"]),
             count(sum(1 for n in self.flop_power if n not in self.ungated and n not in self.spare_flops))],
            ["clock pins of ungated flops", mw(parts["clock pins of ungated flops"]),
             count(sum(1 for n in self.ungated if n not in self.spare_flops))],
        ]))
        out.append(
            f"\nThe flops' clock-pin share comes from our own timer run on the final netlist with sign-off's "
            "typical SPEF, port loads and workload activity. Every flop's power is taken once as annotated and "
            "once with the activity of all its pins but the clock set to zero, duty kept, and the internal "
            f"power that is left is the clock pin's. As annotated, the run gives the flops {mw(own)} mW, "
            f"against {mw(theirs)} mW in sign-off's instances.tsv. Unused spare flops count whole, with the "
            f"clock buffers that clock only them ({count(len(spare_only))}) and their part of the leaf buffers' "
            f"switching power ({mw(leaf)} mW, by their pin and an even part of each leaf net's wire). Registers "
            "hold the rest of every other flop's power, and combinational logic every other cell"
            + (", while each hardened partition counts with the power of its own sign-off run."
               if self.partitions else "."))
        if abs(total - signed) > POWER_TOLERANCE * signed:
            fail(f"the groups add up to {mw(total)} mW, sign-off gives {mw(signed)} mW")

    def write_cells(self):
        with open(os.path.join(self.arguments.out, "cells.tsv"), "w") as handle:
            handle.write("instance\tmaster\tclass\tstage\tarea_um2\tpower_w\n")
            for name in sorted(self.classes):
                handle.write(f"{name}\t{self.final.cells[name]}\t{self.classes[name]}\t"
                             f"{self.added_at.get(name, self.stages[0])}\t{self.area(name):.4f}\t"
                             f"{self.power_rows[name][4]:.6e}\n")


def main():
    parser = argparse.ArgumentParser(description="Cells, area and power of one level by unit, class and group.")
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--stages", required=True, nargs="+",
                        help="stage netlists in flow order, synthesis first, each as PATH or LABEL=PATH, "
                             "with PATH absolute or in the build folder")
    parser.add_argument("--signoff", required=True, help="the sign-off folder of the last stage")
    parser.add_argument("--out", required=True, help="folder for the report, the cell table and the timer's files")
    parser.add_argument("--level", help="the level's name in the unit table (default: the module)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros; the cell LEF is always read")
    parser.add_argument("--liberty", help="typical Liberty of the standard cells")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER=SIGNOFF: a hardened partition placed here and its own sign-off folder")
    parser.add_argument("--eco-stage", action="append", default=[],
                        help="label of a stage whose new cells are a functional ECO's logic")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    try:
        os.makedirs(arguments.out, exist_ok=True)
        level = Level(arguments)
        out = [f"Level ``{level.level}``, {len(level.stages)} stages from ``{level.stages[0]}`` to "
               f"``{level.stages[-1]}``: {count(len(level.standard))} placed cells of {um2(level.final_area)} um2 "
               f"(sign-off: {count(level.figures['placed_cells'])}, {um2(level.figures['cell_area_um2'])} um2)."]
        level.section_units(out)
        level.section_fanout(out)
        level.section_added(out)
        level.section_stages(out)
        level.section_clock(out)
        level.section_registers(out)
        level.section_area(out)
        level.section_power(out)
        level.write_cells()
    except Failure as error:
        print(f"area_power: {error}", file=sys.stderr)
        return 1
    report = os.path.join(arguments.out, "area_power.rst")
    with open(report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"\narea_power: wrote {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
