#!/usr/bin/env python3
# ============================================================================
# padding_cells.py               complex cells listed from the Liberty files
# ============================================================================
"""Writes the library cells that get one site of padding on each side:
cells with four or more inputs, full adders and 4-input muxes."""

import gzip
import itertools
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells_of(text):
    """Yields (cell, inputs, outputs {pin: function}) for each cell."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        inputs = []
        outputs = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            name, pin_body = pin.group(1), pin.group(2)
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "input":
                inputs.append(name)
            elif direction and direction.group(1) == "output":
                outputs[name] = function.group(1) if function else None
        yield match.group(1), inputs, outputs


def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("^", " != ")
    table = []
    for values in itertools.product([False, True], repeat=len(inputs)):
        table.append(bool(eval(expression, {}, dict(zip(inputs, values)))))
    return table


def is_full_adder(inputs, outputs):
    if len(inputs) != 3 or len(outputs) != 2 or None in outputs.values():
        return False
    rows = list(itertools.product([0, 1], repeat=3))
    parity = [sum(row) % 2 == 1 for row in rows]
    majority = [sum(row) >= 2 for row in rows]
    found = set()
    for function in outputs.values():
        table = truth_table(function, inputs)
        inverse = [not value for value in table]
        if parity in (table, inverse):
            found.add("sum")
        if majority in (table, inverse):
            found.add("carry")
    return found == {"sum", "carry"}


def main():
    output_path = sys.argv[1]
    reasons = {}
    for path in sys.argv[2:]:
        text = read_text(path)
        for cell, inputs, outputs in cells_of(text):
            # A 4-input mux has six inputs, so the count lists it too.
            if len(inputs) >= 4:
                reasons.setdefault(cell, f"{len(inputs)} inputs")
            elif is_full_adder(inputs, outputs):
                reasons.setdefault(cell, "full adder")
    with open(output_path, "w") as handle:
        for cell in sorted(reasons):
            handle.write(f"{cell}  {reasons[cell]}\n")
    print(f"padding: {len(reasons)} cells listed in {output_path}")


main()
