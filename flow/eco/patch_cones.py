#!/usr/bin/env python3
"""Writes the router's edit list for a functional ECO: the fan-in cones of the new and changed
registers, copied from the patched netlist. A cone ends at registers that exist already, ports and
macros, which the released layout holds under the same names; everything inside it is new, with
names of its own. Clock, reset and scan enable pins of new registers go to the net of a register
that shares that net in the patched netlist (a sibling), so that they join the built trees."""

import argparse
import re
import sys

import liberty
import netlist
from cut_registers import register_key, registers

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
TREE_PINS = ("CLK", "RESET_B", "SET_B")
SIBLINGS_KEPT = 200


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, patched, released, cells, prefix):
        self.patched = patched
        self.cells = cells
        self.prefix = prefix
        self.patched_registers = registers(patched, cells)
        self.released_registers = registers(released, cells)
        self.new_keys = set(self.patched_registers) - set(self.released_registers)
        self.drivers = {}
        for instance in patched.instances.values():
            for pin, bits in instance.pins.items():
                if self.direction(instance, pin) == "output":
                    for position, bit in enumerate(bits):
                        self.drivers[bit] = (instance, pin, position)
        self.inputs = set(patched.input_bits())
        self.loads = {}
        for instance in patched.instances.values():
            for pin, bits in instance.pins.items():
                if self.direction(instance, pin) == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((instance, pin))
        self.copied = {}
        self.nets = {}
        self.lines = []
        self.count = 0

    def direction(self, instance, pin):
        cell = self.cells.get(instance.master)
        if cell is None:
            raise SystemExit("patch_cones: no Liberty cell %s" % instance.master)
        return cell.directions.get(pin)

    def pin_bit(self, instance, pin, position):
        bits = instance.pins[pin]
        if len(bits) == 1:
            return pin
        return "%s[%d]" % (pin, len(bits) - 1 - position)

    def is_macro(self, instance):
        return not instance.master.startswith("sg13g2_")

    def new_name(self, kind):
        self.count += 1
        return "%s_%s_%d" % (self.prefix, kind, self.count)

    def copy_register(self, key):
        instance = self.patched_registers[key]
        if key in self.copied:
            return self.copied[key]
        master = SCAN_TWINS.get(instance.master, instance.master)
        self.copied[key] = instance.name
        self.lines.append("eco_cell %s %s" % (tcl_word(instance.name), master))
        return instance.name

    # A reference to the layout's net for a net of the patched netlist
    def reference(self, bit):
        if bit in self.inputs:
            return "port %s" % tcl_word(bit)
        if bit not in self.drivers:
            raise SystemExit("patch_cones: net %s has no driver" % bit)
        instance, pin, position = self.drivers[bit]
        if self.is_macro(instance):
            return "macro %s %s" % (tcl_word(instance.name), tcl_word(self.pin_bit(instance, pin, position)))
        if self.cells[instance.master].sequential:
            key = register_key(instance.name)
            if key in self.new_keys:
                return "new %s" % tcl_word(self.net_of(bit))
            return "register %s %s" % (tcl_word(self.released_registers[key].name), pin)
        return "new %s" % tcl_word(self.copy_gate(instance, bit))

    def net_of(self, bit):
        if bit not in self.nets:
            self.nets[bit] = self.new_name("net")
        return self.nets[bit]

    def copy_gate(self, instance, bit):
        if bit in self.nets:
            return self.nets[bit]
        name = self.new_name("cell")
        outputs = {}
        for pin in instance.pins:
            if self.direction(instance, pin) == "output":
                for output_bit in instance.pins[pin]:
                    outputs[pin] = self.net_of(output_bit)
        self.lines.append("eco_cell %s %s" % (tcl_word(name), instance.master))
        for pin, net in outputs.items():
            self.lines.append("eco_pin %s %s new %s" % (tcl_word(name), pin, tcl_word(net)))
        for pin, bits in instance.pins.items():
            if self.direction(instance, pin) == "input":
                self.lines.append("eco_pin %s %s %s" % (tcl_word(name), pin, self.reference(bits[0])))
        return self.nets[bit]

    def siblings(self, instance, pin):
        bit = instance.pins[pin][0]
        module = instance.name.rsplit(".", 1)[0]
        candidates = []
        for load, load_pin in self.loads.get(bit, []):
            key = register_key(load.name)
            if load_pin == pin and self.cells[load.master].sequential and key not in self.new_keys \
                    and not self.is_macro(load):
                shared = len(_common_prefix(load.name, instance.name))
                candidates.append((-shared, load.name, self.released_registers[key].name))
        if not candidates:
            raise SystemExit("patch_cones: no register shares %s of %s" % (pin, instance.name))
        return [name for _, _, name in sorted(candidates)[:SIBLINGS_KEPT]]

    def add_new_register(self, key):
        instance = self.patched_registers[key]
        name = self.copy_register(key)
        for pin, bits in instance.pins.items():
            if self.direction(instance, pin) == "output":
                self.lines.append("eco_pin %s %s new %s" % (tcl_word(name), pin, tcl_word(self.net_of(bits[0]))))
        for pin, bits in instance.pins.items():
            if self.direction(instance, pin) != "input":
                continue
            if pin in TREE_PINS:
                siblings = self.siblings(instance, pin)
                self.lines.append("eco_pin %s %s sibling %s {%s}" % (tcl_word(name), pin, pin, " ".join(tcl_word(s) for s in siblings)))
            else:
                self.lines.append("eco_pin %s %s %s" % (tcl_word(name), pin, self.reference(bits[0])))
        if instance.master in SCAN_TWINS:
            siblings = self.siblings(instance, "CLK")
            self.lines.append("eco_scan %s {%s}" % (tcl_word(name), " ".join(tcl_word(s) for s in siblings)))

    def rewire_register(self, key, pins):
        instance = self.patched_registers[key]
        released = self.released_registers[key].name
        for pin in pins:
            if pin in TREE_PINS:
                raise SystemExit("patch_cones: %s changed at %s, which this script does not rewire" % (key, pin))
            self.lines.append("eco_rewire %s %s %s" % (tcl_word(released), pin, self.reference(instance.pins[pin][0])))


