#!/usr/bin/env python3
"""Writes a small placed DEF with two spare clusters of the plan's mix, six registers, a gated clock branch
and an SRAM on a leaf of its own."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "..", "scripts"))
import spare_cells  # noqa: E402

UNITS = 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--macro", required=True, help="SRAM cell, clocked by a leaf that no spare may join")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    masters = spare_cells.read_lefs([arguments.lef])
    plan = spare_cells.plan_of(spare_cells.read_settings(arguments.settings), masters, "small")
    cells = []
    nets = {}

    def place(name, master, x_um, y_um):
        cells.append(f"- {name} {master} + PLACED ( {int(x_um * UNITS)} {int(y_um * UNITS)} ) N ;")

    def join(net, owner, pin):
        nets.setdefault(net, []).append((owner, pin))

    # Clock: a root buffer, two ungated leaves and one leaf behind a clock gate
    place("clkbuf_root", "sg13g2_buf_8", 150, 120)
    join("core_clk", "PIN", "core_clk")
    join("core_clk", "clkbuf_root", "A")
    join("clknet_root", "clkbuf_root", "X")
    for leaf, (x, y) in enumerate([(100, 110), (300, 210), (120, 320)]):
        place(f"clkbuf_leaf_{leaf}", "sg13g2_buf_2", x, y)
        join("clknet_root", f"clkbuf_leaf_{leaf}", "A")
        join(f"clknet_leaf_{leaf}", f"clkbuf_leaf_{leaf}", "X")
    place("u_gate", "sg13g2_slgcp_1", 180, 150)
    join("clknet_root", "u_gate", "CLK")
    join("enable", "PIN", "enable")
    join("enable", "u_gate", "GATE")
    join("scan_en", "PIN", "scan_en")
    join("scan_en", "u_gate", "SCE")
    join("gated_clk", "u_gate", "GCLK")
    place("clkbuf_gated", "sg13g2_buf_2", 185, 145)
    join("gated_clk", "clkbuf_gated", "A")
    join("clknet_gated", "clkbuf_gated", "X")
    place("u_macro", arguments.macro, 50, 330)
    join("clknet_leaf_2", "u_macro", "A_CLK")
    join("clknet_leaf_2", "u_macro", "B_CLK")

    # Registers, a shift chain from d_in to q_out, two on each leaf
    positions = [(90, 130), (120, 90), (280, 190), (320, 230), (190, 160), (200, 140)]
    leaves = ["clknet_leaf_0", "clknet_leaf_0", "clknet_leaf_1", "clknet_leaf_1", "clknet_gated", "clknet_gated"]
    previous = "d_in"
    join("d_in", "PIN", "d_in")
    join("rst_n", "PIN", "rst_n")
    join("scan_in", "PIN", "scan_in")
    for index, ((x, y), leaf) in enumerate(zip(positions, leaves)):
        name = f"reg{index}"
        place(name, "sg13g2_sdfrbpq_1", x, y)
        join(previous, name, "D")
        join(leaf, name, "CLK")
        join("rst_n", name, "RESET_B")
        join("scan_en", name, "SCE")
        join("scan_in", name, "SCD")
        previous = f"q{index}"
        join(previous, name, "Q")
    nets["q_out"] = nets.pop(previous) + [("PIN", "q_out")]

    # Spare clusters of the plan's mix, their flops on the ungated leaves
    for cluster, ((x, y), leaf) in enumerate(zip([(100, 100), (300, 200)], ["clknet_leaf_0", "clknet_leaf_1"])):
        prefix = f"spare_c{cluster:02d}"
        high_inputs = []
        offset = 0.0
        spares = 0
        for function, (master, count) in plan["mix"].items():
            for number in range(count):
                name = f"{prefix}_{function}{number}"
                place(name, master, x + offset, y)
                offset += masters[master]["size"][0]
                if function in ("tielo", "tiehi"):
                    continue
                for pin, direction in masters[master]["pins"].items():
                    if direction != "INPUT":
                        continue
                    if function == "flop" and pin == plan["clock_pin"]:
                        join(leaf, name, pin)
                    elif pin in plan["high_pins"]:
                        high_inputs.append((name, pin))
                    else:
                        join(f"{prefix}_low{spares}", name, pin)
                join(f"{prefix}_low{spares}", f"{prefix}_tielo{spares}", "L_LO")
                spares += 1
        for pin in high_inputs:
            join(f"{prefix}_high", *pin)
        join(f"{prefix}_high", f"{prefix}_tiehi0", "L_HI")

    ports = {"core_clk": "INPUT", "enable": "INPUT", "scan_en": "INPUT", "d_in": "INPUT", "rst_n": "INPUT",
             "scan_in": "INPUT", "q_out": "OUTPUT"}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small_spares ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {800 * UNITS} {500 * UNITS} ) ;",
             f"COMPONENTS {len(cells)} ;"]
    lines += ["    " + cell for cell in cells]
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;" for port, direction in ports.items()]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        use = "CLOCK" if net.startswith("clk") or net in ("core_clk", "gated_clk") else "SIGNAL"
        lines.append(f"    - {net} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins) + f" + USE {use} ;")
    lines += ["END NETS", "END DESIGN"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
