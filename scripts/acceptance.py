#!/usr/bin/env python3
"""Both levels from RTL to GDS, their sign-off runs and the project's own checks, with a summary.

Steps that don't depend on each other run side by side, each with a pinned thread count. Every step
writes its log under the output folder. A step fails on a non-zero exit or when its result line is
missing, and the summary's last lines give each level's verdict and each own check's result.
"""
import argparse
import os
import re
import subprocess
import sys
import threading
import time


class Step:
    def __init__(self, name, command, result=None, files=(), after=()):
        self.name = name
        self.command = command
        # Pattern of the line that gives the result and its figure, in the log or in a report file
        self.result = result
        self.files = files
        # Steps that must have passed first; a step waits for them and is not run if one failed
        self.after = after
        self.status = "not run"
        self.seconds = 0.0
        self.lines = []
        self.done = threading.Event()


def run_step(step, folder, environment):
    log = os.path.join(folder, f"{step.name}.log")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(f"$ {step.command}\n")
        handle.flush()
        code = subprocess.call(step.command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                               env=environment, executable="/bin/bash")
    step.seconds = time.time() - start
    text = open(log, errors="replace").read()
    for path in step.files:
        text += open(path, errors="replace").read() if os.path.exists(path) else f"\nmissing {path}\n"
    if step.result:
        step.lines = [line.strip() for line in text.splitlines() if re.search(step.result, line)]
    if code != 0:
        step.status = f"FAIL (exit {code})"
    elif step.result and not step.lines:
        step.status = "FAIL (no result line)"
    else:
        step.status = "PASS"
    print(f"[{time.strftime('%H:%M:%S')}] {step.name}: {step.status} in {step.seconds / 60:.1f} min", flush=True)
    return step.status == "PASS"


