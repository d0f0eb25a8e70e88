#!/usr/bin/env python3
"""Four-state Verilog models of standard cells, written from their Liberty functions."""
import argparse
import gzip
import re
import sys


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.internal = {}
        self.flops = []
        self.latches = []
        self.clock_gate = None


def _blocks(text, head):
    """Yields (name, body) of every group `head (name) { body }` at any depth."""
    for found in re.finditer(head + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = found.end()
        while depth:
            next_brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if next_brace.group() == "{" else -1
            position = next_brace.end()
        yield found.group(1), text[found.end():position - 1]


def _attribute(body, name):
    found = re.search(r"(?<![\w])" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else None


def _top_level(body):
    """The body without its nested groups."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in _blocks(text, r"\bcell"):
            if name not in wanted or name in cells:
                continue
            cell = Cell(name)
            cell_top = _top_level(body)
            cell.clock_gate = _attribute(cell_top, "clock_gating_integrated_cell")
            for pin, pin_body in _blocks(body, r"\bpin"):
                pin_top = _top_level(pin_body)
                direction = _attribute(pin_top, "direction")
                function = _attribute(pin_top, "function") or _attribute(pin_top, "state_function")
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function
                elif direction == "internal":
                    cell.internal[pin] = function
            for variables, group in _blocks(body, r"\bff"):
                top = _top_level(group)
                cell.flops.append({
                    "variables": [v.strip() for v in variables.split(",")],
                    "clocked_on": _attribute(top, "clocked_on"),
                    "next_state": _attribute(top, "next_state"),
                    "clear": _attribute(top, "clear"),
                    "preset": _attribute(top, "preset"),
                })
            for variables, group in _blocks(body, r"\blatch"):
                top = _top_level(group)
                cell.latches.append({
                    "variables": [v.strip() for v in variables.split(",")],
                    "enable": _attribute(top, "enable"),
                    "data_in": _attribute(top, "data_in"),
                })
            cells[name] = cell
    return cells


# Liberty expressions
_TOKEN = re.compile(r"\s*(!|\*|&|\+|\||\^|\(|\)|'|[A-Za-z_][\w]*|[01])")


def _tokens(expression):
    expression = expression.strip()
    position = 0
    tokens = []
    while position < len(expression):
        found = _TOKEN.match(expression, position)
        if not found:
            raise ValueError(f"cannot read '{expression}'")
        tokens.append(found.group(1))
        position = found.end()
    return tokens


def parse(expression):
    """Expression tree: ('var', n), ('const', v), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = _tokens(expression)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise ValueError(f"trailing text in '{expression}'")
    return tree


def to_verilog(tree, rename=lambda name: name):
    kind = tree[0]
    if kind == "var":
        return rename(tree[1])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1], rename)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1], rename)} {operator} {to_verilog(tree[2], rename)})"


def evaluate(tree, values):
    """Two-valued evaluation with the names in values."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Cell classes used by the chain tracer
def buffer_sense(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.flops or cell.latches:
        return None
    function = next(iter(cell.outputs.values()))
    if function is None:
        return None
    tree = parse(function)
    pin = cell.inputs[0]
    table = [evaluate(tree, {pin: value}) for value in (0, 1)]
    return {(0, 1): 0, (1, 0): 1}.get(tuple(table))


def scan_sense(cell):
    """For a scan flop, (scan output pin, 1 if it gives the inverse of SI); else None."""
    if len(cell.flops) != 1 or "SI" not in cell.inputs or "SE" not in cell.inputs:
        return None
    flop = cell.flops[0]
    state = flop["variables"][0]
    inverse_state = flop["variables"][1] if len(flop["variables"]) > 1 else None
    next_state = parse(flop["next_state"])
    for pin, function in sorted(cell.outputs.items()):
        tree = parse(function)
        seen = []
        for scan_in in (0, 1):
            values = {name: 0 for name in cell.inputs}
            values.update(SE=1, SI=scan_in)
            stored = evaluate(next_state, values)
            values = {state: stored}
            if inverse_state:
                values[inverse_state] = 1 - stored
            seen.append(evaluate(tree, values))
        if seen == [0, 1]:
            return pin, 0
        if seen == [1, 0]:
            return pin, 1
    return None


# Verilog
def _port_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def write_model(cell):
    lines = [f"module {cell.name} ("]
    ports = [f"  input  wire {pin}" for pin in cell.inputs]
    ports += [f"  output wire {pin}" for pin in cell.outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    if cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate kind {cell.clock_gate} has no model")
        # The statetable is not read: a precontrolled posedge gate holds ENA | SE through the high phase
        lines.append("  reg IQ;")
        lines.append("  always_latch if (!CLK) IQ = ENA | SE;")
        for pin, function in cell.outputs.items():
            lines.append(f"  assign {pin} = {to_verilog(parse(function))};")
        lines.append("endmodule")
        return "\n".join(lines)

    for flop in cell.flops:
        state = flop["variables"][0]
        lines.append(f"  reg {state};")
        if flop["clear"] or flop["preset"]:
            raise ValueError(f"{cell.name}: flop with clear or preset has no model")
        clock = to_verilog(parse(flop["clocked_on"]))
        lines.append(f"  always @(posedge {clock}) {state} <= {to_verilog(parse(flop['next_state']))};")
        if len(flop["variables"]) > 1:
            lines.append(f"  wire {flop['variables'][1]} = ~{state};")
    for latch in cell.latches:
        state = latch["variables"][0]
        lines.append(f"  reg {state};")
        enable = to_verilog(parse(latch["enable"]))
        lines.append(f"  always_latch if ({enable}) {state} = {to_verilog(parse(latch['data_in']))};")
        if len(latch["variables"]) > 1:
            lines.append(f"  wire {latch['variables'][1]} = ~{state};")
    for pin, function in cell.outputs.items():
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cells, path, generator):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {generator} from the kit's Liberty functions; do not edit\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            handle.write(write_model(cells[name]) + "\n\n")


def netlist_masters(paths):
    """Cells that gate netlists instantiate, less the modules they define."""
    defined = set()
    used = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
        used |= set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.M))
    return used - defined - {"module", "assign", "input", "output", "wire"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--netlist", nargs="*", default=[], help="model every cell these netlists use")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    wanted = set(args.cells) | netlist_masters(args.netlist)
    cells = read_cells(args.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"no Liberty cell for {' '.join(missing)}")
    write_models(cells, args.output, "scripts/liberty_models.py")
    print(f"{len(cells)} cell models in {args.output}")


if __name__ == "__main__":
    main()
