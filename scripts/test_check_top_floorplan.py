#!/usr/bin/env python3
"""The top's floorplan check passes a small legal top, and fails it once a tile is turned the wrong way
and once a tile chain's scan input is put in the centre channel."""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
TILE_WIDTH, TILE_HEIGHT = 10800, 10800
CHANNEL, CENTRE_CHANNEL, EDGE, SPINE = 2160, 4320, 1080, 10800


def tile_lef():
    return "\n".join(["VERSION 5.8 ;", "MACRO dfse_tile", "  CLASS BLOCK ;",
                      f"  SIZE {TILE_WIDTH / 1000:.3f} BY {TILE_HEIGHT / 1000:.3f} ;", "END dfse_tile",
                      "END LIBRARY", ""])


def top_def(turned_tile=None, central_scan_in=False):
    columns = []
    x = EDGE
    for column in range(8):
        columns.append(x)
        x += TILE_WIDTH + (CENTRE_CHANNEL if column == 3 else CHANNEL)
    width = x - CHANNEL + EDGE
    height = 2 * EDGE + 2 * TILE_HEIGHT + SPINE
    spine_bottom = EDGE + TILE_HEIGHT
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN dfse ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range(SPINE // 270):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {spine_bottom + 270 * row} {orient} "
                     f"DO {width // 54} BY 1 STEP 54 0 ;")
    components = []
    for tile in range(16):
        north = tile % 2 == 0
        orient = "N" if north else "FS"
        if tile == turned_tile:
            orient = "N"
        y = spine_bottom + SPINE if north else EDGE
        components.append(f"- g_tile\\[{tile}\\].u_tile dfse_tile + PLACED ( {columns[tile // 2]} {y} ) {orient} ;")
    components.append(f"- u_sample_port.word_q DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 {spine_bottom + 540} ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components + ["END COMPONENTS"]
    centre = columns[3] + TILE_WIDTH + CENTRE_CHANNEL // 2
    pins = [("smp_data[0]", 0, spine_bottom + 2000, "M4", "E"),
            ("dec_data[0]", width, spine_bottom + 2000, "M4", "W"),
            ("clk", centre, 0, "M5", "N"),
            ("scan_in[3]", columns[0] + 500, 0, "M5", "N"),
            ("scan_in[20]", centre if central_scan_in else columns[7] + 500, 0, "M5", "N"),
            ("scan_in[32]", centre, 0, "M5", "N")]
    lines.append(f"PINS {len(pins)} ;")
    for name, px, py, layer, orient in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer} ( -12 0 ) ( 12 100 ) + PLACED ( {px} {py} ) {orient} ;")
    lines += ["END PINS", "END DESIGN", ""]
    return "\n".join(lines)


def run_check(text, folder, name):
    paths = {}
    for file_name, content in ((name, text), ("dfse_tile.lef", tile_lef()),
                               ("settings.mk", "export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M7\n")):
        paths[file_name] = os.path.join(folder, file_name)
        with open(paths[file_name], "w") as handle:
            handle.write(content)
    return subprocess.run([sys.executable, os.path.join(HERE, "check_top_floorplan.py"), paths[name],
                           "--tile-lef", paths["dfse_tile.lef"], "--settings", paths["settings.mk"],
                           "--utilization", "0,70"], capture_output=True, text=True)


def test_legal_top_passes():
    with tempfile.TemporaryDirectory() as folder:
        result = run_check(top_def(), folder, "legal.def")
        assert result.returncode == 0, result.stdout + result.stderr


def test_turned_tile_fails():
    with tempfile.TemporaryDirectory() as folder:
        result = run_check(top_def(turned_tile=5), folder, "turned.def")
        assert result.returncode == 1, result.stdout + result.stderr
        assert "FAIL tile orientation: R0 north, MX south, wrong: ['5 is N']" in result.stdout


def test_central_scan_input_fails():
    with tempfile.TemporaryDirectory() as folder:
        result = run_check(top_def(central_scan_in=True), folder, "scan.def")
        assert result.returncode == 1, result.stdout + result.stderr
        assert "FAIL pin sides" in result.stdout and "scan_in[20]" in result.stdout


if __name__ == "__main__":
    for test in (test_legal_top_passes, test_turned_tile_fails, test_central_scan_input_fails):
        test()
        print(f"passed {test.__name__}")
