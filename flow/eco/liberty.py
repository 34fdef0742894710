"""Pin directions, output functions and the sequential cells of Liberty libraries."""

import re


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.clock_pins = set()
        self.functions = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def _group_end(text, position):
    depth = 1
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise ValueError("liberty: a group has no end")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position


def read(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            cell = Cell(match.group(1))
            depth = 1
            position = match.end()
            start = position
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_close < 0:
                    raise ValueError("liberty: %s: cell %s has no end" % (path, cell.name))
                if 0 <= next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            cell.sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None \
                or "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 4000]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", window)
                if direction:
                    cell.directions[pin.group(1)] = direction.group(1)
                if re.match(r"[^}]*?\bclock\s*:\s*true", window, re.S):
                    cell.clock_pins.add(pin.group(1))
                own = body[pin.end():_group_end(body, pin.end()) - 1]
                while "{" in own:
                    own = re.sub(r"\{[^{}]*\}", "", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if function:
                    cell.functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                window = body[bus.end():bus.end() + 4000]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", window)
                if direction:
                    cell.directions[bus.group(1)] = direction.group(1)
            cells[cell.name] = cell
    return cells
