#!/usr/bin/env python3
"""Pin table of a hard macro's LEF by edge, as an rst table: each bus or group with its layers, span
along the edge and bit order."""
import argparse
import re
import sys
from collections import defaultdict


def read_pins(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise SystemExit(f"FAIL {path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = found.group(1), found.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER\s+(\S+)", body)
        rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)
        if not layer or not rect:
            raise SystemExit(f"FAIL {path}: pin {name} has no layer or shape")
        x0, y0, x1, y1 = map(float, rect.groups())
        pins[name] = (layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    return width, height, pins


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def group_of(name):
    found = re.match(r"(.*?)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    args = parser.parse_args()

    width, height, pins = read_pins(args.lef)
    groups = defaultdict(list)
    for name, (layer, x, y) in pins.items():
        base, bit = group_of(name)
        edge = edge_of(x, y, width, height)
        groups[(edge, base)].append((bit, layer, x, y))

    # A bus whose bits lie apart on the edge is listed as one row a cluster
    clusters = {}
    for (edge, base), members in groups.items():
        members.sort(key=lambda member: (member[0] is None, member[0]))
        runs = [[members[0]]]
        for previous, member in zip(members, members[1:]):
            along = (lambda item: item[3] if edge in ("west", "east") else item[2])
            if abs(along(member) - along(previous)) > 20.0:
                runs.append([])
            runs[-1].append(member)
        for index, run in enumerate(runs):
            clusters[(edge, base, index)] = run

    rows = []
    for (edge, base, _), members in clusters.items():
        along = [y if edge in ("west", "east") else x for _, _, x, y in members]
        layers = "/".join(sorted({layer for _, layer, _, _ in members}))
        bits = sorted(bit for bit, _, _, _ in members if bit is not None)
        if len(bits) == 1:
            order = ""
            label = f"{base}[{bits[0]}]"
        elif bits:
            by_bit = sorted(members, key=lambda member: member[0])
            places = [member[3] if edge in ("west", "east") else member[2] for member in by_bit]
            rising = all(b > a for a, b in zip(places, places[1:]))
            falling = all(b < a for a, b in zip(places, places[1:]))
            if rising or falling:
                axis = {("west", True): "north", ("east", True): "north", ("west", False): "south",
                        ("east", False): "south", ("south", True): "east", ("north", True): "east",
                        ("south", False): "west", ("north", False): "west"}[(edge, rising)]
                order = f"bit order, bit {bits[0]} first, running {axis}"
            else:
                order = "not in bit order"
            label = f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) == bits[-1] - bits[0] + 1 else \
                f"{base}[{', '.join(map(str, bits))}]"
        else:
            order = ""
            label = base
        rows.append((edge, min(along), label, layers, f"{min(along):.3f} to {max(along):.3f}", order))

    edges = ["west", "south", "east", "north"]
    rows.sort(key=lambda row: (edges.index(row[0]), row[1]))
    header = ("Edge", "Pins", "Layers", "Span along the edge, um", "Order")
    table = [header] + [(row[0], row[2], row[3], row[4], row[5]) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table[1:]]
    lines.append(rule)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
