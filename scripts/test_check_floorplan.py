#!/usr/bin/env python3
"""The floorplan check passes a small legal tile and fails it once a pin leaves the south edge."""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
FLOPS_PER_CHAIN = 2


def tile_def(moved_pin=None):
    width, rows = 9234, 4
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN dfse_tile ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width + 2160} {rows * 270 + 2160} ) ;"]
    for row in range(rows):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} {orient} DO 171 BY 1 STEP 54 0 ;")
    flops = [f"chain{c}_flop{k}" for c in range(CHAINS) for k in range(FLOPS_PER_CHAIN)]
    lines.append(f"COMPONENTS {len(flops)} ;")
    for index, name in enumerate(flops):
        x, y = 1080 + (index % 6) * 1404, 1080 + (index // 6) * 270
        lines.append(f"- {name} SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    pins = [("scan_en", "INPUT")] + [(f"scan_in[{c}]", "INPUT") for c in range(CHAINS)]
    pins += [(f"scan_out[{c}]", "OUTPUT") for c in range(CHAINS)]
    lines.append(f"PINS {len(pins) + 2} ;")
    for index, (name, direction) in enumerate(pins):
        x, y, orient = 1200 + 400 * index, 0, "N"
        if name == moved_pin:
            x, y, orient = width + 2160, 1500, "W"
        layer = "M3" if index % 2 == 0 else "M5"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer} ( -9 0 ) ( 9 100 ) + PLACED ( {x} {y} ) {orient} ;")
    for supply in ("VDD", "VSS"):
        use = "POWER" if supply == "VDD" else "GROUND"
        lines.append(f"- {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"  + PORT + LAYER M6 ( 0 -144 ) ( 11394 144 ) + FIXED ( 0 2000 ) N ;")
    lines.append("END PINS")
    nets = [f"- scan_en ( PIN scan_en ) " + " ".join(f"( {f} SE )" for f in flops) + " ;"]
    for c in range(CHAINS):
        first, second = f"chain{c}_flop0", f"chain{c}_flop1"
        nets.append(f"- scan_in[{c}] ( PIN scan_in[{c}] ) ( {first} SI ) ;")
        nets.append(f"- link{c} ( {first} QN ) ( {second} SI ) ;")
        nets.append(f"- scan_out[{c}] ( PIN scan_out[{c}] ) ( {second} QN ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def run_check(text, folder, name):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    settings = os.path.join(folder, "settings.mk")
    with open(settings, "w") as handle:
        handle.write("export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M6\n")
    return subprocess.run([sys.executable, os.path.join(HERE, "check_floorplan.py"), path, "--settings", settings],
                          capture_output=True, text=True)


def test_legal_tile_passes():
    with tempfile.TemporaryDirectory() as folder:
        result = run_check(tile_def(), folder, "legal.def")
        assert result.returncode == 0, result.stdout


def test_pin_off_the_south_edge_fails():
    with tempfile.TemporaryDirectory() as folder:
        result = run_check(tile_def(moved_pin="scan_out[3]"), folder, "moved_pin.def")
        assert result.returncode == 1, result.stdout
        assert "FAIL pins on the south edge: 16 of 17, elsewhere: ['scan_out[3]']" in result.stdout


if __name__ == "__main__":
    for test in (test_legal_tile_passes, test_pin_off_the_south_edge_fails):
        test()
        print(f"passed {test.__name__}")
