#!/usr/bin/env python3
"""Which of a die's DRC windows sign-off's drc runs have checked, alone and together.

Sign-off's drc check cuts the die into a grid of windows of at most 10 um a side and runs the deck on
a drawn share of them; each run's drc/ folder holds one windowN.gds per window drawn, with every
shape that touches the window. The window of a GDS is the one grid cell that every routing shape
in it (M2 and above, its vias included) touches within the clip's margin of about 0.6 um; the cells
and M1 come whole, so they are not read. The report lists each run's windows and their union, as a share of the die's windows and,
for the top, of the windows that touch the spine between the rows of tiles.
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


# ASAP7's stream layers of V1 and of M2 to M9 with their vias
ROUTING_LAYERS = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
# Shapes that touch a window within this distance come with it
MARGIN = 0.7


class CoverageError(Exception):
    pass


def grid(width, height):
    columns, rows = math.ceil(width / 10 - 1e-9), math.ceil(height / 10 - 1e-9)
    return columns, rows, width / columns, height / rows


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    limits = [-math.inf, -math.inf, math.inf, math.inf]   # largest left and bottom, smallest right and top
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in ROUTING_LAYERS or info.datatype != 0:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans()).to_dtype(layout.dbu)
            limits[0] = max(limits[0], box.left)
            limits[1] = max(limits[1], box.bottom)
            limits[2] = min(limits[2], box.right)
            limits[3] = min(limits[3], box.top)
            shapes += 1
            iterator.next()
    if not shapes:
        raise CoverageError(f"{path}: no shapes")
    columns, rows, pitch_x, pitch_y = grid(width, height)
    # Every shape touches the window: its left edge is at most the window's right edge, and so on.
    found = [(column, row) for column in range(columns) for row in range(rows)
             if column * pitch_x <= limits[2] + MARGIN and (column + 1) * pitch_x >= limits[0] - MARGIN
             and row * pitch_y <= limits[3] + MARGIN and (row + 1) * pitch_y >= limits[1] - MARGIN]
    if len(found) != 1:
        raise CoverageError(f"{path}: {len(found)} grid windows fit its {shapes} shapes")
    return found[0]


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(1 << 20)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return (x1 - x0) / units, (y1 - y0) / units


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF, for its die")
    parser.add_argument("--spine", nargs=4, type=float, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="the spine's box in um (top level)")
    parser.add_argument("--title", default="", help="a first line for the report")
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs (each with drc/window*.gds)")
    args = parser.parse_args(argv)
    try:
        width, height = die_size(args.def_file)
        columns, rows, pitch_x, pitch_y = grid(width, height)
        total = columns * rows
        spine = set()
        if args.spine:
            left, bottom, right, top = args.spine
            spine = {(column, row) for column in range(columns) for row in range(rows)
                     if column * pitch_x < right and (column + 1) * pitch_x > left
                     and row * pitch_y < top and (row + 1) * pitch_y > bottom}
        lines = ([args.title, ""] if args.title else []) + [f"die {width:.3f} x {height:.3f} um: {columns} x {rows} = {total} windows of "
                 f"{pitch_x:.3f} x {pitch_y:.3f} um" + (f", {len(spine)} of them touch the spine" if spine else ""), ""]
        union = set()
        for run in args.runs:
            paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
            if not paths:
                raise CoverageError(f"{run}: no drc/window*.gds")
            windows = {window_of(path, width, height) for path in paths}
            if len(windows) != len(paths):
                raise CoverageError(f"{run}: {len(paths)} window files give {len(windows)} windows")
            new = windows - union
            union |= windows
            lines.append(f"{run}: {len(windows)} windows, {len(new)} new, union {len(union)} of {total} "
                         f"({100 * len(union) / total:.1f}%)")
        lines.append("")
        lines.append(f"union: {len(union)} of {total} windows ({100 * len(union) / total:.1f}% of the die)")
        if spine:
            lines.append(f"spine: {len(union & spine)} of {len(spine)} windows "
                         f"({100 * len(union & spine) / len(spine):.1f}%)")
        missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union)
        lines.append(f"never drawn: {len(missing)} windows" + (f", column/row {missing[:40]}" if missing else ""))
    except (CoverageError, OSError, AttributeError) as error:
        print(f"FAIL {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
