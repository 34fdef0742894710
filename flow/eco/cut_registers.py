#!/usr/bin/env python3
"""Pairs the registers of a released and a patched netlist by name, and writes copies of both in
which every register found on one side only is cut out: its outputs come from a new input port,
which both copies get. The copies can then be compared register by register."""

import argparse
import re

import liberty
import netlist


def register_key(name):
    return name.split("$", 1)[0]


def registers(module, cells):
    found = {}
    for instance in module.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            raise SystemExit("cut_registers: %s: no Liberty cell %s" % (instance.name, instance.master))
        if cell.sequential:
            key = register_key(instance.name)
            if key in found:
                raise SystemExit("cut_registers: two registers named %s" % key)
            found[key] = instance
    return found


def port_name(key, pin):
    return "eco_cut_" + re.sub(r"[^A-Za-z0-9]+", "_", key).strip("_") + "_" + pin


def cut(module, instance, cells, buffer_cell):
    ports = []
    del module.instances[instance.name]
    for pin in cells[instance.master].outputs():
        for index, bit in enumerate(instance.bits(pin)):
            port = port_name(register_key(instance.name), pin) + ("" if index == 0 else "_%d" % index)
            driver = netlist.Instance(buffer_cell, port + "_driver")
            driver.pins = {"A": [port], "X": [bit]}
            module.instances[driver.name] = driver
            ports.append(port)
    return ports


def add_ports(module, ports):
    for port in ports:
        if port not in module.directions:
            module.port_order.append(port)
            module.directions[port] = "input"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--released-out", required=True)
    parser.add_argument("--patched-out", required=True)
    parser.add_argument("--list", required=True, help="register list: new, removed or paired, then the name")
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    arguments = parser.parse_args()

    cells = liberty.read(arguments.liberty)
    released = netlist.read(arguments.released)
    patched = netlist.read(arguments.patched)
    released_registers = registers(released, cells)
    patched_registers = registers(patched, cells)

    new = sorted(set(patched_registers) - set(released_registers))
    removed = sorted(set(released_registers) - set(patched_registers))
    paired = sorted(set(patched_registers) & set(released_registers))
    moved = [key for key in paired if released_registers[key].master.split("_")[1] != patched_registers[key].master.split("_")[1]]
    if moved:
        raise SystemExit("cut_registers: registers that changed kind: %s" % ", ".join(moved[:5]))

    ports = []
    for key in new:
        ports += cut(patched, patched_registers[key], cells, arguments.buffer)
    for key in removed:
        ports += cut(released, released_registers[key], cells, arguments.buffer)
    add_ports(released, ports)
    add_ports(patched, ports)
    netlist.write(released, arguments.released_out, "released netlist with one-sided registers cut to ports")
    netlist.write(patched, arguments.patched_out, "patched netlist with one-sided registers cut to ports")

    with open(arguments.list, "w") as handle:
        for kind, keys in (("new", new), ("removed", removed), ("paired", paired)):
            for key in keys:
                handle.write("%s\t%s\n" % (kind, key))
    print("cut_registers: %d paired, %d new, %d removed; %d ports added" % (len(paired), len(new), len(removed), len(ports)))


if __name__ == "__main__":
    main()
