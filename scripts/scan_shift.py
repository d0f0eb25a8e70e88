#!/usr/bin/env python3
"""Scan shift simulation of a stitched gate netlist."""
import argparse
import json
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

HEAD_ALTERNATING = 64
HEAD_WALKING = 64
TAIL = 128


# Netlist reading
_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def _bits(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def _clean(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        tokens = _TOKEN.findall(text)
        index = 0
        module = None
        while index < len(tokens):
            statement = []
            while tokens[index] != ";" and tokens[index] != "endmodule":
                statement.append(tokens[index])
                index += 1
            terminator = tokens[index]
            index += 1
            if statement and statement[0] == "module":
                module = Module(_clean(statement[1]))
                modules[module.name] = module
            elif statement and module is not None:
                _statement(module, statement)
            if terminator == "endmodule":
                module = None
    return modules


def _net_list(tokens, module):
    """Bit names of a connection expression, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            bits += [f"1'b{(value >> position) & 1}" for position in range(width - 1, -1, -1)]
            index += 1
            continue
        name = _clean(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            bits.append(f"{name}[{tokens[index + 2]}]")
            index += 4
        else:
            bits += _bits(name, module.ranges)
            index += 1
    return bits


def _statement(module, tokens):
    head = tokens[0]
    if head in ("input", "output", "inout", "wire"):
        position = 1
        span = None
        if tokens[position] == "[":
            span = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        for token in tokens[position:]:
            if token == ",":
                continue
            name = _clean(token)
            if span:
                module.ranges[name] = span
            if head != "wire":
                module.directions[name] = head
                module.ports.append(name)
        return
    if head == "assign":
        split = tokens.index("=")
        module.assigns.append((_net_list(tokens[1:split], module), _net_list(tokens[split + 1:], module)))
        return
    if len(tokens) > 2 and tokens[2] == "(":
        connections = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = _clean(tokens[index + 1])
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connections[pin] = tokens[start:end]
                index = end + 1
            else:
                index += 1
        module.instances.append((tokens[0], _clean(tokens[1]), connections))


# Chain trace
class Trace:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chains = {}

    def chains_of(self, name):
        if name not in self.chains:
            self.chains[name] = self._trace(self.modules[name])
        return self.chains[name]

    def _trace(self, module):
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for target, source in zip(left, right):
                alias[find(target)] = find(source)

        loads = defaultdict(list)
        gates = []
        scan_flops = []
        block_chains = []
        for master, name, connections in module.instances:
            if master in self.modules:
                block = self.modules[master]
                block_chains += [f"{name}/{inner}" for inner in range(len(self.chains_of(master)["chains"]))]
                for pin, expression in connections.items():
                    if block.directions.get(pin) != "input":
                        continue
                    pin_bits = _bits(pin, block.ranges)
                    for pin_bit, net in zip(pin_bits, _net_list(expression, module)):
                        loads[find(net)].append(("block", name, master, pin_bit, connections))
                continue
            cell = self.cells[master]
            sense = liberty_models.buffer_sense(cell)
            scan = liberty_models.scan_sense(cell)
            if scan:
                scan_flops.append(name)

            def output_net(pin):
                nets = _net_list(connections.get(pin, []), module)
                return find(nets[0]) if nets else f"{name}/{pin}"

            for pin, expression in connections.items():
                if pin not in cell.inputs or not expression:
                    continue
                net = find(_net_list(expression, module)[0])
                if sense is not None:
                    loads[net].append(("buffer", name, sense, output_net(next(iter(cell.outputs)))))
                elif scan and pin == "SI":
                    loads[net].append(("flop", name, scan[1], output_net(scan[0])))
            if (sense is None and not scan and len(cell.inputs) == 2 and len(cell.outputs) == 1
                    and next(iter(cell.outputs.values())) is not None):
                nets = {pin: find(_net_list(connections[pin], module)[0])
                        for pin in cell.inputs if connections.get(pin)}
                if len(nets) == 2:
                    gates.append((name, cell, nets, output_net(next(iter(cell.outputs)))))

        # A two-input gate whose other input is scan_en, through buffers and inverters, passes its
        # input during shift if scan_en = 1 makes it a buffer or an inverter: the scan output gates.
        enable = {}
        if "scan_en" in module.ports:
            frontier = [(find("scan_en"), 1)]
            while frontier:
                current, value = frontier.pop()
                if current in enable:
                    continue
                enable[current] = value
                for load in loads[current]:
                    if load[0] == "buffer":
                        frontier.append((load[3], value ^ load[2]))
        for name, cell, nets, output in gates:
            for pin, other in ((a, b) for a in nets for b in nets if a != b):
                if nets[other] not in enable or nets[pin] in enable:
                    continue
                tree = liberty_models.parse(next(iter(cell.outputs.values())))
                table = tuple(liberty_models.evaluate(tree, {pin: value, other: enable[nets[other]]})
                              for value in (0, 1))
                gate_sense = {(0, 1): 0, (1, 0): 1}.get(table)
                if gate_sense is not None:
                    loads[nets[pin]].append(("buffer", name, gate_sense, output))
        port_of = {}
        for port in module.ports:
            if module.directions[port] == "output":
                for bit in _bits(port, module.ranges):
                    port_of[find(bit)] = bit

        chains = []
        placed = set()
        chain = 0
        while f"scan_in[{chain}]" in _bits("scan_in", module.ranges):
            net = find(f"scan_in[{chain}]")
            length = 0
            parity = 0
            members = []
            while True:
                found = []
                frontier = [(net, 0)]
                while frontier:
                    current, sense = frontier.pop()
                    if current in port_of and port_of[current].startswith("scan_out["):
                        found.append(("port", port_of[current], sense))
                    for load in loads[current]:
                        if load[0] == "buffer":
                            frontier.append((load[3], sense ^ load[2]))
                        elif load[0] == "flop":
                            found.append(("flop", load, sense))
                        elif load[0] == "block" and load[3].startswith("scan_in["):
                            found.append(("block", load, sense))
                if len(found) != 1:
                    where = members[-1] if members else f"scan_in[{chain}]"
                    kinds = ", ".join(str(entry[1] if entry[0] == "port" else entry[1][1]) for entry in found)
                    raise SystemExit(f"{module.name}: chain {chain} has {len(found)} successors after {where}"
                                     + (f" ({kinds})" if kinds else ""))
                kind, load, sense = found[0]
                parity ^= sense
                if kind == "port":
                    if load != f"scan_out[{chain}]":
                        raise SystemExit(f"{module.name}: chain {chain} ends at {load}")
                    break
                if kind == "flop":
                    _, name, inversion, output = load
                    if name in placed:
                        raise SystemExit(f"{module.name}: chain {chain} meets {name} twice")
                    placed.add(name)
                    members.append(name)
                    length += 1
                    parity ^= inversion
                    net = output
                else:
                    _, name, master, pin_bit, connections = load
                    inner = int(pin_bit[len("scan_in["):-1])
                    inner_chain = self.chains_of(master)["chains"][inner]
                    if f"{name}/{inner}" in placed:
                        raise SystemExit(f"{module.name}: chain {chain} meets {name}/{inner} twice")
                    placed.add(f"{name}/{inner}")
                    members.append(f"{name}/{inner}")
                    length += inner_chain["length"]
                    parity ^= inner_chain["parity"]
                    out_bits = _bits("scan_out", self.modules[master].ranges)
                    out_nets = _net_list(connections["scan_out"], module)
                    net = find(out_nets[out_bits.index(f"scan_out[{inner}]")])
            chains.append({"length": length, "parity": parity, "members": members})
            chain += 1
        missing = sorted(set(scan_flops + block_chains) - placed)
        if missing:
            raise SystemExit(f"{module.name}: {len(missing)} scan flops or block chains on no chain, "
                             f"first {missing[0]}")
        return {"chains": chains, "scan_flops": len(scan_flops)}


# Bench
def stimulus(chains, cycles, seed):
    """One bit stream a chain: alternating bits, a walking one, then pseudo-random bits."""
    streams = []
    for chain in range(chains):
        generator = random.Random(seed * 1000 + chain)
        alternating = [(index + chain) % 2 for index in range(HEAD_ALTERNATING)]
        walking = [0] * HEAD_WALKING
        walking[HEAD_WALKING // 2 + chain % (HEAD_WALKING // 2)] = 1
        tail = [generator.randrange(2) for _ in range(cycles - HEAD_ALTERNATING - HEAD_WALKING)]
        streams.append(alternating + walking + tail)
    return streams


def write_bench(path, module, clocks, holds, cycles, period):
    scan_width = len(_bits("scan_in", module.ranges))
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam real PERIOD = {period};")
    lines.append("  logic clock = 1'b0;")
    lines.append(f"  logic [{scan_width - 1}:0] stimulus [0:CYCLES - 1];")
    lines.append(f"  logic [{scan_width - 1}:0] scan_in;")
    lines.append(f"  wire [{scan_width - 1}:0] scan_out;")
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in clocks:
            connections.append(f"    .{port}(clock)")
        elif direction == "input":
            span = module.ranges.get(port)
            width = abs(span[0] - span[1]) + 1 if span else 1
            value = holds.get(port, 0)
            connections.append(f"    .{port}({width}'d{value})")
        else:
            connections.append(f"    .{port}()")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always #(PERIOD / 2) clock = ~clock;")
    lines.append("")
    lines.append("  // Edge t comes at (t + 0.5) periods. Inputs change a quarter period ahead of it, and")
    lines.append("  // the outputs are read a quarter period before it, so nothing shares a step with an edge.")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    lines.append("    scan_in = stimulus[0];")
    lines.append("    #(PERIOD / 4);")
    lines.append("    for (int t = 0; t < CYCLES; t++) begin")
    lines.append('      $display("SCAN %0d %b", t, scan_out);')
    lines.append("      #(PERIOD / 2);")
    lines.append("      if (t + 1 < CYCLES) scan_in = stimulus[t + 1];")
    lines.append("      #(PERIOD / 2);")
    lines.append("    end")
    lines.append('    $display("SCAN END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    modules = read_netlist(args.netlist)
    masters = set()
    for module in modules.values():
        masters |= {master for master, _, _ in module.instances if master not in modules}
    cells = liberty_models.read_cells(args.liberty, masters)
    missing = sorted(masters - set(cells))
    if missing:
        sys.exit(f"no Liberty cell for {' '.join(missing)}")

    trace = Trace(modules, cells)
    result = trace.chains_of(args.top)
    chains = result["chains"]
    for name, block in trace.chains.items():
        if name != args.top:
            lengths = " ".join(f"{c['length']}{'i' if c['parity'] else ''}" for c in block["chains"])
            print(f"{name}: chains of {lengths} flops (i: inverting)")

    cycles = max(chain["length"] for chain in chains) + HEAD_ALTERNATING + HEAD_WALKING + TAIL
    streams = stimulus(len(chains), cycles, args.seed)
    with open(os.path.join(args.out, "stimulus.mem"), "w") as handle:
        for t in range(cycles):
            handle.write("".join(str(streams[chain][t]) for chain in reversed(range(len(chains)))) + "\n")

    holds = dict(item.split("=") for item in args.hold)
    holds = {name: int(value) for name, value in holds.items()}
    holds[args.scan_enable] = 1
    write_bench(os.path.join(args.out, "scan_shift_tb.sv"), modules[args.top], set(args.clock), holds, cycles,
                args.period)
    liberty_models.write_models(cells, os.path.join(args.out, "cells.v"), "scripts/scan_shift.py")

    files = ["cells.v", "scan_shift_tb.sv"]
    files += [os.path.abspath(path) for path in args.netlist]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    expected = {"top": args.top, "cycles": cycles, "seed": args.seed, "scan_flops": result["scan_flops"],
                "chains": [{"length": c["length"], "parity": c["parity"], "first": c["members"][:1],
                            "last": c["members"][-1:]} for c in chains]}
    with open(os.path.join(args.out, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)
    print(f"{args.top}: {len(chains)} chains traced, {result['scan_flops']} scan flops of its own, "
          f"{cycles} shift cycles")
    for index, chain in enumerate(chains):
        print(f"  chain {index}: {chain['length']} flops, {'inverting' if chain['parity'] else 'not inverting'}")


# Judgement
def judge(args):
    with open(os.path.join(args.out, "expected.json")) as handle:
        expected = json.load(handle)
    chains = expected["chains"]
    cycles = expected["cycles"]
    streams = stimulus(len(chains), cycles, expected["seed"])
    seen = {}
    finished = False
    with open(args.log) as handle:
        for line in handle:
            found = re.match(r"\s*SCAN (\d+) ([01xXzZ]+)\s*$", line)
            if found:
                bits = found.group(2).lower()
                seen[int(found.group(1))] = bits[::-1]
            elif line.strip() == "SCAN END":
                finished = True
    failures = 0
    if not finished or len(seen) != cycles:
        print(f"FAIL: the run logged {len(seen)} of {cycles} cycles")
        failures += 1
    print(f"{'chain':>5} {'traced':>7} {'measured':>8} {'inverts':>7} {'first known':>11}  result")
    for index, chain in enumerate(chains):
        outputs = [seen.get(t, "x" * len(chains))[index] for t in range(cycles)]
        inputs = streams[index]
        matches = []
        for delay in range(1, cycles - TAIL + 1):
            for parity in (0, 1):
                if all(outputs[t] == str(inputs[t - delay] ^ parity) for t in range(delay, cycles)):
                    matches.append((delay, parity))
        known = next((t for t in range(cycles) if outputs[t] in "01"), None)
        verdict = "PASS"
        if len(matches) != 1:
            verdict = "FAIL: pattern not found at scan_out" if not matches else "FAIL: ambiguous"
        elif matches[0] != (chain["length"], chain["parity"]):
            verdict = "FAIL: length or inversion differs from the netlist"
        elif known != chain["length"]:
            verdict = "FAIL: scan_out known before the chain was flushed"
        measured = matches[0] if len(matches) == 1 else ("-", "-")
        if verdict != "PASS":
            failures += 1
        inverts = {0: "no", 1: "yes"}.get(measured[1], "-")
        print(f"{index:>5} {chain['length']:>7} {measured[0]:>8} {inverts:>7} {str(known):>11}  {verdict}")
    total = sum(chain["length"] for chain in chains)
    print(f"{len(chains)} chains, {total} flops in series, {cycles} shift cycles")
    print(f"SCAN SHIFT {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the bench, cell models and stimulus")
    setup.add_argument("--netlist", nargs="+", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--liberty", nargs="+", required=True)
    setup.add_argument("--clock", nargs="+", required=True)
    setup.add_argument("--scan-enable", default="scan_en")
    setup.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE for inputs held other than at 0")
    setup.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)
    check = commands.add_parser("judge", help="compare the run's scan outputs with the traced chains")
    check.add_argument("--out", required=True)
    check.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        sys.exit(judge(args))


if __name__ == "__main__":
    main()
