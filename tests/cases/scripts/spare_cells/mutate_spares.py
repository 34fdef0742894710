#!/usr/bin/env python3
"""Copies a DEF with one spare-cell fault: an input on a functional net, a loaded output, a cluster short of
a cell, two spares on one low tie, spare flops far from every register, a spare flop clocked behind a
clock gate or beside an SRAM, a net line that is not DEF, or a flop and a gate that a fix has wired."""

import re
import sys

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()


def first_spare(function):
    match = re.search(rf"^\s*- (spare_c\d+_{function}\d+) \S+ ", text, re.M)
    if not match:
        sys.exit(f"mutate_spares: no {function} spare in {source}")
    return match.group(1)


def take_pin(text, cell, pin):
    """Removes ( cell pin ) from its net."""
    pattern = re.compile(rf" \( {re.escape(cell)} {pin} \)")
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        sys.exit(f"mutate_spares: {cell}/{pin} is on no net in {source}")
    return text


def recount(text, section, change):
    return re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) + change} ;", text,
                  count=1, flags=re.M)


if fault == "input":
    # The first nand's A leaves its tie net for the D net of the first register that has one.
    cell = first_spare("nand")
    text = take_pin(text, cell, "A")
    net = re.search(r"^    - (\S+) ((?:\( (?!spare_)\S+ \S+ \) )*?)\( (?!spare_)\S+ D \)", text, re.M)
    if not net:
        sys.exit(f"mutate_spares: no register D net in {source}")
    text = text[:net.end()] + f" ( {cell} A )" + text[net.end():]
    print(f"mutate_spares: {cell}/A joined to {net.group(1)}")
elif fault == "output":
    # The first inverter drives the second one's input, which leaves its tie net.
    driver = first_spare("inv")
    load = re.sub(r"\d+$", lambda match: str(int(match.group(0)) + 1), driver)
    text = take_pin(text, load, "A")
    text = re.sub(r"^END NETS", f"    - {driver}_loaded ( {driver} Y ) ( {load} A ) + USE SIGNAL ;\nEND NETS", text,
                  count=1, flags=re.M)
    text = recount(text, "NETS", 1)
    print(f"mutate_spares: {driver}/Y drives {load}/A")
elif fault == "cluster":
    # The first xor is removed with its pins, so that its cluster is one cell short.
    cell = first_spare("xor")
    text, count = re.subn(rf"^\s*- {cell} .*\n", "", text, count=1, flags=re.M)
    text = re.sub(rf" \( {cell} \S+ \)", "", text)
    text = recount(text, "COMPONENTS", -1)
    print(f"mutate_spares: {cell} removed")
elif fault == "shared":
    # The first nor's A leaves its own tie net for that of the first nand of its cluster.
    cell = first_spare("nor")
    text = take_pin(text, cell, "A")
    nand = re.sub(r"_nor\d+$", "_nand0", cell)
    net = re.search(rf"^    - (\S+) [^\n]*?\( {nand} A \)", text, re.M)
    if not net:
        sys.exit(f"mutate_spares: {nand}/A is on no net in {source}")
    text = text[:net.end()] + f" ( {cell} A )" + text[net.end():]
    print(f"mutate_spares: {cell}/A joined to {net.group(1)}")
elif fault == "reach":
    # Every spare flop moves 5 mm to the east, out of reach of every register.
    text, count = re.subn(r"^(\s*- spare_c\d+_flop\d+ \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)",
                          lambda match: f"{match.group(1)}{int(match.group(2)) + 5000000}", text, flags=re.M)
    if count == 0:
        sys.exit(f"mutate_spares: no placed spare flop in {source}")
    print(f"mutate_spares: {count} spare flops moved 5 mm east")
elif fault in ("gated", "macro"):
    # The first spare flop's clock leaves its leaf for the output net of the first clock gate, or for
    # the first net that clocks an SRAM port.
    cell = first_spare("flop")
    text = take_pin(text, cell, "CLK")
    pin = "GCLK" if fault == "gated" else "A_CLK"
    net = re.search(rf"^    - (\S+) .*?\( \S+ {pin} \)", text, re.M)
    if not net:
        sys.exit(f"mutate_spares: no {pin} pin in {source}")
    text = text[:net.end()] + f" ( {cell} CLK )" + text[net.end():]
    print(f"mutate_spares: {cell}/CLK joined to {net.group(1)}")
elif fault == "taken":
    # A fix takes the first xor and the first flop of a cluster: the xor joins the Q nets of two registers
    # and drives the flop's D, and the flop's Q takes over a register's scan input. The fix's mapping is
    # written beside the copy, with the target's name and .tsv.
    flop, xor = first_spare("flop"), first_spare("xor")
    registers = re.findall(r"^\s*- ((?!spare_)\S+) sg13g2_sdfrbpq_1 ", text, re.M)
    if len(registers) < 3:
        sys.exit(f"mutate_spares: fewer than three registers in {source}")

    def join(text, net_of_pin, cell, pin):
        net = re.search(rf"^    - (\S+) [^\n]*?\( {re.escape(net_of_pin[0])} {net_of_pin[1]} \)", text, re.M)
        if not net:
            sys.exit(f"mutate_spares: {net_of_pin[0]}/{net_of_pin[1]} is on no net in {source}")
        return text[:net.end()] + f" ( {cell} {pin} )" + text[net.end():]

    for pin in ("A", "B", "X"):
        if pin != "X":
            text = take_pin(text, xor, pin)
    text = join(text, (registers[0], "Q"), xor, "A")
    text = join(text, (registers[1], "Q"), xor, "B")
    text = take_pin(text, flop, "D")
    text = take_pin(text, registers[2], "SCD")
    text = re.sub(r"^END NETS", f"    - {xor}_out ( {xor} X ) ( {flop} D ) + USE SIGNAL ;\n"
                  f"    - {flop}_q ( {flop} Q ) ( {registers[2]} SCD ) + USE SIGNAL ;\nEND NETS", text, count=1, flags=re.M)
    text = recount(text, "NETS", 2)
    with open(re.sub(r"\.def$", "", target) + ".tsv", "w") as handle:
        handle.write("spare\tmaster\tfunction\tfor\tfor_master\tx_um\ty_um\tdistance_um\n")
        handle.write(f"{flop}\tsg13g2_sdfrbpq_1\tsdfrbpq\tnew_flag\tsg13g2_dfrbpq_1\t0\t0\t0\n")
        handle.write(f"{xor}\tsg13g2_xor2_1\txor2\tnew_gate\tsg13g2_xor2_1\t0\t0\t0\n")
    print(f"mutate_spares: {xor} and {flop} wired between {', '.join(registers[:3])}")
elif fault == "garbled":
    # A line that no DEF writer gives goes after the first net.
    text, count = re.subn(r"^(NETS \d+ ;\n    - .*\n)", r"\1    spare nets follow\n", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"mutate_spares: no net to follow in {source}")
    print("mutate_spares: a line that is not DEF after the first net")
else:
    sys.exit(f"mutate_spares: unknown fault {fault}")
with open(target, "w") as handle:
    handle.write(text)
