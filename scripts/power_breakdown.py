#!/usr/bin/env python3
"""Power of a level by cell class and by unit, from sign-off's per-instance power table.

Sign-off's power check writes power/instances.tsv (instance, cell, internal, switching, leakage and
total power in W, at TT on the workload). Synthesis flattens the tile, so its logic cells lose their
hierarchical names, while registers and clock gates keep theirs. A cell is given the unit of the
nearest register, clock gate, macro pin or output port that its output reaches through logic
(the cone it computes), found by a breadth-first walk backwards from those sinks over the final
netlist; repair and hold buffers are placed the same way. A second unit column gives the nearest
register or input port upstream (the unit whose outputs the cell consumes).

Classes: registers, clock gates, clock tree (buffers and inverters on clock nets), hold buffers,
repair buffers (inserted by the layout flow), fill and taps, logic, and macros.
"""
import argparse
import collections
import csv
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
CLASSES = ("registers", "clock gates", "clock tree", "hold buffers", "repair buffers", "logic", "macros",
           "fill and taps")

# Units of each level: (unit, pattern on a register's, clock gate's or port's name), first match wins
UNITS = {
    "dfse_tile": [
        ("window buffer", r"\.u_buffer\."),
        ("branch metrics", r"\.u_branch_metrics\."),
        ("add-compare-select", r"\.u_acs\."),
        ("survivor memory", r"\.u_survivor\."),
        ("result select", r"\.u_result_select\."),
        ("coefficient path", r"^(g_bank|coef_word|coef_|strobe|newest|load)|\.u_engine\.(alpha|bank_select)|\.u_start_gate\."),
        ("sample input", r"^(sample_word|u_sample_gate|smp_)"),
        ("decision output", r"^(dec_data|u_output_gate|output_busy|word_select)"),
        ("scan", r"^scan_"),
        ("tile control", r"."),
    ],
    "dfse": [
        ("sample port", r"^(u_sample_port\.|smp_)"),
        ("distribution", r"^(u_mid_spine\.|u_scheduler\.|tile:smp_)"),
        ("reorder", r"^(u_collect\.|u_valid_delay\.|tile:dec_)"),
        ("decision port", r"^(u_decision_port\.|dec_)"),
        ("AXI and configuration", r"^(u_axi_slave\.|u_config_registers\.|u_coef_path\.|s_axi_|tile:coef_)"),
        ("resets", r"^(u_core_reset_sync|u_axi_reset_sync|u_reset_release|tile:rst)"),
        ("scan", r"^(scan_|tile:scan_)"),
        ("spine other", r"."),
    ],
}


class ParseError(Exception):
    pass


