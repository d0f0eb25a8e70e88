#!/usr/bin/env python3
"""Tile outline from the synthesized cell area, as flow settings.

Run when a release changes the tile netlist; flow/tile/config.mk holds its figures as fixed settings.
"""
import argparse
import json
import math

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("counts", help="cell figures of the synthesized netlist (JSON)")
    parser.add_argument("--utilization", type=float, default=0.58)
    parser.add_argument("--aspect", type=float, default=1.15, help="core height over width")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--output", help="file for the settings; printed when left out")
    args = parser.parse_args()

    with open(args.counts) as handle:
        figures = json.load(handle)

    # Scan flops replace the plain ones before placement, so the core is sized for the scan netlist.
    core_area = figures["scan_area_um2"] / args.utilization
    width = math.sqrt(core_area / args.aspect)
    core_width = math.ceil(width / SITE_WIDTH) * SITE_WIDTH
    core_height = math.ceil(core_area / core_width / ROW_HEIGHT) * ROW_HEIGHT
    margin_x = math.ceil(args.margin / SITE_WIDTH) * SITE_WIDTH
    margin_y = math.ceil(args.margin / ROW_HEIGHT) * ROW_HEIGHT
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y

    lines = [
        "# Written by flow/tile/outline.py from the synthesized netlist's cell figures.",
        f"# Scan netlist {figures['scan_area_um2']:.1f} um2 at {100 * args.utilization:.0f}% utilization:"
        f" core {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.0f} um2).",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}",
        f"export TILE_UTILIZATION = {100 * args.utilization:.0f}",
        "",
    ]
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
