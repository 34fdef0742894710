#!/usr/bin/env python3
"""Writes the router's edit list for a metal-only ECO, in which spare cells are the only new logic.

The cones of the new and changed registers (and changed outputs) are taken from the patched
netlist as patch_cones.py takes them, but a cone ends as well at every net whose signature the
routed layout already has, so that only logic that is new needs a spare. Each new gate and flop
goes onto the free spare of its function nearest to the layout cells it connects to, and a gate
whose function no spare has is first built from spare functions by the rules below. Every new flop
joins the nearest scan chain of its clock."""

import argparse
import os
import re
from collections import defaultdict

import liberty
import netlist
from cut_registers import register_key, registers
from patch_cones import SCAN_TWINS, TREE_PINS, tcl_word
from signatures import Signatures, compile_function

SCAN_PINS = ("SCD", "SCE")

# A new flop's scan enable joins the net of a flop within this distance, in um, that has room for
# one more load. Only where none has room does a spare buffer take a load off the nearest one's net.
ENABLE_REACH = 50.0

# A signature with fewer ones or zeros than this may stand for too many functions, so such a net
# is copied rather than found. A net is found only where the layout has one of the same signature
# and support, since a signature alone can miss a difference that needs many sources to agree.
ENTROPY = 16

# Rules for the approved functions that no spare has. Each part is a function with its inputs, which
# are pins of the gate or earlier parts (numbered from 1), and the last part drives the gate's
# output. A part whose function no spare has either is built by its own rule in turn.
DECOMPOSITIONS = {
    "a21o": [("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", {"A": 1})],
    "and2": [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": 1})],
    "and3": [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": "C"}), ("nor2", {"A": 1, "B": 2})],
    "nand2b": [("inv", {"A": "A_N"}), ("nand2", {"A": 1, "B": "B"})],
    "nand3": [("and2", {"A": "A", "B": "B"}), ("nand2", {"A": 1, "B": "C"})],
    "nand3b": [("nand2", {"A": "B", "B": "C"}), ("nor2", {"A": 1, "B": "A_N"}), ("inv", {"A": 2})],
    "nor2b": [("inv", {"A": "B_N"}), ("nor2", {"A": "A", "B": 1})],
    "nor3": [("or2", {"A": "A", "B": "B"}), ("nor2", {"A": 1, "B": "C"})],
    "or2": [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": 1})],
    "or3": [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": "C"}), ("nand2", {"A": 1, "B": 2})],
    "xnor2": [("xor2", {"A": "A", "B": "B"}), ("inv", {"A": 1})],
}


# Cells of one function differ only in drive. A plain flop takes a scan flop, whose scan pins stay
# tied low.
def function_of(master):
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", SCAN_TWINS.get(master, master)))


# Every rule must give its function's truth table from the Liberty functions of its parts, with
# each input of the gate and each part but the last feeding exactly one part.
def check_decompositions(cells):
    library = {}
    for name, cell in sorted(cells.items()):
        if name.startswith("sg13g2_") and not cell.sequential and len(cell.functions) == 1:
            text = next(iter(cell.functions.values()))
            if text not in ("0", "1"):
                library.setdefault(function_of(name), compile_function(text))

    def evaluate(function, values, depth):
        if depth > len(DECOMPOSITIONS):
            raise SystemExit("map_spares: the rules for %s do not end" % function)
        if function not in DECOMPOSITIONS:
            names, compiled = library[function]
            return compiled(1, *[values[name] for name in names])
        results = []
        for part, connections in DECOMPOSITIONS[function]:
            inputs = {pin: results[source - 1] if isinstance(source, int) else values[source]
                      for pin, source in connections.items()}
            results.append(evaluate(part, inputs, depth + 1))
        return results[-1]

    for function, rule in sorted(DECOMPOSITIONS.items()):
        if function not in library:
            raise SystemExit("map_spares: the rule for %s names a function that no library cell has" % function)
        names = library[function][0]
        sources = [source for _, connections in rule for source in connections.values()]
        for part, connections in rule:
            if part not in library or sorted(connections) != library[part][0]:
                raise SystemExit("map_spares: the rule for %s has a %s part with pins %s" %
                                 (function, part, ", ".join(sorted(connections))))
        if sorted(source for source in sources if not isinstance(source, int)) != names or \
                sorted(source for source in sources if isinstance(source, int)) != list(range(1, len(rule))):
            raise SystemExit("map_spares: the rule for %s does not use each input and part exactly once" % function)
        for row in range(1 << len(names)):
            values = {name: row >> index & 1 for index, name in enumerate(names)}
            if evaluate(function, values, 0) != library[function][1](1, *[values[name] for name in names]):
                raise SystemExit("map_spares: the rule for %s is wrong at %s" %
                                 (function, ", ".join("%s=%d" % entry for entry in sorted(values.items()))))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_centres(path, sizes):
    """Centre of every component of a DEF, in um, by name with its escapes removed"""
    centres = {}
    units = None
    inside = False
    statement = ""
    for line in open(path):
        if units is None:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
        if not inside:
            inside = line.startswith("COMPONENTS ")
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        statement = ""
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    if units is None or not centres:
        raise SystemExit("map_spares: %s holds no placed components" % path)
    return centres


def read_layers(path):
    """Routing layers of every net in a DEF, by name with its escapes removed"""
    layers = {}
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
            layers[name] = set()
        if name is not None:
            layers[name].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text))
    if not layers:
        raise SystemExit("map_spares: %s has no NETS section" % path)
    return layers


# Registers that an earlier metal-only change put on spare flops, from that change's report. On its
# layout such a register has the spare's name, so it is known by the register's name here.
def read_earlier(path):
    aliases = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) < 5 or words[0] == "spare":
            continue
        if words[4] in SCAN_TWINS or words[4] in SCAN_TWINS.values():
            aliases[words[0]] = register_key(words[3])
    return aliases


def read_spares(path):
    spares = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "instance":
            continue
        if len(words) < 5:
            raise SystemExit("map_spares: %s: cannot read %r" % (path, line.rstrip()))
        spares.append({"name": words[0], "master": words[1], "cluster": words[4]})
    if not spares:
        raise SystemExit("map_spares: %s lists no spare" % path)
    return spares


class Item:
    """A new cell of the change: a copied gate, a new register or a buffer of the change's loads."""

    def __init__(self, kind, source, master, net, function=None, part="whole"):
        self.kind = kind
        self.source = source
        self.master = master
        self.function = function or function_of(master)
        self.part = part
        self.net = net
        self.output = None
        self.pins = {}
        self.spare = None
        self.centre = None
        self.sibling = None
        self.stitch = None
        self.passed = []


class Mapper:
    def __init__(self, arguments):
        self.cells = liberty.read(arguments.liberty)
        check_decompositions(self.cells)
        self.limit = arguments.fanout_limit
        self.prefix = arguments.prefix
        self.spare_clock = arguments.spare_clock
        released = netlist.read(arguments.released)
        self.patched = netlist.read(arguments.patched)
        self.layout = netlist.read(arguments.layout)
        self.released_keys = set(registers(released, self.cells))
        self.patched_registers = registers(self.patched, self.cells)
        self.new_keys = set(self.patched_registers) - self.released_keys
        self.aliases = read_earlier(arguments.earlier) if arguments.earlier else {}
        self.layout_registers = {self.layout_key(instance.name): instance
                                 for instance in registers(self.layout, self.cells).values()}

        numbering = {}
        self.patched_signatures = Signatures(self.patched, self.cells, register_key, numbering,
                                             fresh_registers=self.new_keys, tag="patched:")
        self.layout_signatures = Signatures(self.layout, self.cells, self.layout_key, numbering, tag="layout:")
        self.width = self.patched_signatures.width
        self.patched_drivers = self.drivers(self.patched)
        self.layout_drivers = self.drivers(self.layout)
        self.layout_loads = defaultdict(list)
        for instance in self.layout.instances.values():
            for pin, bits in instance.pins.items():
                if self.direction(instance, pin) == "input":
                    for bit in bits:
                        self.layout_loads[bit].append((instance, pin))
        for bit in self.layout.output_bits():
            self.layout_loads[bit].append((None, bit))
        self.index = defaultdict(list)
        for bit, value in self.layout_signatures.values.items():
            if bit in self.layout_drivers or self.layout_signatures.sources.get(bit) == "port":
                self.index[value].append(bit)
        self.patched_loads = defaultdict(list)
        for instance in self.patched.instances.values():
            for pin, bits in instance.pins.items():
                if self.direction(instance, pin) == "input":
                    for bit in bits:
                        self.patched_loads[bit].append((instance, pin))

        self.centres = read_centres(arguments.defs, read_sizes(arguments.lef))
        self.layers = set(arguments.layers or ())
        self.net_layers = read_layers(arguments.defs) if self.layers else {}
        self.spares = read_spares(arguments.spares)
        self.check_spares()

        self.items = []
        self.by_source = {}
        self.buffers = {}
        self.added = defaultdict(int)
        self.rewires = []
        self.moves = []
        self.ports = []
        self.scan_inputs = {}
        self.count = 0
        self.roots = {}
        self.taken = {}

    def layout_key(self, name):
        return self.aliases.get(name, register_key(name))

    def direction(self, instance, pin):
        cell = self.cells.get(instance.master)
        if cell is None:
            raise SystemExit("map_spares: no Liberty cell %s" % instance.master)
        return cell.directions.get(pin)

    def drivers(self, module):
        found = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                if self.direction(instance, pin) == "output":
                    for bit in bits:
                        found[bit] = (instance, pin)
        return found

    # A spare is free while none of its outputs drives a net.
    def check_spares(self):
        self.spare_outputs = {}
        for spare in self.spares:
            instance = self.layout.instances.get(spare["name"])
            if instance is None:
                raise SystemExit("map_spares: spare %s is not in the layout" % spare["name"])
            if instance.master != spare["master"]:
                raise SystemExit("map_spares: spare %s is a %s in the layout, not a %s" %
                                 (spare["name"], instance.master, spare["master"]))
            spare["function"] = function_of(instance.master)
            spare["free"] = not any(instance.pins.get(pin) for pin in self.cells[instance.master].outputs())
            spare["centre"] = self.centres[spare["name"]]
            self.spare_outputs[spare["function"]] = self.cells[instance.master].outputs()[0]

    # An earlier change on the layout may have used the same prefix, so its nets' names are skipped.
    def new_net(self):
        self.count += 1
        while "%s_net_%d" % (self.prefix, self.count) in self.layout_drivers or \
                "%s_net_%d" % (self.prefix, self.count) in self.layout_loads:
            self.count += 1
        return "%s_net_%d" % (self.prefix, self.count)

    def loads(self, bit):
        return len(self.layout_loads.get(bit, [])) + self.added[bit]

    def describe(self, bit):
        if bit in self.patched_drivers:
            instance, pin = self.patched_drivers[bit]
            return "%s (%s/%s, %s)" % (bit, instance.name, pin, instance.master)
        return bit

    # The layout's net for a net of the patched netlist: ("net", name) of the layout, ("new", item)
    # driven by a spare, or ("constant", value)
    def reference(self, bit):
        driver = self.patched_drivers.get(bit)
        if driver is not None:
            instance, pin = driver
            if instance.name in self.by_source:
                return ("new", self.by_source[instance.name])
            key = register_key(instance.name)
            if self.cells[instance.master].sequential and key in self.new_keys:
                return ("new", self.new_register(key))
        constant = self.constant(bit)
        if constant is not None:
            return ("constant", constant)
        value = self.patched_signatures.value(bit)
        ones = bin(value).count("1")
        if ENTROPY <= ones <= self.width - ENTROPY:
            support = self.patched_signatures.support(bit)
            candidates = [name for name in self.index.get(value, [])
                          if self.layout_signatures.support(name) == support]
            if candidates:
                return self.existing(bit, candidates)
        if driver is None:
            raise SystemExit("map_spares: the change reads %s, which the layout has no net for" % bit)
        instance, pin = driver
        cell = self.cells[instance.master]
        if cell.sequential or pin not in cell.functions:
            raise SystemExit("map_spares: the change reads %s, which the layout has no net for" % self.describe(bit))
        return ("new", self.copy_gate(instance))

    # A net that a tie cell or a constant drives
    def constant(self, bit):
        driver = self.patched_drivers.get(bit)
        if driver is not None and self.cells[driver[0].master].functions.get(driver[1]) not in ("0", "1"):
            return None
        value = self.patched_signatures.value(bit)
        if value == 0:
            return 0
        if value == self.patched_signatures.mask:
            return 1
        return None

    # An existing net with room under the fanout limit. Where every one is full, a spare buffer on
    # the first takes the change's loads, and one load of that net moves behind it to make room.
    # Nets that a buffer copies from another come last, since they may lie far off on another path.
    def existing(self, bit, candidates):
        def rank(name):
            driver = self.layout_drivers.get(name)
            copied = driver is not None and self.cells[driver[0].master].functions.get(driver[1]) == "A"
            return (copied, self.loads(name), name)

        value = self.patched_signatures.value(bit)
        candidates = sorted(candidates, key=rank)
        best = candidates[0]
        if self.loads(best) < self.limit:
            self.added[best] += 1
            return ("net", best)
        if self.may_lose(best):
            return ("new", self.buffer(value, best))

        # A full net routed above the change's layers cannot give up a load, so another net of the
        # same function takes the load, or the buffer.
        for name in candidates:
            if self.loads(name) < self.limit:
                self.added[name] += 1
                return ("net", name)
        for name in candidates:
            if self.may_lose(name):
                return ("new", self.buffer(value, name))
        raise SystemExit("map_spares: layout net %s is at the fanout limit of %d and routed above the change's layers, "
                         "and no other net of its function can take a load" % (best, self.limit))

    def buffer(self, key, name):
        buffer = self.buffers.get(key)
        if buffer is None or self.item_loads(buffer) >= self.limit:
            buffer = Item("buffer", "%s(buffer)" % name, "sg13g2_buf_2", self.new_net())
            buffer.output = "X"
            buffer.pins["A"] = ("net", name)
            self.items.append(buffer)
            self.buffers[key] = buffer
            self.moves.append(self.movable_load(name) + (("new", buffer),))
        return buffer

    # A load that can leave a full net for the spare buffer that takes the change's loads there.
    # A scan input is taken first, since it is timed only in the slow shift mode.
    def movable_load(self, name):
        loads = [(instance.name, pin) for instance, pin in self.layout_loads[name]
                 if instance is not None and pin not in TREE_PINS and not instance.name.startswith("spare_")
                 and (instance.name, pin) not in [(move[0], move[1]) for move in self.moves]]
        if not loads:
            raise SystemExit("map_spares: layout net %s is at the fanout limit of %d with no load that can move "
                             "behind a spare buffer" % (name, self.limit))
        return min(loads, key=lambda load: (load[1] != "SCD", load))

    def item_loads(self, item):
        count = sum(1 for other in self.items for ref in other.pins.values() if ref == ("new", item))
        count += sum(1 for _, _, ref in self.rewires + self.moves if ref == ("new", item))
        count += sum(1 for ref in self.scan_inputs.values() if ref == ("new", item))
        return count + sum(1 for _, ref in self.ports if ref == ("new", item))

    def copy_gate(self, instance):
        cell = self.cells[instance.master]
        outputs = [pin for pin in instance.pins if cell.directions.get(pin) == "output" and instance.pins[pin]]
        if len(outputs) != 1:
            raise SystemExit("map_spares: %s (%s) has %d outputs, which no spare can take" %
                             (instance.name, instance.master, len(outputs)))
        inputs = [pin for pin in instance.pins if cell.directions.get(pin) == "input"]
        function = function_of(instance.master)
        if function in self.spare_outputs:
            item = Item("gate", instance.name, instance.master, self.new_net())
            item.output = outputs[0]
            item.pins = {pin: ("pin", pin) for pin in inputs}
            parts = [item]
        else:
            parts = self.parts(instance, function, {pin: ("pin", pin) for pin in inputs}, {pin: pin for pin in inputs})
        self.by_source[instance.name] = parts[-1]
        self.items.extend(parts)
        for pin in inputs:
            bits = instance.pins[pin]
            if not bits:
                raise SystemExit("map_spares: %s has no net on %s" % (instance.name, pin))
            ref = self.reference(bits[0])
            for part in parts:
                for part_pin, part_ref in part.pins.items():
                    if part_ref == ("pin", pin):
                        part.pins[part_pin] = ref
        return parts[-1]

    # The spares that build a gate by its function's rule, the last driving its output. Each is
    # labelled with the function of the gate's pins that it gives.
    def parts(self, instance, function, inputs, labels):
        rule = DECOMPOSITIONS.get(function)
        if rule is None:
            raise SystemExit("map_spares: no spare has the function %s of gate %s (%s), and no rule builds it "
                             "from the spares' functions" % (function, instance.name, instance.master))
        items = []
        results = []
        for part, connections in rule:
            part_inputs = {}
            part_labels = {}
            for pin, source in connections.items():
                if isinstance(source, int):
                    part_inputs[pin] = ("new", results[source - 1])
                    part_labels[pin] = results[source - 1].part
                else:
                    part_inputs[pin] = inputs[source]
                    part_labels[pin] = labels[source]
            if part in self.spare_outputs:
                label = "%s(%s)" % (part, ",".join(part_labels[pin] for pin in connections))
                item = Item("gate", instance.name, instance.master, self.new_net(), part, label)
                item.output = self.spare_outputs[part]
                item.pins = part_inputs
                items.append(item)
            else:
                items.extend(self.parts(instance, part, part_inputs, part_labels))
            results.append(items[-1])
        return items

    def new_register(self, key):
        instance = self.patched_registers[key]
        cell = self.cells[instance.master]
        item = Item("flop", instance.name, instance.master, self.new_net())
        self.by_source[instance.name] = item
        self.items.append(item)
        for pin, bits in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction == "output":
                if cell.functions.get(pin) == "IQ":
                    item.output = pin
                elif bits and self.patched_loads.get(bits[0]):
                    raise SystemExit("map_spares: %s reads %s/%s, which a spare flop does not have" %
                                     (bits[0], instance.name, pin))
                continue
            if direction != "input":
                continue
            # A spare flop already sits on an ungated leaf of the spare clock.
            if pin == "CLK" and bits[0] == self.spare_clock:
                item.pins[pin] = ("keep",)
            elif pin in TREE_PINS:
                item.pins[pin] = ("keep",) if self.constant(bits[0]) == 1 else ("sibling", bits[0])
            elif pin in SCAN_PINS:
                if self.constant(bits[0]) != 0:
                    raise SystemExit("map_spares: new register %s uses %s, and a spare flop's scan pins stay tied low" %
                                     (instance.name, pin))
                item.pins[pin] = ("constant", 0)
            else:
                item.pins[pin] = self.reference(bits[0])
        if item.output is None:
            raise SystemExit("map_spares: new register %s has no plain output" % instance.name)
        return item

    # Cones
    def build(self, changes):
        for key in changes["new"]:
            if key not in self.new_keys:
                raise SystemExit("map_spares: %s is listed as new but exists in the released netlist" % key)
            if self.patched_registers[key].name not in self.by_source:
                self.new_register(key)
        for key, pins in sorted(changes["changed"].items()):
            if key not in self.layout_registers:
                raise SystemExit("map_spares: changed register %s is not in the layout" % key)
            patched = self.patched_registers[key]
            for pin in pins:
                if pin in TREE_PINS:
                    raise SystemExit("map_spares: %s changed at %s, which this stage does not rewire" % (key, pin))
                self.rewires.append((self.layout_registers[key].name, pin, self.reference(patched.pins[pin][0])))
        for port in changes["output"]:
            if port not in self.patched.output_bits():
                raise SystemExit("map_spares: changed output %s is not a port" % port)
            self.ports.append((port, self.reference(port)))
        for name, pin, ref in self.rewires:
            if ref[0] == "constant":
                raise SystemExit("map_spares: %s/%s becomes constant, which needs a tie cell" % (name, pin))
        self.check_loads()

    def check_loads(self):
        for item in self.items:
            if self.item_loads(item) > self.limit:
                raise SystemExit("map_spares: the spare for %s would drive %d loads, over the limit of %d" %
                                 (item.source, self.item_loads(item), self.limit))

    # Placement: each item takes the nearest free spare of its function to the mean of the layout
    # cells it connects to, and of the spares already chosen for its neighbours in the change.
    def neighbours(self, item):
        fixed = []
        linked = []
        for ref in item.pins.values():
            if ref[0] == "net":
                driver = self.layout_drivers.get(ref[1])
                if driver is not None and driver[0].name in self.centres:
                    fixed.append(self.centres[driver[0].name])
            elif ref[0] == "new":
                linked.append(ref[1])
        for other in self.items:
            if other is not item and ("new", item) in other.pins.values():
                linked.append(other)
        for name, _, ref in self.rewires + self.moves:
            if ref == ("new", item):
                fixed.append(self.centres[name])
        return fixed, linked

    def place(self):
        waiting = [item for item in self.items if item.spare is None]
        while waiting:
            best = None
            for item in waiting:
                fixed, linked = self.neighbours(item)
                points = fixed + [other.spare["centre"] for other in linked if other.spare is not None]
                rank = (len(points), len(fixed))
                if points and (best is None or rank > best[0]):
                    best = (rank, item, points)
            if best is None:
                raise SystemExit("map_spares: %s connects to no placed cell" % waiting[0].source)
            _, item, points = best
            item.centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            item.spare = self.nearest(item)
            item.spare["free"] = False
            waiting.remove(item)

    # Spares of the item's function that an earlier change took and that lie nearer than the chosen one
    # are kept with the item for the report. They are looked up in the layout, since the spare list
    # may leave out spares that can no longer be taken.
    def taken_spares(self, function):
        if function not in self.taken:
            self.taken[function] = []
            for instance in self.layout.instances.values():
                cell = self.cells.get(instance.master)
                if instance.name.startswith("spare_") and function_of(instance.master) == function and \
                        instance.name in self.centres and any(instance.pins.get(pin) for pin in cell.outputs()):
                    self.taken[function].append({"name": instance.name, "centre": self.centres[instance.name]})
        return self.taken[function]

    def nearest(self, item):
        kind = [spare for spare in self.spares if spare["function"] == item.function]
        free = [spare for spare in kind if spare["free"]]
        if not free:
            what = "%s %s (%s)" % ("new register" if item.kind == "flop" else "gate", item.source, item.master)
            if not kind:
                raise SystemExit("map_spares: no spare has the function %s of %s" % (item.function, what))
            raise SystemExit("map_spares: every one of the %d %s spares is used, none is left for %s" %
                             (len(kind), item.function, what))
        def rank(spare):
            return (self.distance(spare["centre"], item.centre), spare["name"])

        best = min(free, key=rank)
        item.passed = [spare["name"] for spare in sorted(self.taken_spares(item.function), key=rank) if rank(spare) < rank(best)]
        return best

    # Tree pins of new registers join the net of the nearest register that shares the pin's net in
    # the patched netlist, among those with room under the fanout limit.
    def join_trees(self):
        for item in self.items:
            for pin, ref in item.pins.items():
                if ref[0] != "sibling":
                    continue
                x, y = item.spare["centre"]
                candidates = []
                for load, load_pin in self.patched_loads.get(ref[1], []):
                    key = register_key(load.name)
                    if load_pin != pin or key not in self.layout_registers:
                        continue
                    sibling = self.layout_registers[key]
                    bits = sibling.pins.get(pin)
                    if not bits or sibling.name not in self.centres:
                        continue
                    centre = self.centres[sibling.name]
                    candidates.append((abs(centre[0] - x) + abs(centre[1] - y), sibling.name, bits[0]))
                for _, sibling, net in sorted(candidates):
                    if self.loads(net) < self.limit:
                        self.added[net] += 1
                        item.pins[pin] = ("net", net)
                        item.sibling = sibling
                        break
                else:
                    raise SystemExit("map_spares: no register that shares %s of %s has room on its net" %
                                     (pin, item.source))

    # Scan chains
    # A chain link runs from a register whose Q feeds another flop's scan input directly to that
    # flop. Registers behind a hold buffer on the chain are left alone. Members of a chain are
    # layout instances by name, or new flops.
    def read_chains(self):
        self.scan_next = {}
        self.scan_flops = []
        for instance in self.layout.instances.values():
            bits = instance.pins.get("SCD")
            if not bits or not self.cells[instance.master].sequential or instance.name.startswith("spare_"):
                continue
            self.scan_flops.append(instance)
            driver = self.layout_drivers.get(bits[0])
            if driver is not None and self.cells[driver[0].master].functions.get(driver[1]) == "IQ":
                self.scan_next[driver[0].name] = instance.name

    # The port or net at the root of a clock or scan enable net, through buffers, inverters and
    # clock gates
    def root(self, bit):
        start = bit
        path = []
        while bit not in self.roots:
            path.append(bit)
            driver = self.layout_drivers.get(bit)
            if driver is None or len(path) > 100:
                self.roots[bit] = bit
                break
            instance = driver[0]
            cell = self.cells[instance.master]
            inputs = [pin for pin in instance.pins if cell.directions.get(pin) == "input"]
            if "CLK" in inputs:
                bit = instance.pins["CLK"][0]
            elif len(inputs) == 1 and not cell.sequential:
                bit = instance.pins[inputs[0]][0]
            else:
                self.roots[bit] = bit
                break
        for step in path:
            self.roots[step] = self.roots[bit]
        return self.roots[start]

    def member_name(self, member):
        return member.spare["name"] if isinstance(member, Item) else member

    def member_centre(self, member):
        return member.spare["centre"] if isinstance(member, Item) else self.centres.get(member)

    def member_output(self, member):
        return ("new", member) if isinstance(member, Item) else ("net", self.layout.instances[member].pins["Q"][0])

    # The layout net on a member's clock or scan enable pin
    def member_net(self, member, pin):
        if not isinstance(member, Item):
            return self.layout.instances[member].pins[pin][0]
        ref = member.pins[pin]
        if ref == ("keep",):
            return self.layout.instances[member.spare["name"]].pins[pin][0]
        if ref[0] == "new":
            return ref[1].pins["A"][1]
        return ref[1]

    # A net that loses a pin is routed again whole, which a net with wires above the change's
    # layers cannot be.
    def may_lose(self, net):
        return not self.layers or not self.net_layers.get(net, set()) - self.layers

    def distance(self, first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # Each new flop goes in after the nearest chain member on its clock, so that it takes that
    # member's Q on its scan input and hands its own Q on to the member's successor.
    def stitch_scan(self):
        self.read_chains()
        for item in [item for item in self.items if item.kind == "flop"]:
            centre = item.spare["centre"]
            clock = self.root(self.member_net(item, "CLK"))
            candidates = []
            for member in self.scan_next:
                place = self.member_centre(member)
                output = self.member_output(member)
                if place is not None and self.root(self.member_net(member, "CLK")) == clock and \
                        (output[0] == "new" or self.may_lose(output[1])):
                    candidates.append((self.distance(place, centre), self.member_name(member), member))
            if not candidates:
                raise SystemExit("map_spares: no register on the %s clock feeds a scan input directly on a net "
                                 "that the change may route again, so new register %s joins no scan chain" %
                                 (clock, item.source))
            _, _, before = min(candidates, key=lambda candidate: candidate[:2])
            successor = self.scan_next[before]
            item.pins["SCD"] = self.member_output(before)
            if isinstance(successor, Item):
                successor.pins["SCD"] = ("new", item)
            else:
                self.scan_inputs[successor] = ("new", item)
            self.scan_next[before] = item
            self.scan_next[item] = successor
            item.pins["SCE"] = self.enable(item, self.root(self.member_net(before, "SCE")))
            enable = item.pins["SCE"][1].net if item.pins["SCE"][0] == "new" else item.pins["SCE"][1]
            successor_centre = self.member_centre(successor)
            item.stitch = (self.member_name(before), self.member_name(successor), enable,
                           self.distance(self.member_centre(before), centre), self.distance(centre, successor_centre),
                           self.distance(self.member_centre(before), successor_centre))
            print("map_spares: scan: %s on %s follows %s, ahead of %s, enable %s; hops %.1f um and %.1f um, "
                  "where the chain had %.1f um" % ((item.source, item.spare["name"]) + item.stitch))

    def enable(self, item, root):
        centre = item.spare["centre"]
        nearby = []
        for flop in self.scan_flops:
            net = flop.pins["SCE"][0]
            if flop.name in self.centres and self.root(net) == root:
                nearby.append((self.distance(self.centres[flop.name], centre), flop.name, net))
        if not nearby:
            raise SystemExit("map_spares: no flop's scan enable comes from %s, the chain's for new register %s" %
                             (root, item.source))
        nearby.sort()
        for distance, _, net in nearby:
            if distance > ENABLE_REACH:
                break
            if self.loads(net) < self.limit:
                self.added[net] += 1
                return ("net", net)
        for _, _, net in nearby:
            if self.may_lose(net):
                return ("new", self.buffer(("enable", net), net))
        raise SystemExit("map_spares: no scan enable net that the change may route again is left for new register %s" %
                         item.source)

    # Edit list
    def connection(self, instance, pin, ref, cluster):
        if ref[0] == "net":
            return "metal_eco_connect %s %s %s" % (tcl_word(instance), pin, tcl_word(ref[1]))
        if ref[0] == "new":
            return "metal_eco_connect %s %s %s new" % (tcl_word(instance), pin, tcl_word(ref[1].net))
        if ref == ("constant", 1):
            return "metal_eco_connect %s %s %s" % (tcl_word(instance), pin, tcl_word("spare_%s_high" % cluster))
        return "metal_eco_keep %s %s" % (tcl_word(instance), pin)

    def write(self, path, report):
        lines = []
        for item in self.items:
            spare = item.spare
            master = self.cells[spare["master"]]
            lines.append("")
            part = "" if item.part == "whole" else ", part %s" % item.part
            lines.append("# %s for %s (%s)%s" % (spare["function"], item.source, item.master, part))
            lines.append("metal_eco_use %s %s" % (tcl_word(spare["name"]), spare["master"]))
            for pin in sorted(master.directions):
                direction = master.directions[pin]
                if direction == "output":
                    if pin == item.output:
                        lines.append("metal_eco_connect %s %s %s new" % (tcl_word(spare["name"]), pin, tcl_word(item.net)))
                    continue
                if direction != "input":
                    continue
                ref = item.pins.get(pin, ("keep",) if item.kind == "flop" and pin in SCAN_PINS else None)
                if ref is None:
                    raise SystemExit("map_spares: %s has pin %s, which %s lacks" % (spare["master"], pin, item.source))
                lines.append(self.connection(spare["name"], pin, ref, spare["cluster"]))
        if self.rewires:
            lines.append("")
            lines.append("# Registers whose next state changed")
        for name, pin, ref in self.rewires:
            lines.append(self.connection(name, pin, ref, None))
        if self.moves:
            lines.append("")
            lines.append("# Loads that leave a full net for a spare buffer")
        for name, pin, ref in self.moves:
            lines.append(self.connection(name, pin, ref, None))
        if self.scan_inputs:
            lines.append("")
            lines.append("# Scan chains: each new flop's successor takes the new flop's Q")
        for item in self.items:
            if item.stitch is not None:
                lines.append("# %s follows %s, ahead of %s" % (item.spare["name"], item.stitch[0], item.stitch[1]))
        for name, ref in self.scan_inputs.items():
            lines.append(self.connection(name, "SCD", ref, None))
        if self.ports:
            lines.append("")
            lines.append("# Outputs")
        for port, ref in self.ports:
            if ref[0] == "net":
                lines.append("metal_eco_port %s %s" % (tcl_word(port), tcl_word(ref[1])))
            elif ref[0] == "new":
                lines.append("metal_eco_port %s %s new" % (tcl_word(port), tcl_word(ref[1].net)))
            else:
                raise SystemExit("map_spares: output %s becomes constant, which needs a tie cell" % port)
        with open(path, "w") as handle:
            handle.write("# Edit list of a metal-only ECO, written by flow/eco/map_spares.py\n")
            handle.write("# %d spares used, %d register pins and %d outputs rewired, %d loads moved\n" %
                         (len(self.items), len(self.rewires), len(self.ports), len(self.moves)))
            handle.write("\n".join(lines) + "\n")
        with open(report, "w") as handle:
            handle.write("spare\tmaster\tfunction\tfor\tfor_master\tx_um\ty_um\tdistance_um\tpart"
                         "\tscan_previous\tscan_next\tscan_enable\thop_in_um\thop_out_um\tnearer_taken\n")
            for item in self.items:
                spare = item.spare
                x, y = spare["centre"]
                distance = abs(x - item.centre[0]) + abs(y - item.centre[1])
                stitch = "-\t-\t-\t-\t-" if item.stitch is None else "%s\t%s\t%s\t%.1f\t%.1f" % item.stitch[:5]
                handle.write("%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.1f\t%s\t%s\t%s\n" % (spare["name"], spare["master"],
                             spare["function"], item.source, item.master, x, y, distance, item.part, stitch,
                             ",".join(item.passed) or "-"))


def read_changes(path):
    changes = {"new": [], "changed": {}, "output": []}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "paired":
            continue
        if words[0] == "new":
            changes["new"].append(words[1])
        elif words[0] == "changed":
            changes["changed"].setdefault(words[1], []).append(words[2])
        elif words[0] == "output":
            changes["output"].append(words[1])
        elif words[0] == "removed":
            raise SystemExit("map_spares: the change removes register %s, which a metal-only change cannot" % words[1])
        else:
            raise SystemExit("map_spares: cannot read %r" % line)
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the sizes of the cells")
    parser.add_argument("--released", required=True, help="the released synthesized netlist, for register names")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--changes", required=True, help="lines: new KEY, changed KEY PIN or output PORT")
    parser.add_argument("--layout", required=True, help="the routed layout's netlist")
    parser.add_argument("--def", dest="defs", required=True, help="the routed layout's DEF, for the cells' places")
    parser.add_argument("--spares", required=True, help="spare list: instance, master, x_um, y_um, cluster")
    parser.add_argument("--spare-clock", required=True, help="the clock port whose tree the spare flops sit on")
    parser.add_argument("--fanout-limit", type=int, required=True)
    parser.add_argument("--layers", nargs="+", help="the layers that the change may route; a net routed above "
                        "them keeps every pin")
    parser.add_argument("--earlier", help="the report of the metal-only change that the layout was made by, if any; "
                        "by default map/spares.tsv in the folder above the DEF's, where there is one")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.earlier is None:
        report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(arguments.defs))), "map", "spares.tsv")
        if os.path.exists(report):
            arguments.earlier = report

    mapper = Mapper(arguments)
    if mapper.aliases:
        print("map_spares: %d registers on spare flops of an earlier change, from %s: %s" % (
            len(mapper.aliases), arguments.earlier, ", ".join("%s on %s" % (key, spare) for spare, key in sorted(mapper.aliases.items()))))
    if mapper.patched_signatures.loops or mapper.layout_signatures.loops:
        raise SystemExit("map_spares: combinational loops through %s" %
                         ", ".join((mapper.patched_signatures.loops + mapper.layout_signatures.loops)[:5]))
    mapper.build(read_changes(arguments.changes))
    if not mapper.items and not mapper.rewires and not mapper.ports:
        raise SystemExit("map_spares: the change touches nothing")
    mapper.place()
    mapper.join_trees()
    mapper.stitch_scan()
    mapper.place()
    mapper.check_loads()
    mapper.write(arguments.output, arguments.report)
    free = defaultdict(int)
    for spare in mapper.spares:
        free[spare["function"]] += spare["free"]
    print("map_spares: %d spares used (%s), %d register pins and %d outputs rewired, %d loads moved; free now %s" % (
        len(mapper.items), ", ".join(sorted("%s %s" % (item.function, item.spare["name"]) for item in mapper.items)),
        len(mapper.rewires), len(mapper.ports), len(mapper.moves),
        ", ".join("%s %d" % entry for entry in sorted(free.items()))))


if __name__ == "__main__":
    main()
