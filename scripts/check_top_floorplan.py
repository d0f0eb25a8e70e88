#!/usr/bin/env python3
"""Holds a placed top DEF and the flow's settings to the top's floorplan targets."""
import argparse
import glob
import os
import re
import sys

from check_floorplan import Report, read_def, read_lefs, read_settings, transform

TILE = "dfse_tile"
TILES = 16
COLUMNS = 8
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}


def tile_boxes(design, sizes, report):
    """{index: (box, orientation)} of the tile instances, in um."""
    units = design["units"]
    width, height = sizes[TILE]
    found = {}
    for name, (master, location) in design["components"].items():
        if master != TILE:
            continue
        index = int(re.search(r"(\d+)\D*$", name).group(1))
        x, y = location[0] / units, location[1] / units
        found[index] = ((x, y, x + width, y + height), location[2])
    report.item(sorted(found) == list(range(TILES)), "tiles", f"{len(found)} instances of {TILE}")
    return found


def check_tiles(design, tiles, report):
    wrong = [f"{t} is {orient}" for t, (_, orient) in sorted(tiles.items())
             if orient != ("N" if t % 2 == 0 else "FS")]
    report.item(not wrong, "tile orientation", "R0 north, MX south"
                + (f", wrong: {wrong[:4]}" if wrong else ""))

    columns = sorted({round(box[0], 3) for box, _ in tiles.values()})
    misplaced = []
    for t, (box, _) in sorted(tiles.items()):
        column = columns.index(round(box[0], 3)) if round(box[0], 3) in columns else -1
        partner = tiles.get(t ^ 1)
        north = partner is not None and (box[1] > partner[0][1]) == (t % 2 == 0)
        if column != t // 2 or not north:
            misplaced.append(t)
    report.item(len(columns) == COLUMNS and not misplaced, "tile columns",
                f"{len(columns)} columns, tile t in column t div 2, even t north"
                + (f", misplaced: {misplaced[:4]}" if misplaced else ""))

    rights = {round(box[0], 3): box[2] for box, _ in tiles.values()}
    gaps = [round(b - rights[a], 3) for a, b in zip(columns, columns[1:])]
    report.item(bool(gaps) and all(0 < gap <= 12 for gap in gaps), "channels",
                f"{gaps} um (at most 12)")

    units = design["units"]
    origin_x = min(row[0] for row in design["rows"])
    origin_y = min(row[1] for row in design["rows"])
    site = design["rows"][0][4]
    starts = sorted({row[1] for row in design["rows"]})
    height = min(b - a for a, b in zip(starts, starts[1:]))
    off_grid = [t for t, (box, _) in sorted(tiles.items())
                if (round(box[0] * units) - origin_x) % site or (round(box[1] * units) - origin_y) % height]
    report.item(not off_grid, "tiles on the placement grid", f"site {site / units} um, row {height / units} um"
                + (f", off grid: {off_grid}" if off_grid else ""))


def spine_span(tiles):
    south = max(box[3] for t, (box, _) in tiles.items() if t % 2)
    north = min(box[1] for t, (box, _) in tiles.items() if t % 2 == 0)
    return south, north


def check_outline(design, tiles, report):
    units = design["units"]
    die = [value / units for value in design["die"]]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.item(2.5 <= ratio <= 3.5, "outline", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                f"{ratio:.2f} times as wide as tall (2.5 to 3.5)")
    south, north = spine_span(tiles)
    report.item(north > south, "spine", f"{north - south:.2f} um between the tile rows")