def read_power(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise ParseError(f"{path}: empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise ParseError(f"{path}: no column {', '.join(missing)} in the header {header}")
        index = {column: header.index(column) for column in COLUMNS}
        rows = {}
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise ParseError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise ParseError(f"{path}:{number}: not a number in {fields}")
            rows[fields[index["instance"]]] = (fields[index["cell"]], *values)
    if not rows:
        raise ParseError(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instances of the netlist's one module: name -> (cell, {pin: net}), and the module's ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances, inputs, outputs = {}, set(), set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        if statement.startswith("assign"):
            # A plain connection, kept as a buffer without power so that the walks pass it
            found = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
            if not found:
                raise ParseError(f"{path}: unread assign: {statement[:100]}")
            target, source = (side.lstrip("\\") for side in found.groups())
            instances[f"assign {target}"] = ("ASSIGN", {"A": source, "Y": target})
            continue
        declared = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declared:
            direction, first, last, name = declared.groups()
            bits = [name] if first is None else [f"{name}[{bit}]" for bit in
                                                 range(min(int(first), int(last)), max(int(first), int(last)) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise ParseError(f"{path}: unread statement: {statement[:100]}")
        cell, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            if net.startswith("{"):
                # A bus pin joined to a list of nets, most significant bit first
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise ParseError(f"{path}: no instances")
    return instances, inputs, outputs


def base(name):
    """A register's or gate's name without the synthesis suffix."""
    return re.sub(r"\$.*$", "", name)


def unit_of(level, name):
    for unit, pattern in UNITS[level]:
        if re.search(pattern, name):
            return unit
    raise ParseError(f"no unit for {name}")


def cell_class(name, cell, macros, clock_nets, pins):
    if cell in macros:
        return "macros"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(ASYNC_)?S?DF|DFF|DHL|DLL", cell):
        return "registers"
    if any(net in clock_nets for pin, net in pins.items() if pin in OUTPUT_PINS):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(rebuffer|split|wire|max_|input\d|output\d|place\d|rsz|load_slew|remap|repair|buffer\d|fanout)", name):
        return "repair buffers"
    return "logic"


def attribute(level, instances, inputs, outputs, macros):
    """Each instance's unit, by the nearest sink downstream and the nearest source upstream."""
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                continue
            if pin in OUTPUT_PINS or (cell in macros and pin in macros[cell]):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    sinks = {}
    # In netlist order, so that a cell at equal distance from two units always gets the same one
    sequential = [name for name, (cell, _) in instances.items()
                  if cell.startswith("ICG") or re.match(r"(ASYNC_)?S?DF|DFF|DHL|DLL", cell)]
    for name in sequential:
        sinks[name] = unit_of(level, base(name))
    # Downstream: walk back from registers, gates, macro inputs and output ports
    downstream = dict(sinks)
    frontier = collections.deque()
    for name in sequential:
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin != "CLK" and net in drivers:
                frontier.append((drivers[net], sinks[name]))
    for name, (cell, pins) in instances.items():
        if cell in macros:
            for pin, net in pins.items():
                if pin not in macros[cell] and net in drivers:
                    frontier.append((drivers[net], unit_of(level, f"tile:{pin}")))
    for port in sorted(outputs):
        if port in drivers:
            frontier.append((drivers[port], unit_of(level, port)))
    while frontier:
        name, unit = frontier.popleft()
        if name in downstream:
            continue
        downstream[name] = unit
        cell, pins = instances[name]
        if cell in macros:
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net in drivers and drivers[net] not in downstream:
                frontier.append((drivers[net], unit))
    # Upstream: walk forward from register outputs, macro outputs and input ports
    upstream = dict(sinks)
    frontier = collections.deque()
    for name in sequential:
        for pin, net in instances[name][1].items():
            if pin in OUTPUT_PINS:
                frontier += [(load, sinks[name]) for load, _ in loads.get(net, [])]
    for name, (cell, pins) in instances.items():
        if cell in macros:
            for pin, net in pins.items():
                if pin in macros[cell]:
                    frontier += [(load, unit_of(level, f"tile:{pin}")) for load, _ in loads.get(net, [])]
    for port in sorted(inputs):
        frontier += [(load, unit_of(level, port)) for load, _ in loads.get(port, [])]
    while frontier:
        name, unit = frontier.popleft()
        if name in upstream:
            continue
        upstream[name] = unit
        cell, pins = instances[name]
        if cell in macros:
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                frontier += [(load, unit) for load, _ in loads.get(net, []) if load not in upstream]
    return downstream, upstream


def clock_nets(instances, inputs):
    """Nets of the clock trees: from the clock ports through buffers, inverters and gates to clock pins."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    found = set()
    frontier = [port for port in inputs if port in ("clk", "axi_clk")]
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if re.match(r"(BUF|INV|CKINV|HB)", cell) or (cell.startswith("ICG") and pin == "CLK"):
                frontier += [out for out_pin, out in pins.items() if out_pin in OUTPUT_PINS]
    return found


def breakdown(level, power_path, netlist_path, macros):
    power = read_power(power_path)
    instances, inputs, outputs = read_netlist(netlist_path)
    clocks = clock_nets(instances, inputs)
    downstream, upstream = attribute(level, instances, inputs, outputs, macros)
    # The final netlist leaves out fill and decap cells, which take no power in the table
    missing = [name for name, (cell, *_, total) in power.items() if name not in instances
               and not (cell.startswith(("FILLER", "DECAP", "TAPCELL")) and total == 0.0)]
    if missing:
        raise ParseError(f"{power_path}: {len(missing)} instances not in the netlist, {missing[:3]}")
    rows = []
    for name, (cell, internal, switching, leakage, total) in power.items():
        pins = instances.get(name, (cell, {}))[1]
        kind = cell_class(name, cell, macros, clocks, pins)
        if kind in ("clock tree",):
            unit, source = "clock tree", "clock tree"
        elif kind in ("macros", "fill and taps"):
            unit = source = kind
        else:
            unit = downstream.get(name, "unreached")
            source = upstream.get(name, "unreached")
        rows.append((name, cell, kind, unit, source, internal, switching, leakage, total))
    return rows


def table(title, rows, key, total):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = sums[key(row)]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += row[5 + index]
    lines = [title, "", f"{'':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}"]
    for name, (count, internal, switching, leakage, power) in sorted(sums.items(), key=lambda item: -item[1][4]):
        lines.append(f"{name:28s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.4f} "
                     f"{power * 1e3:9.3f} {100 * power / total:5.1f}%")
    lines.append("")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "INSTANCES_TSV", "NETLIST"))
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("CELL", "OUTPUT_PINS"),
                        help="a macro cell and its output pins (comma-separated bus bases)")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    macros = {cell: _Outputs(outputs.split(",")) for cell, outputs in args.macro}
    lines = [args.title, ""] if args.title else []
    try:
        for level, power_path, netlist_path in args.level:
            if level not in UNITS:
                raise ParseError(f"no units for level {level}")
            rows = breakdown(level, power_path, netlist_path, macros)
            total = sum(row[8] for row in rows)
            unreached = [row for row in rows if row[3] == "unreached" and row[8] > 0]
            lines += [f"{level}: {total * 1e3:.3f} mW in {len(rows)} instances ({power_path})", ""]
            lines += table(f"{level} by class", rows, lambda row: row[2], total)
            lines += table(f"{level} by unit, each cell with the cone it computes", rows, lambda row: row[3], total)
            lines += table(f"{level} by unit and class", [row for row in rows if row[8] > 0],
                           lambda row: f"{row[3][:15]} / {row[2][:11]}", total)
            lines += table(f"{level} by unit, each cell with the unit whose outputs it takes", rows,
                           lambda row: row[4], total)
            lines.append(f"{level}: {len(unreached)} powered cells reached from no register, gate or port "
                         f"({sum(row[8] for row in unreached) * 1e3:.3f} mW)")
            lines.append("")
    except (ParseError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


class _Outputs(set):
    """Output pins of a macro, given by bus base: a pin dec_data[3] matches dec_data."""

    def __contains__(self, pin):
        return set.__contains__(self, pin) or set.__contains__(self, re.sub(r"\[\d+\]$", "", pin))


if __name__ == "__main__":
    sys.exit(main())
