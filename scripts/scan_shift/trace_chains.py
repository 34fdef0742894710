#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_in[i] to scan_out[i] by SCD and Q."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from used_spares import MappingError, read_fixes  # noqa: E402

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = []


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    high = int(tokens[position + 1])
    low = int(tokens[position + 3])
    return (high, low), position + 5


def bits_of(module, name, selection):
    """Bit names of a net reference: name, name[3] or name[7:4]."""
    name = clean(name)
    if selection is not None:
        high, low = selection
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(module, tokens, position):
    """A connection: a net, a bit or part select, a constant or a concatenation."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b" and set(digits) <= {"0", "1"}:
            bits = [f"constant {digit}" for digit in digits.zfill(int(size))[-int(size):]]
        elif base in "hd":
            number = int(digits, 16 if base == "h" else 10)
            bits = [f"constant {(number >> index) & 1}" for index in reversed(range(int(size)))]
        else:
            bits = ["constant x"] * int(size)
        return bits, position + 1
    if token.isdigit():
        return [f"constant {int(token) & 1}"], position + 1
    name = token
    position += 1
    selection = None
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            selection = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        else:
            selection = (int(tokens[position + 1]), int(tokens[position + 1]))
            position += 3
    return bits_of(module, name, selection), position


def parse_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(clean(tokens[position + 1]))
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    if tokens[position] not in "(,":
                        module.ports.append(clean(tokens[position]))
                    position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                position = parse_statement(module, tokens, position)
            modules[module.name] = module
            position += 1
    return modules


def parse_statement(module, tokens, position):
    keyword = tokens[position]
    if keyword in ("input", "output", "inout", "wire"):
        position += 1
        width, position = parse_range(tokens, position)
        while True:
            name = clean(tokens[position])
            if width is not None:
                module.widths[name] = width
            if keyword != "wire":
                module.directions[name] = keyword
            position += 1
            if tokens[position] == ";":
                return position + 1
            position += 1
    if keyword == "assign":
        left, position = parse_expression(module, tokens, position + 1)
        right, position = parse_expression(module, tokens, position + 1)
        if len(left) != len(right):
            raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
        module.aliases.extend(zip(left, right))
        return position + 1
    cell = clean(keyword)
    position += 1
    if tokens[position] == "#":
        raise NetlistError(f"{module.name}: parameters on an instance of {cell} are not expected in a netlist")
    name = clean(tokens[position])
    position += 1
    if tokens[position] != "(":
        raise NetlistError(f"{module.name}: cannot read the statement at {cell} {name}")
    position += 1
    connections = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise NetlistError(f"{module.name}: instance {name} has a connection by order")
        pin = clean(tokens[position + 1])
        position += 3
        if tokens[position] == ")":
            connections[pin] = []
        else:
            connections[pin], position = parse_expression(module, tokens, position)
        position += 1
    module.instances.append((cell, name, connections))
    return position + 2


def read_liberty_pins(paths):
    """{cell: {pin: (direction, function)}} from the Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {}
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    cells[cell][pin] = ["", ""]
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    cells[cell][pin][0] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cells[cell][pin][1] = match.group(1).replace(" ", "")
    return cells


class Connectivity:
    """Leaf pins on flat nets, merged across hierarchy by union-find."""

    def __init__(self):
        self.parent = {}
        self.pins = []

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("constant "):
                first, second = second, first
            self.parent[first] = second


def flatten(modules, top, liberty):
    graph = Connectivity()
    unknown = set()

    def walk(module, prefix, bindings):
        def flat(bit):
            if bit.startswith("constant "):
                return bit
            return bindings.get(bit, prefix + bit)

        for left, right in module.aliases:
            graph.join(flat(left), flat(right))
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                for port, bits in connections.items():
                    port_bits = bits_of(child, port, None)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{path}: port {port} has {len(port_bits)} bits, {len(bits)} connected")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bindings[port_bit] = flat(bit)
                walk(child, path + "/", child_bindings)
                continue
            if cell not in liberty:
                unknown.add(cell)
            for pin, bits in connections.items():
                if len(bits) == 1:
                    graph.pins.append((flat(bits[0]), path, cell, pin))
                else:
                    for index, bit in enumerate(reversed(bits)):
                        graph.pins.append((flat(bit), path, cell, f"{pin}[{index}]"))

    top_module = modules[top]
    walk(top_module, "", {bit: bit for port in top_module.ports for bit in bits_of(top_module, port, None)})
    return graph, unknown


