#!/usr/bin/env python3
"""Functional-mode slack of the flow's stage reports against sign-off's, per level and corner.

The routed stage reads the layout tool's extraction, the final stage OpenROAD's, as sign-off does.
"""
import argparse
import json
import re
import sys


def flow_slack(report_file):
    with open(report_file) as handle:
        found = re.search(r"SUMMARY .*setup_wns=(\S+) .*hold_wns=(\S+)", handle.read())
    if not found:
        raise SystemExit(f"FAIL {report_file}: no SUMMARY line")
    return float(found.group(1)), float(found.group(2))


def signoff_slack(report_file, corner):
    with open(report_file) as handle:
        figures = json.load(handle)["figures"]
    try:
        return (1000.0 * figures[f"setup_slack_func_{corner}_ns"], 1000.0 * figures[f"hold_slack_func_{corner}_ns"])
    except KeyError as missing:
        raise SystemExit(f"FAIL {report_file}: no figure {missing}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "REPORTS", "SIGNOFF_JSON"),
                        required=True, help="level name, folder of its final_func_CORNER.txt, sign-off report.json")
    args = parser.parse_args()

    lines = [f"{'level':10s} {'corner':6s} {'check':6s} {'routed ps':>10s} {'final ps':>9s} {'sign-off ps':>12s} "
             f"{'final - sign-off':>17s}"]
    for name, reports, report_json in args.level:
        for corner in ("SS", "FF"):
            routed = flow_slack(f"{reports}/route_func_{corner}.txt")
            final = flow_slack(f"{reports}/final_func_{corner}.txt")
            signoff = signoff_slack(report_json, corner)
            for index, check in enumerate(("setup", "hold")):
                lines.append(f"{name:10s} {corner:6s} {check:6s} {routed[index]:+10.1f} {final[index]:+9.1f} "
                             f"{signoff[index]:+12.1f} {final[index] - signoff[index]:+17.1f}")
    print("\n".join(lines))
    print("PASS slack correlation table written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
