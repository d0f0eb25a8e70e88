#!/usr/bin/env python3
"""Figures of a block's Liberty view: clock insertion and one input's constraints.

Prints, for each Liberty file given, the clock pin's min_clock_tree_path and max_clock_tree_path
delays (rising) and the input pin's hold_rising and setup_rising constraints (rise and fall), each
at one point of its table: the clock's transition and the pin's transition given in ps, which must
be index values of the tables. Any figure that is missing or any index value not in a table stops the
script with an error.

    python3 scripts/liberty_figures.py --clock clk --pin 'smp_data[0]' --slew 20 A_FF.lib B_FF.lib
"""

import argparse
import re
import sys


def blocks(text, start):
    """The body of the group opened by the '{' at or after start, and the index after it."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index], index + 1
    raise ValueError("unbalanced group")


def numbers(body, name):
    match = re.search(name + r'\s*\(\s*"([^)]*)"\s*\)', body, re.S)
    if not match:
        return None
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(0))]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body, _ = blocks(text, match.end())
        index_1 = numbers(body, "index_1")
        index_2 = numbers(body, "index_2")
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        found[match.group(1)] = (variables, index_1[0] if index_1 else None, index_2[0] if index_2 else None)
    return found


def pin_body(text, name):
    match = re.search(r'pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)', text)
    if not match:
        raise SystemExit(f"error: no pin {name}")
    return blocks(text, match.end())[0]


def arcs(body):
    for match in re.finditer(r"timing\s*\(\s*\)", body):
        arc, _ = blocks(body, match.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        yield (kind.group(1) if kind else None), arc


def lookup(arc, table, known, wanted):
    match = re.search(table + r"\s*\(\s*(\w+)\s*\)", arc)
    if not match:
        raise SystemExit(f"error: no {table} table")
    body, _ = blocks(arc, match.end())
    values = numbers(body, "values")
    template = match.group(1)
    if template == "scalar":
        return values[0][0]
    variables, index_1, index_2 = known[template]
    own_1 = numbers(body, "index_1")
    own_2 = numbers(body, "index_2")
    index_1 = own_1[0] if own_1 else index_1
    index_2 = own_2[0] if own_2 else index_2
    position = []
    for variable, index in zip(variables, (index_1, index_2)):
        slew = wanted[variable]
        hits = [i for i, value in enumerate(index) if abs(value - slew) < 1e-6]
        if not hits:
            raise SystemExit(f"error: {slew} ps is no index value of {variable} in {template}: {index}")
        position.append(hits[0])
    if len(position) == 1:
        return values[0][position[0]] if len(values) == 1 else values[position[0]][0]
    return values[position[0]][position[1]]


def figures(path, clock, pin, slew):
    with open(path) as handle:
        text = handle.read()
    known = templates(text)
    wanted = {"input_net_transition": slew, "related_pin_transition": slew,
              "constrained_pin_transition": slew}
    result = {}
    for kind, arc in arcs(pin_body(text, clock)):
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            result[kind] = lookup(arc, "cell_rise", known, wanted)
    for kind, arc in arcs(pin_body(text, pin)):
        if kind in ("hold_rising", "setup_rising"):
            result[kind + " rise"] = lookup(arc, "rise_constraint", known, wanted)
            result[kind + " fall"] = lookup(arc, "fall_constraint", known, wanted)
    needed = ["min_clock_tree_path", "max_clock_tree_path", "hold_rising rise", "hold_rising fall",
              "setup_rising rise", "setup_rising fall"]
    missing = [name for name in needed if name not in result]
    if missing:
        raise SystemExit(f"error: {path} has no {', '.join(missing)}")
    return [(name, result[name]) for name in needed]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--slew", type=float, required=True, help="transition of clock and pin, ps")
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.libs:
        for name, value in figures(path, arguments.clock, arguments.pin, arguments.slew):
            print(f"{path}\t{name}\t{value:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
