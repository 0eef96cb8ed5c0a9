"""Cells of an ASAP7 Liberty file: name, Vt, drive strength and logic function."""

import dataclasses
import gzip
import itertools
import re

NAME = re.compile(r"x(\d*)(?:p(\d+))?[a-z]?_ASAP7_75t_(R|L|SL|SRAM)$")


@dataclasses.dataclass
class Cell:
    name: str
    vt: str
    drive: float
    inputs: list
    outputs: dict
    dont_use: bool = False

    @property
    def function(self):
        """The truth table of the single output over the sorted inputs, or None."""
        if len(self.outputs) != 1:
            return None
        expression = next(iter(self.outputs.values()))
        inputs = sorted(self.inputs)
        if expression is None or set(re.findall(r"[A-Za-z_]\w*", expression)) - set(inputs):
            return None
        return tuple(evaluate(expression, dict(zip(inputs, values)))
                     for values in itertools.product((0, 1), repeat=len(inputs)))


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read(path):
    """Every cell of the file, with its pins' directions and functions."""
    cells = []
    cell = pin = None
    depth = 0
    with open_text(path) as lines:
        for line in lines:
            text = line.split("/*")[0] if "/*" in line and "*/" in line else line
            if depth == 1 and (match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)):
                cell = new_cell(match.group(1))
                cells.append(cell)
            elif cell and depth == 2 and (match := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)):
                pin = match.group(1)
            elif cell and depth == 2 and re.match(r"\s*dont_use\s*:\s*true\s*;", text):
                cell.dont_use = True
            elif pin and depth == 3:
                if match := re.match(r"\s*direction\s*:\s*(\w+)\s*;", text):
                    if match.group(1) == "input":
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                elif match := re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", text):
                    cell.outputs[pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def new_cell(name):
    match = NAME.search(name)
    if match:
        whole, fraction, vt = match.groups()
        drive = int(whole or 0) + (float("0." + fraction) if fraction else 0.0)
    else:
        vt, drive = None, None
    return Cell(name, vt, drive, [], {})


# Liberty function syntax: ! and ' negate, * & and a space are AND, + | OR, ^ XOR
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def product():
        value = factor()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= factor()
        return value

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {expression!r}")
    return result


INVERTER = (1, 0)
XOR2 = (0, 1, 1, 0)
XNOR2 = (1, 0, 0, 1)
