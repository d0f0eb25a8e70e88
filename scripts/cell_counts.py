#!/usr/bin/env python3
"""Cell counts, area and threshold mix of a flat ASAP7 gate netlist."""
import argparse
import gzip
import json
import re
import sys
from collections import Counter

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def netlist_masters(path):
    masters = Counter()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                masters[found.group(1)] += 1
    return masters


def kind(master):
    name = master.split("_ASAP7")[0]
    if name.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if name.startswith("ICG"):
        return "clock_gates"
    if name.startswith(("BUF", "HB")):
        return "buffers"
    if name.startswith("TIE"):
        return "ties"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    parser.add_argument("--scan-flop", default="SDFHx1", help="scan flop that replaces each flop")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    masters = netlist_masters(args.netlist)
    counts = Counter()
    by_vt = Counter()
    area = 0.0
    scan_area = 0.0
    inverters = 0
    for master, number in masters.items():
        group = kind(master)
        counts[group] += number
        vt = VT_SUFFIX.get(master.rsplit("_", 1)[1], "other")
        by_vt[vt] += number
        cell_area = areas.get(master)
        if cell_area is None and group == "physical":
            cell_area = 0.0
        if cell_area is None:
            sys.exit(f"no area for {master}")
        area += number * cell_area
        scan_area += number * cell_area
        if master.startswith("INV"):
            inverters += number
        if group == "flops" and master.startswith("DFF"):
            scan_master = args.scan_flop + "_ASAP7_75t_" + master.rsplit("_", 1)[1]
            scan_area += number * (areas[scan_master] - cell_area)
    total = sum(masters.values())
    figures = {
        "cells": total,
        "logic_cells": counts["logic"],
        "inverters": inverters,
        "buffers": counts["buffers"],
        "flops": counts["flops"],
        "clock_gates": counts["clock_gates"],
        "ties": counts["ties"],
        "area_um2": round(area, 3),
        "scan_area_um2": round(scan_area, 3),
        "cells_by_vt": dict(sorted(by_vt.items())),
        "slvt_share_pct": round(100.0 * by_vt["SLVT"] / total, 2) if total else 0.0,
    }
    text = json.dumps(figures, indent=2)
    if args.json:
        with open(args.json, "w") as handle:
            handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