def _common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="the released synthesized netlist, for register names")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--changes", required=True, help="lines: new KEY, or changed KEY PIN")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = liberty.read(arguments.liberty)
    patch = Patch(netlist.read(arguments.patched), netlist.read(arguments.released), cells, arguments.prefix)
    new, changed = [], {}
    for line in open(arguments.changes):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "new":
            new.append(words[1])
        elif words[0] == "changed":
            changed.setdefault(words[1], []).append(words[2])
        elif words[0] == "removed":
            raise SystemExit("patch_cones: a removed register (%s) is not handled" % words[1])
        elif words[0] == "output":
            raise SystemExit("patch_cones: a changed output (%s) is not handled" % words[1])
        elif words[0] != "paired":
            raise SystemExit("patch_cones: cannot read %r" % line)
    for key in new:
        if key not in patch.new_keys:
            raise SystemExit("patch_cones: %s is listed as new but exists in the released netlist" % key)
        patch.add_new_register(key)
    for key, pins in sorted(changed.items()):
        patch.rewire_register(key, pins)

    gates = sum(1 for line in patch.lines if line.startswith("eco_cell") and "_cell_" in line)
    with open(arguments.output, "w") as handle:
        handle.write("# Edit list of a functional ECO, written by flow/eco/patch_cones.py from %s\n" % arguments.patched)
        handle.write("# %d new registers, %d changed, %d gates copied\n" % (len(new), len(changed), gates))
        handle.write("\n".join(patch.lines) + "\n")
    print("patch_cones: %d new registers, %d changed registers, %d gates copied, %d nets" %
          (len(new), len(changed), gates, len(patch.nets)))


if __name__ == "__main__":
    main()