def trace(modules, top, liberty, in_port, out_port):
    graph, unknown = flatten(modules, top, liberty)
    loads = {}
    drivers = {}
    for net, path, cell, pin in graph.pins:
        root = graph.find(net)
        direction, function = liberty.get(cell, {}).get(pin, ("", ""))
        entry = (path, cell, pin, function)
        if direction == "output":
            drivers.setdefault(root, []).append(entry)
        else:
            loads.setdefault(root, []).append(entry)
    outputs_of = {}
    for net, path, cell, pin in graph.pins:
        if liberty.get(cell, {}).get(pin, ("", ""))[0] == "output":
            outputs_of.setdefault(path, {})[pin] = graph.find(net)

    top_module = modules[top]
    in_bits = sorted(bits_of(top_module, in_port, None), key=bit_index)
    out_bits = {graph.find(bit): bit for bit in bits_of(top_module, out_port, None)}

    def next_stage(net, inverted, seen):
        """(kind, name, inverted) of the scan input or output that the net reaches through buffers."""
        found = []
        if net in out_bits:
            found.append(("port", out_bits[net], inverted))
        for path, cell, pin, _ in loads.get(net, []):
            if pin == "SCD":
                found.append(("flop", path, inverted))
                continue
            outputs = outputs_of.get(path, {})
            if len(outputs) != 1:
                continue
            out_pin, out_net = next(iter(outputs.items()))
            # Liberty writes an inverter as "!(A)" and a buffer as "A"; parentheses and spaces carry nothing here
            function = re.sub(r"[()\s]", "", liberty[cell][out_pin][1])
            input_pins = [name for name, (direction, _) in liberty[cell].items() if direction == "input"]
            if len(input_pins) != 1 or function not in (pin, f"!{pin}"):
                continue
            if out_net in seen:
                raise NetlistError(f"loop through {path}")
            seen.add(out_net)
            found.extend(next_stage(out_net, inverted ^ function.startswith("!"), seen))
        return found

    chains = []
    for bit in in_bits:
        index = bit_index(bit)
        flops = []
        inverted = False
        net = graph.find(bit)
        while True:
            reached = next_stage(net, inverted, {net})
            if len(reached) != 1:
                where = flops[-1] if flops else bit
                kinds = ", ".join(name for _, name, _ in reached) or "nothing"
                raise NetlistError(f"chain {index}: after {where} the chain reaches {kinds}")
            kind, name, inverted = reached[0]
            if kind == "port":
                chains.append({"index": index, "in": bit, "out": name, "flops": flops, "inverted": inverted})
                break
            if name in flops:
                raise NetlistError(f"chain {index}: {name} is reached twice")
            flops.append(name)
            outputs = outputs_of.get(name, {})
            if "Q" not in outputs:
                raise NetlistError(f"chain {index}: {name} has no Q connected")
            net = outputs["Q"]
    return chains, unknown, (graph, loads, drivers)


def outside_chains(modules, top, liberty, chains, connectivity, spare_pattern, used):
    """Problems with the scan flops that no chain reaches, and the number of free spares among them. Free
    spares must have SCE and SCD tied and Q unloaded; every other scan flop must be in a chain, a spare
    flop that a fix has taken (used, by instance path) among them."""
    graph, loads, drivers = connectivity
    ports = {graph.find(bit) for port in modules[top].ports for bit in bits_of(modules[top], port, None)}
    chained = {flop for chain in chains for flop in chain["flops"]}
    pins_of = {}
    for net, path, cell, pin in graph.pins:
        pins_of.setdefault(path, (cell, {}))[1][pin] = graph.find(net)

    def tied(net):
        if net.startswith("constant "):
            return net != "constant x"
        found = drivers.get(net, [])
        return len(found) == 1 and found[0][3] in ("0", "1")

    problems = []
    spares = 0
    others = []
    for path, (cell, pins) in sorted(pins_of.items()):
        if "SCD" not in liberty.get(cell, {}):
            continue
        is_spare = fnmatch.fnmatchcase(path.split("/")[-1], spare_pattern)
        if path in used:
            if path not in chained:
                problems.append(f"spare flop {path}, taken by {used[path][0]}, is in no chain")
            continue
        if path in chained:
            if is_spare:
                problems.append(f"spare flop {path} is in a chain")
            continue
        if not is_spare:
            others.append(path)
            continue
        spares += 1
        for pin in ("SCE", "SCD"):
            if pin not in pins or not tied(pins[pin]):
                problems.append(f"spare flop {path} has {pin} not tied")
        if "Q" in pins and (loads.get(pins["Q"]) or pins["Q"] in ports or pins["Q"].startswith("constant ")):
            problems.append(f"spare flop {path} has Q loaded")
    spare_problems = len(problems)
    if others:
        problems.append(f"{len(others)} scan flops are in no chain, such as {', '.join(others[:3])}")
    return problems, spares, spare_problems


