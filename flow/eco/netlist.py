"""Flat structural Verilog as written by synthesis and the router: ports, wires and cell instances."""

import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?)|(\d+'[bh][0-9a-fA-Fx]+|\d+)|([(){},;.:\[\]])")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("netlist: cannot read at %r" % text[position:position + 40])
        escaped, word, constant, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", re.sub(r"\s+", "", word))
        elif constant is not None:
            yield ("constant", constant)
        else:
            yield ("mark", mark)
        position = match.end()


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}

    def bits(self, pin):
        return self.pins.get(pin, [])


class Module:
    """Ports keep their declared order; a bus bit is named NAME[i], as are escaped nets with brackets."""

    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.widths = {}
        self.wires = {}
        self.instances = {}

    def port_bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]

    def input_bits(self):
        return [bit for port in self.port_order if self.directions[port] == "input" for bit in self.port_bits(port)]

    def output_bits(self):
        return [bit for port in self.port_order if self.directions[port] == "output" for bit in self.port_bits(port)]


def _bus_bits(module, name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (base, index) for index in range(high, low + step, step)]
    if name in module.widths:
        return module.port_bits(name)
    return [name]


def read(path):
    stream = list(tokens(open(path).read()))
    position = 0

    def take(expected=None):
        nonlocal position
        kind, value = stream[position]
        if expected is not None and value != expected:
            raise ValueError("netlist: %s: expected %s, found %s" % (path, expected, value))
        position += 1
        return value

    def peek():
        return stream[position][1]

    take("module")
    module = Module(take())
    take("(")
    while peek() != ")":
        name = take()
        if name != ",":
            module.port_order.append(name)
    take(")")
    take(";")
    while peek() != "endmodule":
        keyword = take()
        if keyword in ("input", "output", "wire", "inout"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = []
            while peek() != ";":
                name = take()
                if name != ",":
                    names.append(name)
            take(";")
            for name in names:
                if keyword == "wire":
                    module.wires[name] = width
                else:
                    module.directions[name] = keyword
                    if width is not None:
                        module.widths[name] = width
        elif keyword == "assign":
            raise ValueError("netlist: %s: assign statements are not read" % path)
        else:
            instance = Instance(keyword, take())
            take("(")
            while peek() != ")":
                if peek() == ",":
                    take(",")
                    continue
                take(".")
                pin = take()
                take("(")
                bits = []
                if peek() == "{":
                    take("{")
                    while peek() != "}":
                        value = take()
                        if value != ",":
                            bits.extend(_bus_bits(module, value))
                    take("}")
                elif peek() != ")":
                    bits.extend(_bus_bits(module, take()))
                take(")")
                instance.pins[pin] = bits
            take(")")
            take(";")
            module.instances[instance.name] = instance
    return module


def _reference(module, bit):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", bit)
    if match and match.group(1) in module.widths:
        return bit
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", bit) or re.fullmatch(r"\d+'[bh][0-9a-fA-Fx]+", bit):
        return bit
    return "\\" + bit + " "


def write(module, path, header=None):
    lines = []
    if header:
        lines.append("// " + header)
    lines.append("module %s(%s);" % (module.name, ", ".join(module.port_order)))
    for port in module.port_order:
        width = module.widths.get(port)
        span = " [%d:%d]" % width if width else ""
        lines.append("  %s%s %s;" % (module.directions[port], span, port))
    declared = set(module.port_order)
    for wire, width in module.wires.items():
        if wire not in declared:
            span = " [%d:%d]" % width if width else ""
            lines.append("  wire%s %s;" % (span, _reference(module, wire)))
    for instance in module.instances.values():
        connections = []
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                connections.append("    .%s(%s)" % (pin, _reference(module, bits[0])))
            else:
                connections.append("    .%s({ %s })" % (pin, ", ".join(_reference(module, bit) for bit in bits)))
        lines.append("  %s %s (\n%s\n  );" % (instance.master, _reference(module, instance.name).rstrip(),
                                              ",\n".join(connections)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
