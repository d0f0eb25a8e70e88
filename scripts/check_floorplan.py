#!/usr/bin/env python3
"""Holds a placed tile DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
PIN_LAYERS = {"M3", "M5"}
SUPPLY_PIN_LAYER = "M6"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if found and not line.lstrip().startswith("#"):
                    settings[found.group(1)] = found.group(2)
    return settings


def read_lefs(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return []
    return [part.split() for part in re.split(r";\s*\n", found.group(1)) if part.strip().startswith("-")]


def transform(rect, orient, origin):
    (x1, y1), (x2, y2) = rect
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}[orient]
    a, b, c, d = turns
    points = [(a * x + b * y + origin[0], c * x + d * y + origin[1]) for x, y in ((x1, y1), (x2, y2))]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append([int(v) for v in found.groups()[1:]])
    components = {}
    for words in statements(text, "COMPONENTS"):
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED")), None)
        location = (int(words[place + 2]), int(words[place + 3]), words[place + 5]) if place else None
        components[words[1]] = (words[2], location)
    pins = {}
    for words in statements(text, "PINS"):
        entry = {"net": None, "use": "SIGNAL", "layer": None, "rect": None, "place": None}
        for i, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[i + 1]
            elif word == "USE":
                entry["use"] = words[i + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[i + 1]
                entry["rect"] = ((int(words[i + 3]), int(words[i + 4])), (int(words[i + 7]), int(words[i + 8])))
            elif word in ("PLACED", "FIXED") and entry["place"] is None:
                entry["place"] = ((int(words[i + 2]), int(words[i + 3])), words[i + 5])
        pins[words[1]] = entry
    nets = {}
    for words in statements(text, "NETS"):
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets[words[1]] = connections
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0))) if "SPECIALNETS" in text else set()
    wire_layers = set()
    if re.search(r"^NETS", text, re.M):
        nets_text = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
        wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", nets_text))
    blockages = re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers, "wire_layers": wire_layers,
            "blockages": [[int(v) for v in box] for box in blockages]}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures += 1


def check_utilization(design, sizes, band, report):
    units = design["units"]
    starts = sorted({r[1] for r in design["rows"]})
    row_height = min(b - a for a, b in zip(starts, starts[1:])) if len(starts) > 1 else 0
    core = [min(r[0] for r in design["rows"]), starts[0],
            max(r[0] + r[2] * r[4] for r in design["rows"]), starts[-1] + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cell_area = 0.0
    missing = set()
    for master, _ in design["components"].values():
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cell_area += width * height
    if missing:
        report.item(False, "cells", f"no LEF size for {sorted(missing)[:5]}")
    utilization = 100 * cell_area / core_area
    low, high = band
    report.item(low <= utilization <= high, "utilization",
                f"{utilization:.1f}% of {core_area:.0f} um2 (band {low}% to {high}%)")
    return core


def check_pins(design, report):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["place"] is None]
    report.item(not unplaced, "pins placed", f"{len(signal) - len(unplaced)} of {len(signal)}"
                + (f", unplaced: {unplaced[:5]}" if unplaced else ""))
    off_edge, off_layer = [], []
    for name, pin in signal.items():
        if pin["place"] is None:
            continue
        box = transform(pin["rect"], pin["place"][1], pin["place"][0])
        if box[1] != die[1] or box[3] >= (die[1] + die[3]) / 2:
            off_edge.append(name)
        if pin["layer"] not in PIN_LAYERS:
            off_layer.append(f"{name} on {pin['layer']}")
    report.item(not off_edge, "pins on the south edge", f"{len(signal) - len(off_edge)} of {len(signal)}"
                + (f", elsewhere: {off_edge[:5]}" if off_edge else ""))
    report.item(not off_layer, "pin layers M3 and M5", f"{len(signal) - len(off_layer)} of {len(signal)}"
                + (f", others: {off_layer[:5]}" if off_layer else ""))
    wrong = [name for name, pin in supply.items() if pin["layer"] != SUPPLY_PIN_LAYER]
    report.item(bool(supply) and not wrong, "supply pins on M6", f"{len(supply)} pins"
                + (f", others: {wrong[:5]}" if wrong else ""))


def check_layers(design, settings, report):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    ok = low in ROUTING_LAYERS and high in ROUTING_LAYERS
    report.item(ok, "routing layers in settings", f"{low} to {high} (allowed M1 to M6)")
    used = design["special_layers"] | design["wire_layers"]
    beyond = sorted(used - set(ROUTING_LAYERS))
    report.item(not beyond, "layers in the layout", f"{', '.join(sorted(used)) or 'none'}"
                + (f", beyond M6: {beyond}" if beyond else ""))


def check_keepouts(design, report):
    inside = []
    for box in design["blockages"]:
        for name, (master, location) in design["components"].items():
            if location and box[0] <= location[0] < box[2] and box[1] <= location[1] < box[3]:
                inside.append(name)
    report.item(not inside, "keep-outs", f"{len(design['blockages'])} placement blockages"
                + (f", cells inside: {inside[:5]}" if inside else ""))


def check_scan(design, directions, chains_wanted, tolerance, report):
    components = design["components"]
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                loads[net].append((instance, pin))
            elif directions.get(components.get(instance, ("", None))[0], {}).get(pin) == "INPUT":
                loads[net].append((instance, pin))

    def reached(net, seen):
        """Scan inputs and scan-out ports fed by a net, through buffers and inverters."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = components[instance][0]
            if master.startswith("SDFH") and pin == "SI":
                found.append((instance, pin))
            elif PASS_THROUGH.match(master) and instance not in seen:
                seen.add(instance)
                output = next((p for p, d in directions[master].items() if d == "OUTPUT"), None)
                if (instance, output) in net_of:
                    found += reached(net_of[(instance, output)], seen)
        return found

    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain = sorted(name for name, (master, _) in components.items() if re.match(r"^DFF", master))
    report.item(not plain, "scan flops", f"{len(flops)} scan flops"
                + (f", {len(plain)} plain flops such as {plain[:3]}" if plain else ""))

    scan_inputs = sorted((name for name in design["pins"] if name.startswith("scan_in")),
                         key=lambda n: int(re.search(r"(\d+)", n.replace("scan_in", "")).group(1)))
    membership = defaultdict(int)
    lengths, faults = [], []
    for port in scan_inputs:
        net = design["pins"][port]["net"]
        length, end = 0, None
        seen = set()
        while net is not None:
            nexts = reached(net, seen)
            if len(nexts) != 1:
                faults.append(f"{port}: {len(nexts)} successors after {length} flops")
                break
            instance, pin = nexts[0]
            if instance == "PIN":
                end = pin
                break
            if membership[instance]:
                faults.append(f"{port}: {instance} met twice")
                break
            membership[instance] += 1
            length += 1
            net = net_of.get((instance, "QN"))
        lengths.append(length)
        if end is None and not faults:
            faults.append(f"{port}: no scan output at the end")
    report.item(len(scan_inputs) == chains_wanted and not faults, "scan chains",
                f"{len(scan_inputs)} chains of {lengths}" + (f"; {faults[:3]}" if faults else ""))
    outside = sorted(flops - set(membership))
    report.item(not outside, "every scan flop in one chain",
                f"{len(flops) - len(outside)} of {len(flops)}" + (f", outside: {outside[:3]}" if outside else ""))
    spread = max(lengths) - min(lengths) if lengths else 0
    report.item(bool(lengths) and spread <= tolerance, "chain balance",
                f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, spread {spread} (at most {tolerance})")

    enable = design["pins"].get("scan_en", {}).get("net")
    enable_loads, seen = set(), set()
    stack = [enable]
    while stack:
        net = stack.pop()
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                continue
            master = components[instance][0]
            if PASS_THROUGH.match(master) and instance not in seen:
                seen.add(instance)
                output = next((p for p, d in directions[master].items() if d == "OUTPUT"), None)
                if (instance, output) in net_of:
                    stack.append(net_of[(instance, output)])
            elif pin == "SE":
                enable_loads.add(instance)
    wanted = {name for name, (master, _) in components.items() if master.startswith(("SDFH", "ICG"))}
    missing = sorted(wanted - enable_loads)
    report.item(not missing, "scan_en to every scan flop and clock gate",
                f"{len(wanted) - len(missing)} of {len(wanted)}" + (f", missing: {missing[:3]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the tile")
    parser.add_argument("--settings", action="append", default=[], help="flow settings (make syntax)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF; default: the ASAP7 platform's")
    parser.add_argument("--utilization", default="55,65", help="band in percent (placement adds buffers to 58%%)")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=int, default=4, help="largest difference of chain lengths")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    sizes, directions = read_lefs(lefs)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    report = Report()
    check_utilization(design, sizes, [float(v) for v in args.utilization.split(",")], report)
    check_pins(design, report)
    check_layers(design, settings, report)
    check_keepouts(design, report)
    check_scan(design, directions, args.chains, args.balance, report)
    print(f"{'FLOORPLAN PASS' if not report.failures else f'FLOORPLAN FAIL ({report.failures})'}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