def check_spine_cells(design, sizes, tiles, band, report):
    units = design["units"]
    south, north = spine_span(tiles)
    outside, area = [], 0.0
    for name, (master, location) in design["components"].items():
        if master == TILE or location is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        area += width * height
        if location[1] < round(south * units) or location[1] + round(height * units) > round(north * units):
            outside.append(name)
    report.item(not outside, "cells in the spine", f"{len(design['components']) - TILES - len(outside)} inside"
                + (f", outside: {outside[:4]}" if outside else ""))
    starts = sorted({row[1] for row in design["rows"]})
    row_height = min(b - a for a, b in zip(starts, starts[1:])) / units
    row_area = sum(count * step / units * row_height for _, _, count, _, step, _ in design["rows"])
    utilization = 100 * area / row_area if row_area else 0.0
    low, high = band
    report.item(low <= utilization <= high, "spine utilization",
                f"{utilization:.1f}% of {row_area:.0f} um2 of rows (band {low}% to {high}%)")


def check_pins(design, tiles, report):
    units = design["units"]
    die = [value / units for value in design["die"]]
    south, north = spine_span(tiles)
    centre_west = max(box[2] for t, (box, _) in tiles.items() if t // 2 == COLUMNS // 2 - 1)
    centre_east = min(box[0] for t, (box, _) in tiles.items() if t // 2 == COLUMNS // 2)
    west_end = (min(box[0] for box, _ in tiles.values()), max(box[2] for t, (box, _) in tiles.items() if t // 2 == 0))
    east_end = (min(box[0] for t, (box, _) in tiles.items() if t // 2 == COLUMNS - 1), max(box[2] for box, _ in tiles.values()))
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        box = [value / units for value in transform(pin["rect"], pin["place"][1], pin["place"][0])]
        if name.startswith(("smp_", "dec_")):
            edge = box[0] <= die[0] if name.startswith("smp_") else box[2] >= die[2]
            ok = edge and south <= box[1] and box[3] <= north and pin["layer"] in HORIZONTAL
        else:
            # The tile chains' scan inputs lie under the first tiles of their half rows, at the ends
            chain = re.fullmatch(r"scan_in\[(\d+)\]", name)
            low, high = centre_west, centre_east
            if chain and int(chain.group(1)) < 32:
                low, high = west_end if int(chain.group(1)) < 16 else east_end
            ok = box[1] <= die[1] and low <= box[0] and box[2] <= high and pin["layer"] in VERTICAL
        if not ok:
            wrong.append(f"{name} on {pin['layer']} at ({box[0]:.3f}, {box[1]:.3f})")
    report.item(not wrong, "pin sides", f"{count - len(wrong)} of {count}: samples west and decisions east "
                f"within the spine on M4/M6, scan_in[0:15] and [16:31] south under the west and east end "
                f"tiles, the rest south between {centre_west:.3f} and {centre_east:.3f} um"
                + (f", wrong: {wrong[:4]}" if wrong else ""))


def check_layers(design, settings, report):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.item(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "routing layers in settings",
                f"{low} to {high} (allowed M1 to M7)")
    beyond = sorted(design["wire_layers"] - set(SIGNAL_LAYERS))
    report.item(not beyond, "signal layers in the layout",
                f"{', '.join(sorted(design['wire_layers'])) or 'no wires yet'}"
                + (f", beyond M7: {beyond}" if beyond else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the top")
    parser.add_argument("--tile-lef", required=True, help="LEF of dfse_tile")
    parser.add_argument("--settings", action="append", default=[], help="flow settings (make syntax)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF; default: the ASAP7 platform's")
    parser.add_argument("--utilization", default="1,70", help="band of the spine's rows in percent")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    sizes, _ = read_lefs(lefs + [args.tile_lef])
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    report = Report()
    tiles = tile_boxes(design, sizes, report)
    if len(tiles) == TILES:
        check_outline(design, tiles, report)
        check_tiles(design, tiles, report)
        check_spine_cells(design, sizes, tiles, [float(v) for v in args.utilization.split(",")], report)
        check_pins(design, tiles, report)
    check_layers(design, settings, report)
    print(f"{'FLOORPLAN PASS' if not report.failures else f'FLOORPLAN FAIL ({report.failures})'}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
