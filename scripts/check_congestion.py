#!/usr/bin/env python3
"""Global-route congestion of a stage log: fails on any overflow."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the global-route stage")
    args = parser.parse_args()

    # The last congestion table of the log is the final route's.
    tables = []
    with open(args.log) as handle:
        for line in handle:
            if re.match(r"\s*Layer\s+Resource\s+Demand\s+Usage", line):
                tables.append({})
            match = re.match(r"\s*(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
            if match and tables:
                layer, resource, demand, usage, horizontal, vertical, total = match.groups()
                tables[-1][layer] = (int(resource), int(demand), float(usage), int(total))
    if not tables or "Total" not in tables[-1]:
        print(f"FAIL no congestion table in {args.log}")
        return 1

    table = tables[-1]
    for layer, (resource, demand, usage, overflow) in table.items():
        print(f"{layer:6s} resource {resource:8d} demand {demand:8d} usage {usage:5.1f}% overflow {overflow}")
    overflow = table["Total"][3]
    if overflow:
        print(f"FAIL global route overflow {overflow}")
        return 1
    print("PASS global route without overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
