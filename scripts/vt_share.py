#!/usr/bin/env python3
"""SLVT share of the placed cells of the tile and of the top with its tiles counted."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(def_file):
    """Logic cells and SLVT cells of a DEF's COMPONENTS, and the instances of other masters."""
    cells = slvt = 0
    blocks = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not found:
                continue
            master = found.group(2)
            if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
                blocks[master] = blocks.get(master, 0) + 1
                continue
            if PHYSICAL.match(master):
                continue
            cells += 1
            slvt += master.endswith("_SL")
    if cells == 0:
        raise SystemExit(f"FAIL {def_file}: no cells found")
    return cells, slvt, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True, help="final DEF of dfse_tile")
    parser.add_argument("--top-def", required=True, help="final DEF of dfse")
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--max-percent", type=float, default=25.0)
    args = parser.parse_args()

    tile_cells, tile_slvt, _ = count_cells(args.tile_def)
    spine_cells, spine_slvt, blocks = count_cells(args.top_def)
    if blocks.get("dfse_tile", 0) != args.tiles:
        print(f"FAIL {args.top_def}: {blocks.get('dfse_tile', 0)} tiles, {args.tiles} expected")
        return 1
    top_cells = spine_cells + args.tiles * tile_cells
    top_slvt = spine_slvt + args.tiles * tile_slvt

    failed = False
    for name, slvt, cells in (("tile", tile_slvt, tile_cells), ("spine", spine_slvt, spine_cells),
                              ("top", top_slvt, top_cells)):
        share = 100.0 * slvt / cells
        bad = share > args.max_percent and name != "spine"
        failed |= bad
        bar = "" if name == "spine" else f" (at most {args.max_percent:g}%)"
        print(f"{'FAIL' if bad else 'pass'} {name:5s} {slvt} of {cells} cells SLVT, {share:.2f}%{bar}")
    print(f"{'FAIL' if failed else 'PASS'} SLVT share: tile {100.0 * tile_slvt / tile_cells:.2f}%, "
          f"top {100.0 * top_slvt / top_cells:.2f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