def run_side_by_side(steps, folder, environment):
    """Runs each list of steps in a thread of its own, the steps of a list one after another."""
    results = {}

    def sequence(chain):
        for step in chain:
            for earlier in step.after:
                earlier.done.wait()
            if all(earlier.status == "PASS" for earlier in step.after):
                results[step.name] = run_step(step, folder, environment)
            step.done.set()

    threads = [threading.Thread(target=sequence, args=(chain,)) for chain in steps]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/acceptance")
    parser.add_argument("--make", default="make")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--signoff-flags", default="")
    parser.add_argument("--layout-threads", type=int, default=8)
    parser.add_argument("--tile-signoff-cores", type=int, default=5)
    parser.add_argument("--top-signoff-cores", type=int, default=12)
    parser.add_argument("--check-threads", type=int, default=3)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    environment = dict(os.environ)
    environment.pop("MAKEFLAGS", None)
    environment.pop("MFLAGS", None)
    commit = subprocess.run("git rev-parse --short=7 HEAD", shell=True, capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run("git status --porcelain --untracked-files=no", shell=True, capture_output=True,
                           text=True).stdout.strip()
    with open(os.path.join(args.out, "commit.txt"), "w") as handle:
        handle.write(f"{commit}{' with uncommitted changes' if dirty else ''}\n")
    print(f"acceptance build at commit {commit}{' (with uncommitted changes)' if dirty else ''}", flush=True)

    make = f"{args.make} --no-print-directory"
    # Once the tile is built, the top's steps leave its stages alone, so that no two make runs stamp
    # the tile's stages at the same time.
    make_top = f"{make} TILE_BUILD="
    layout = f"TOOL_THREADS={args.layout_threads} TOP_THREADS={args.layout_threads}"
    checks = f"TOOL_THREADS={args.check_threads}"
    signoff = f"{args.signoff} run {args.signoff_flags}".strip()
    top_reports = "build/top/reports"

    tile_flow = Step("tile_flow", f"{make} tile-views {layout}")
    xprop_rtl = Step("check_xprop_rtl", f"{make} check-xprop-rtl", r"XCHECK (PASS|FAIL)|valid decision words")
    tile_signoff = Step("signoff_tile", f"{signoff} signoff/dfse_tile.toml -j {args.tile_signoff_cores}",
                        r"^SIGNOFF ")
    top_flow = Step("top_flow", f"{make_top} top-views {layout}")
    tile_floorplan = Step("check_tile_floorplan", f"{make} tile-check-floorplan",
                          r"FLOORPLAN (PASS|FAIL)|^(PASS|FAIL) utilization")
    scan_tile = Step("check_scan_tile", f"{make} check-scan-tile", r"SCAN SHIFT (PASS|FAIL)|chains?, \d+ flops")
    xprop_synth = Step("check_xprop_synth", f"{make} check-xprop-synth", r"XCHECK (PASS|FAIL)")
    xprop_routed = Step("check_xprop_routed", f"{make} check-xprop-routed", r"XCHECK (PASS|FAIL)")
    top_signoff = Step("signoff_top", f"{signoff} signoff/dfse.toml -j {args.top_signoff_cores}", r"^SIGNOFF ")
    top_floorplan = Step("check_top_floorplan", f"{make_top} top-check-floorplan",
                         r"FLOORPLAN (PASS|FAIL)|^(PASS|FAIL) (outline|channels)")
    scan_top = Step("check_scan_top", f"{make_top} check-scan-top", r"SCAN SHIFT (PASS|FAIL)|chains?, \d+ flops")
    xprop_top = Step("check_xprop_top", f"{make_top} check-xprop-top", r"XCHECK (PASS|FAIL)")
    flat = Step("check_flat_timing", f"{make_top} top-flat-timing {checks}", r"corner (SS|FF) +setup",
                files=[f"{top_reports}/flat_SS.txt", f"{top_reports}/flat_FF.txt"])
    tracks = Step("check_track_use", f"{make_top} top-track-use", r"^(PASS|FAIL) track use")
    slvt = Step("check_slvt_share", f"{make} check-slvt-share", r"^(PASS|FAIL) SLVT share")
    ir = Step("check_ir_share", f"{make} check-ir-share", r"^(PASS|FAIL) IR drop")
    # Hand-off constraints of each level, with their comparison against the project's SDC
    tile_sdc = Step("handoff_sdc_tile", f"{make} tile-handoff-sdc", r"^(PASS|FAIL) dfse_tile: hand-off SDC",
                    files=["build/tile/handoff_sdc/sdc_timing.txt"])
    top_sdc = Step("handoff_sdc_top", f"{make_top} top-handoff-sdc", r"^(PASS|FAIL) dfse: hand-off SDC",
                   files=["build/top/handoff_sdc/sdc_timing.txt"])
    correlation = Step("slack_correlation",
                       f"{args.python} scripts/slack_correlation.py"
                       " --level dfse_tile build/tile/reports build/signoff/dfse_tile/report.json"
                       " --level dfse build/top/reports build/signoff/dfse/report.json",
                       r"^(dfse|level)")

    # The tile first, with the RTL's own check beside it. Then the tile's sign-off, the top's layout
    # and its sign-off, and the own checks of the tile and then of the top go side by side, the
    # top's checks as soon as its layout is done.
    for step in (tile_signoff, top_flow, tile_floorplan, scan_tile, xprop_synth, xprop_routed, tile_sdc):
        step.after = (tile_flow,)
    for step in (top_floorplan, scan_top, xprop_top, flat, tracks, slvt, top_sdc):
        step.after = (top_flow,)
    # The top's power and IR count each tile with the power of the tile's own sign-off run, so the
    # top's sign-off waits for it: run 110's top, started beside the tile's, counted the tiles as
    # their Liberty states.
    top_signoff.after = (top_flow, tile_signoff)
    ir.after = correlation.after = (tile_signoff, top_signoff)
    run_side_by_side([[tile_flow], [xprop_rtl]], args.out, environment)
    run_side_by_side([[tile_signoff],
                      [top_flow, top_signoff],
                      [tile_floorplan, scan_tile, xprop_synth, xprop_routed, tile_sdc,
                       top_floorplan, scan_top, xprop_top, flat, tracks, slvt, top_sdc]], args.out, environment)
    run_side_by_side([[ir, correlation]], args.out, environment)

    steps = [tile_flow, top_flow, tile_signoff, top_signoff, xprop_rtl, tile_floorplan, scan_tile, xprop_synth,
             xprop_routed, top_floorplan, scan_top, xprop_top, flat, tracks, slvt, ir, tile_sdc, top_sdc]
    # The slack table is a report, not a check
    lines = [f"Acceptance build at commit {commit}{' with uncommitted changes' if dirty else ''}", "",
             f"{'step':22s} {'result':22s} minutes"]
    lines += [f"{step.name:22s} {step.status:22s} {step.seconds / 60:7.1f}" for step in steps]
    lines += ["", "Sign-off verdicts"]
    for step in (tile_signoff, top_signoff):
        lines.append(f"  {step.name}: " + (step.lines[-1] if step.lines else step.status))
    lines += ["", "Own checks"]
    for step in steps[4:]:
        lines.append(f"  {step.name}: {step.status}")
        lines += [f"    {line}" for line in step.lines[-6:]]
    lines += ["", "Functional slack of the flow's final reports against sign-off's"]
    lines += [f"  {line}" for line in correlation.lines] or [f"  {correlation.status}"]
    failed = [step.name for step in steps if step.status != "PASS"]
    lines += ["", f"ACCEPTANCE {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}"]
    summary = "\n".join(lines)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