def read_lengths(path):
    """{chain: length} from a chain table that this script wrote."""
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0][:2] != ["chain", "length"]:
        raise ValueError(f"{path} is no chain table")
    return {int(row[0]): int(row[1]) for row in rows[1:]}


def passes(chain):
    """Instances that the chain runs through in order, the top's own flops as top."""
    order = []
    for flop in chain["flops"]:
        owner = flop.split("/")[0] if "/" in flop else "top"
        if not order or order[-1] != owner:
            order.append(owner)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--in-port", default="scan_in")
    parser.add_argument("--out-port", default="scan_out")
    parser.add_argument("--lengths", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="simulator arguments to write")
    parser.add_argument("--spare-pattern", default="spare_*", help="instance names of spare cells")
    parser.add_argument("--used", action="append", default=[], metavar="FIX=MAPPING",
                        help="spare flops that a fix has taken, from its map/spares.tsv")
    parser.add_argument("--reference", help="chain table of the level before the fixes, for the lengths")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = parse_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        liberty = read_liberty_pins(arguments.liberty)
        chains, unknown, connectivity = trace(modules, arguments.top, liberty, arguments.in_port, arguments.out_port)
        used = read_fixes(arguments.used)
        reference = read_lengths(arguments.reference) if arguments.reference else {}
    except (NetlistError, MappingError, OSError, ValueError, IndexError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    # Free spare flops hold SCE and SCD at a tie cell and drive nothing, so they stay out of every chain.
    failures, spares, spare_problems = outside_chains(modules, arguments.top, liberty, chains, connectivity,
                                                      arguments.spare_pattern, used)
    if not spare_problems:
        print(f"scan chains: note, {spares} free spare flops ({arguments.spare_pattern}) outside every chain, "
              f"with SCE and SCD tied and Q unloaded")
    for chain in chains:
        for place, flop in enumerate(chain["flops"], 1):
            if flop in used:
                before = reference.get(chain["index"])
                was = f", {before} before the fixes" if before is not None else ""
                print(f"scan chains: note, chain {chain['index']} holds spare flop {flop} of {used[flop][0]} "
                      f"at place {place}, {len(chain['flops'])} flops long{was}")
    # Against the level before the fixes, each chain grows by its taken spares alone.
    if reference and sorted(reference) != sorted(chain["index"] for chain in chains):
        failures.append(f"{len(chains)} chains, the reference has {len(reference)}")
    for chain in chains if reference else []:
        taken = sum(flop in used for flop in chain["flops"])
        expected = reference.get(chain["index"], 0) + taken
        if len(chain["flops"]) != expected:
            failures.append(f"chain {chain['index']} is {len(chain['flops'])} flops long, the reference "
                            f"{reference.get(chain['index'])} with {taken} taken spares makes {expected}")
    for chain in chains:
        expected = chain["in"].replace(arguments.in_port, arguments.out_port, 1)
        if chain["out"] != expected:
            failures.append(f"chain {chain['index']} ends at {chain['out']}, not {expected}")
        if not chain["flops"]:
            failures.append(f"chain {chain['index']} holds no flop")

    with open(arguments.lengths, "w") as handle:
        handle.write("chain\tlength\tinverted\tpasses\tfirst\tlast\n")
        for chain in chains:
            first = chain["flops"][0] if chain["flops"] else "-"
            last = chain["flops"][-1] if chain["flops"] else "-"
            handle.write(f"{chain['index']}\t{len(chain['flops'])}\t{int(chain['inverted'])}\t{' '.join(passes(chain))}"
                         f"\t{first}\t{last}\n")
    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for chain in chains:
            handle.write(f"+chain{chain['index']}_length={len(chain['flops'])}\n")
            handle.write(f"+chain{chain['index']}_inverted={int(chain['inverted'])}\n")

    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    if unknown:
        print(f"scan chains: note, cells without Liberty pins: {', '.join(sorted(unknown))}")
    if failures:
        for failure in failures:
            print(f"scan chains: {failure}")
        print(f"scan chains: FAIL {arguments.top}, {len(chains)} chains of {lengths} flops")
        return 1
    print(f"scan chains: PASS {arguments.top}, {len(chains)} chains of {lengths} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
