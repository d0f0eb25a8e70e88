#!/usr/bin/env python3
"""Static IR drop of tile and top on each rail, added, from the two sign-off reports."""
import argparse
import json
import re
import sys


def drops(report_file):
    with open(report_file) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        raise SystemExit(f"FAIL {report_file}: the ir check did not pass ({check and check.get('status')})")
    result = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\w+)$", item.get("name", ""))
        figure = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not found or not figure:
            raise SystemExit(f"FAIL {report_file}: unread ir item {item}")
        result[found.group(1)] = float(figure.group(1))
    if not result:
        raise SystemExit(f"FAIL {report_file}: no ir items")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="sign-off report.json of dfse_tile")
    parser.add_argument("--top", required=True, help="sign-off report.json of dfse")
    parser.add_argument("--max-percent", type=float, default=3.0)
    args = parser.parse_args()

    tile = drops(args.tile)
    top = drops(args.top)
    if set(tile) != set(top):
        print(f"FAIL rails differ: tile {sorted(tile)}, top {sorted(top)}")
        return 1
    failed = False
    figures = []
    for rail in sorted(tile):
        total = tile[rail] + top[rail]
        bad = total > args.max_percent
        failed |= bad
        figures.append(f"{rail} {total:.2f}%")
        print(f"{'FAIL' if bad else 'pass'} {rail}: tile {tile[rail]:.2f}% + top {top[rail]:.2f}% = {total:.2f}% "
              f"(at most {args.max_percent:g}%)")
    print(f"{'FAIL' if failed else 'PASS'} IR drop of tile and top: {', '.join(figures)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
