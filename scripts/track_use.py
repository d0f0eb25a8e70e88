#!/usr/bin/env python3
"""Routed track use of the top per layer, in the spine and in the channels between tiles."""
import argparse
import re
import sys

TILE = "dfse_tile"
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    # Tracks across a horizontal layer are stepped in Y, across a vertical one in X. A layer can have
    # several patterns (M2 has seven offsets in each row), whose densities add.
    density = {}
    patterns = set(re.findall(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+)", text))
    for axis, _, step, layer in patterns:
        if (layer in HORIZONTAL) == (axis == "Y"):
            density[layer] = density.get(layer, 0.0) + units / int(step)
    pitches = {layer: 1.0 / value for layer, value in density.items()}
    tiles = []
    components = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    for name, x, y in re.findall(rf"- (\S+) {TILE} \+ \w+ \( (-?\d+) (-?\d+) \)", components):
        tiles.append((int(x) / units, int(y) / units))
    nets = text[text.find("\nNETS"):text.find("END NETS")]
    return units, pitches, tiles, nets


def segments(nets, units):
    """(layer, x0, y0, x1, y1) of every routed wire of the signal and clock nets, in um."""
    wire = re.compile(r"(?:ROUTED|NEW) (M\d+)(?: \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)")
    for layer, x0, y0, x1, y1 in wire.findall(nets):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        yield layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units


def clipped_length(segment, box):
    _, x0, y0, x1, y1 = segment
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0.0
        return max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        return max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--output", help="report file")
    # Global routing keeps at least 10% of every layer's tracks in reserve (flow/top/grt_layers.tcl),
    # so a region that uses more than 90% of a layer is routed past the router's own plan.
    parser.add_argument("--max-percent", type=float, default=90.0)
    args = parser.parse_args()

    with open(args.tile_lef) as handle:
        width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups())
    units, pitches, tiles, nets = read_def(args.def_file)
    if len(tiles) != 16 or not all(layer in pitches for layer in LAYERS) or "ROUTED" not in nets:
        print(f"FAIL {args.def_file}: {len(tiles)} tiles, tracks on {sorted(pitches)}, "
              f"{'routed' if 'ROUTED' in nets else 'no routed'} nets")
        return 1

    # Spine between the rows of tiles, channels between the columns of each row
    xs = sorted({x for x, _ in tiles})
    ys = sorted({y for _, y in tiles})
    south, north = ys[0], ys[-1]
    boxes = {"spine": (xs[0], south + height, xs[-1] + width, north)}
    for index, (left, right) in enumerate(zip(xs, xs[1:])):
        for row, bottom in (("south", south), ("north", north)):
            boxes[f"channel {index}-{index + 1} {row}"] = (left + width, bottom, right, bottom + height)

    used = {name: {layer: 0.0 for layer in LAYERS} for name in boxes}
    worst = (0.0, "", "")
    for segment in segments(nets, units):
        if segment[0] not in LAYERS:
            continue
        for name, box in boxes.items():
            used[name][segment[0]] += clipped_length(segment, box)

    lines = [f"{'region':24s} {'size um':>15s} " + " ".join(f"{layer:>14s}" for layer in LAYERS)]
    for name, (left, bottom, right, top) in boxes.items():
        cells = []
        for layer in LAYERS:
            across = (top - bottom) if layer in HORIZONTAL else (right - left)
            along = (right - left) if layer in HORIZONTAL else (top - bottom)
            tracks = across / pitches[layer]
            capacity = tracks * along
            share = 100.0 * used[name][layer] / capacity if capacity else 0.0
            worst = max(worst, (share, name, layer))
            cells.append(f"{int(used[name][layer] / along):5d}/{int(tracks):4d} {share:3.0f}%")
        lines.append(f"{name:24s} {right - left:7.1f}x{top - bottom:6.1f} " + " ".join(f"{c:>14s}" for c in cells))
    lines.append("Each cell: mean routed tracks (signal and clock wire length over the region's length) / tracks "
                 "across the region, and the share of track length used. Supply straps are not counted.")
    failed = worst[0] > args.max_percent
    lines.append(f"{'FAIL' if failed else 'PASS'} track use: at most {worst[0]:.0f}% ({worst[2]} in {worst[1]}), "
                 f"bar {args.max_percent:g}%")
    report = "\n".join(lines)
    print(report)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(report + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
