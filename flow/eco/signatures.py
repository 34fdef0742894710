"""Random-pattern signatures of every net of a flat netlist, from its cells' Liberty functions.

Each source of a netlist (an input port, a register's state, a macro's or clock gate's output) is
a variable whose pattern depends only on its name, so two netlists that share register, port and
macro names give equal signatures to nets of equal function with near certainty. Each net also
has its support, the sources it depends on through the cells, as a bit set over a numbering that
both netlists share. A pair of nets with equal signatures and supports is a candidate for the same
net, not a proof of it: the sign-off equivalence check is."""

import hashlib
import re

CONSTANT = re.compile(r"\d+'[bh]([0-9a-fA-F]+)")


# A variable's pattern has four blocks in which it is 1 with a chance of 1/2, 1/8, 7/8 and 1/64, so
# that nets which differ only where many sources agree still tell apart.
def variable(name, width):
    quarter = width // 4
    stream = hashlib.shake_256(name.encode()).digest(6 * quarter // 8)
    words = [int.from_bytes(stream[index * quarter // 8:(index + 1) * quarter // 8], "little") for index in range(6)]
    rare = words[0] & words[1] & words[2]
    common = words[0] | words[1] | words[2]
    rarest = rare & words[3] & words[4] & words[5]
    return words[0] | rare << quarter | common << 2 * quarter | rarest << 3 * quarter


# Liberty function to a Python expression over bit patterns: ! or ' is NOT, * & or juxtaposition
# AND, + or | OR, ^ XOR, in that order of binding.
class _Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.names = set()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        code = self.either()
        if self.peek() is not None:
            raise ValueError("signatures: cannot read function at %r" % self.peek())
        return code

    def either(self):
        code = self.exclusive()
        while self.peek() in ("+", "|"):
            self.take()
            code = "(%s | %s)" % (code, self.exclusive())
        return code

    def exclusive(self):
        code = self.both()
        while self.peek() == "^":
            self.take()
            code = "(%s ^ %s)" % (code, self.both())
        return code

    def both(self):
        code = self.negated()
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            code = "(%s & %s)" % (code, self.negated())
        return code

    def negated(self):
        if self.peek() == "!":
            self.take()
            return "(MASK ^ %s)" % self.negated()
        code = self.atom()
        while self.peek() == "'":
            self.take()
            code = "(MASK ^ %s)" % code
        return code

    def atom(self):
        token = self.take()
        if token == "(":
            code = self.either()
            if self.take() != ")":
                raise ValueError("signatures: unbalanced function")
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if token is None or not re.fullmatch(r"[A-Za-z_]\w*", token):
            raise ValueError("signatures: unexpected %r in a function" % token)
        self.names.add(token)
        return "P_" + token


def compile_function(text):
    expression = _Expression(text)
    code = expression.parse()
    names = sorted(expression.names)
    function = eval("lambda MASK, %s: %s" % (", ".join("P_" + name for name in names), code) if names
                    else "lambda MASK: %s" % code)
    return names, function


class Signatures:
    """Signatures of one netlist. register_key names a register's state, so that the same state in
    two netlists gets the same variable; fresh_registers lists keys that must match nothing."""

    def __init__(self, module, cells, register_key, numbering, width=8192, fresh_registers=(), tag=""):
        self.width = width
        self.mask = (1 << width) - 1
        self.numbering = numbering
        self.tag = tag
        self.values = {}
        self.supports = {}
        self.sources = {}
        self.loops = []
        functions = {}
        drivers = {}
        combinational = []
        for instance in module.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise SystemExit("signatures: %s: no Liberty cell %s" % (instance.name, instance.master))
            outputs = [pin for pin in instance.pins if cell.directions.get(pin) == "output"]
            simple = not cell.sequential and outputs and all(
                pin in cell.functions and "IQ" not in cell.functions[pin] for pin in outputs)
            if simple:
                combinational.append(instance)
                for pin in outputs:
                    if pin not in functions.setdefault(instance.master, {}):
                        functions[instance.master][pin] = compile_function(cell.functions[pin])
                for pin in outputs:
                    for bit in instance.pins[pin]:
                        drivers[bit] = instance
                continue
            for pin in outputs:
                bits = instance.pins[pin]
                for position, bit in enumerate(bits):
                    self._source(instance, cell, pin, position, len(bits), register_key, fresh_registers, tag)
        for bit in module.input_bits():
            self._set_source(bit, "port:" + bit)
            self.sources[bit] = "port"

        # Gates in order of their inputs, so that each is evaluated once
        waiting = {}
        users = {}
        ready = []
        for instance in combinational:
            count = 0
            for pin, bits in instance.pins.items():
                if cells[instance.master].directions.get(pin) != "input":
                    continue
                for bit in bits:
                    if bit in drivers:
                        count += 1
                        users.setdefault(bit, []).append(instance)
            waiting[instance.name] = count
            if count == 0:
                ready.append(instance)
        while ready:
            instance = ready.pop()
            for pin, bits in self._evaluate(instance, functions[instance.master]).items():
                for bit in bits:
                    for user in users.get(bit, []):
                        waiting[user.name] -= 1
                        if waiting[user.name] == 0:
                            ready.append(user)
        for instance in combinational:
            if waiting[instance.name] > 0:
                self.loops.append(instance.name)
                for pin in functions[instance.master]:
                    for bit in instance.pins[pin]:
                        if bit not in self.values:
                            self._set_source(bit, "%sloop:%s" % (tag, bit))

    def _set_source(self, bit, name, inverted=False):
        if name not in self.numbering:
            self.numbering[name] = len(self.numbering)
        value = variable(name, self.width)
        self.values[bit] = self.mask ^ value if inverted else value
        self.supports[bit] = 1 << self.numbering[name]

    def _source(self, instance, cell, pin, position, count, register_key, fresh, tag):
        bit = instance.pins[pin][position]
        suffix = "" if count == 1 else "[%d]" % (count - 1 - position)
        function = cell.functions.get(pin, "")
        if cell.sequential and function in ("IQ", "IQN"):
            key = register_key(instance.name)
            self._set_source(bit, ("%sfresh:" % tag if key in fresh else "register:") + key, function == "IQN")
            self.sources[bit] = "register"
            return
        self._set_source(bit, "output:%s/%s%s" % (instance.name, pin, suffix))
        self.sources[bit] = "sequential" if cell.sequential else "macro"

    def value(self, bit):
        if bit not in self.values:
            match = CONSTANT.fullmatch(bit)
            if match:
                return self.mask if int(match.group(1), 16) else 0
            self._set_source(bit, "%sundriven:%s" % (self.tag, bit))
        return self.values[bit]

    def support(self, bit):
        if bit not in self.supports:
            self.value(bit)
        return self.supports.get(bit, 0)

    def _evaluate(self, instance, outputs):
        written = {}
        for pin, (names, function) in outputs.items():
            arguments = []
            support = 0
            for name in names:
                bits = instance.pins.get(name)
                if not bits:
                    raise SystemExit("signatures: %s has no net on %s" % (instance.name, name))
                arguments.append(self.value(bits[0]))
                support |= self.support(bits[0])
            result = function(self.mask, *arguments)
            for bit in instance.pins.get(pin, []):
                self.values[bit] = result
                self.supports[bit] = support
            written[pin] = instance.pins.get(pin, [])
        return written

