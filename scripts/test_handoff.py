#!/usr/bin/env python3
"""The hand-off passes a small consistent block and fails on each kind of bad view."""
import hashlib
import os
import shutil
import subprocess
import sys
import time

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
NAME = "tiny"
COMMIT = "2c6a1a6"

# Name, direction, layer, stream layer and rectangle in um
PINS = [
    ("clk", "INPUT", "M3", 30, (1.000, 0.0, 1.018, 0.038)),
    ("data[0]", "INPUT", "M3", 30, (2.000, 0.0, 2.018, 0.038)),
    ("data[1]", "INPUT", "M5", 50, (3.000, 0.0, 3.018, 0.038)),
    ("result", "OUTPUT", "M5", 50, (4.000, 0.0, 4.018, 0.038)),
    ("VDD", "INOUT", "M6", 60, (0.500, 4.000, 9.500, 4.288)),
]


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def lef_text(left_out=None):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {NAME}", f"  FOREIGN {NAME} 0 0 ;", "  CLASS BLOCK ;", "  SIZE 10 BY 5 ;"]
    for name, direction, layer, _, rectangle in PINS:
        if name == left_out:
            continue
        use = "POWER" if name == "VDD" else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  {} {} {} {} ;".format(*rectangle), "    END",
                  f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", "     RECT  0 0 10 5 ;", "  END", f"END {NAME}", "END LIBRARY", ""]
    return "\n".join(lines)


def write_gds(path, unlabelled=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(NAME)
    for name, _, _, stream, rectangle in PINS:
        box = db.DBox(*rectangle).to_itype(layout.dbu)
        top.shapes(layout.layer(stream, 0)).insert(box)
        top.shapes(layout.layer(stream, 251)).insert(box)
        if name != unlabelled:
            top.shapes(layout.layer(stream, 2)).insert(db.Text(name, db.Trans(box.center().x, box.center().y)))
    layout.write(path)


def liberty_text(corner, renamed=None, turned=None, broken=False):
    def pin(name, direction, body=()):
        if name == turned:
            direction = "output" if direction == "input" else "input"
        if renamed and renamed[0] == name:
            name = renamed[1]
        return [f'    pin("{name}") {{', f"      direction : {direction};", *body, "    }"]

    lines = [f"library ({NAME}_{corner}) {{", '  time_unit : "1ps";', '  voltage_map("VDD", 0.63);',
             '  type ("data") {', "    base_type : array;", "    bit_width : 2;", "    bit_from : 1;",
             "    bit_to : 0;", "  }", f'  cell ("{NAME}") {{', '    pg_pin("VDD") {',
             "      pg_type : primary_power;", "    }"]
    lines += pin("clk", "input")
    lines += ['    bus("data") {', "      bus_type : data;", "      direction : input;"]
    lines += pin("data[1]", "input", ["      timing() {", '        related_pin : "clk";',
                                      '        values("1, 2", \\', '               "3, 4");', "      }"])
    lines += ["    }"]
    lines += pin("result", "output")
    if broken:
        lines.append("    this line is not Liberty")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def netlist_text(extra_cell=False):
    lines = [f"module {NAME} (clk,", "    data,", "    result);", " input clk;", " input [1:0] data;",
             " output result;", "", " wire net1;", "", " DFFHQNx1_ASAP7_75t_L result_reg (.CLK(clk),",
             "    .D(data[0]),", "    .QN(result));"]
    if extra_cell:
        lines.append(" BUFx2_ASAP7_75t_L spare (.A(clk), .Y(net1));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


TIMING_TABLE = """mode   corner ports                        setup  hand-off      hold  hand-off  largest
func   FF     data (in)                   +100.0    +100.0     +10.0     +10.0    0.000
func   SS     data (in)                    +50.0     +50.0     +20.0     +20.0    0.000
shift  FF     data (in)                   +900.0    +900.0     +10.0     +10.0    0.000
shift  SS     data (in)                   +800.0    +800.0     +20.0     +20.0    0.000
PASS tiny: hand-off SDC times every port group within 0.1 ps of the project's SDC (4 groups)
"""


def build(folder):
    """Results, views, SPEF, constraints and commit file of a consistent block, views newer than the layout."""
    results, views, constraints = (os.path.join(folder, part) for part in ("results", "views", "constraints"))
    write(os.path.join(results, "6_final.odb"), "database\n")
    write(os.path.join(results, "6_final.v"), netlist_text())
    os.makedirs(views, exist_ok=True)
    write_gds(os.path.join(results, "6_final.gds"))
    for mode, period in (("func", 941.176), ("shift", 10000)):
        for corner in ("SS", "TT", "FF"):
            write(os.path.join(constraints, f"{NAME}_{mode}_{corner}.sdc"),
                  f"# {NAME}, {mode} mode, {corner} corner\ncreate_clock -name clk -period {period} [get_ports clk]\n"
                  "set_input_delay 612.0 -clock [get_clocks {clk}] -max [get_ports {data[0]}]\n")
    write(os.path.join(constraints, "sdc_timing.txt"), TIMING_TABLE)
    layout_time = time.time() - 100
    os.utime(os.path.join(results, "6_final.odb"), (layout_time, layout_time))

    shutil.copy(os.path.join(results, "6_final.gds"), os.path.join(views, f"{NAME}.gds"))
    shutil.copy(os.path.join(results, "6_final.v"), os.path.join(views, f"{NAME}.v"))
    write(os.path.join(views, f"{NAME}.lef"), lef_text())
    for corner in ("SS", "TT", "FF"):
        write(os.path.join(views, f"{NAME}_{corner}.lib"), liberty_text(corner))
    write(os.path.join(views, f"{NAME}_openroad.spef"), '*SPEF "IEEE 1481-1998"\n*DESIGN "tiny"\n')
    write(os.path.join(folder, "commit.txt"), f"{COMMIT}\n")


def run_handoff(folder, run="test 1"):
    views = os.path.join(folder, "views")
    command = [sys.executable, os.path.join(HERE, "handoff.py"), "--run", run,
               "--commit-file", os.path.join(folder, "commit.txt"), "--out", os.path.join(folder, "handoff"),
               "--level", f"name={NAME}", f"results={os.path.join(folder, 'results')}", f"views={views}",
               f"spef={os.path.join(views, NAME + '_openroad.spef')}",
               f"sdc={os.path.join(folder, 'constraints')}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, result.stdout.splitlines()


def assert_fails(folder, expected):
    result, lines = run_handoff(folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert lines[-1] == "HANDOFF FAIL"
    assert expected in lines, result.stdout
    assert not os.path.exists(os.path.join(folder, "handoff", "MANIFEST.txt"))


def test_consistent_block_passes(tmp_path):
    build(str(tmp_path))
    result, lines = run_handoff(str(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert lines[-1] == "HANDOFF PASS"
    assert (f"PASS {NAME} LEF and GDS pins: 5 in the LEF, 5 with pin shape and label on their layer in {NAME}, "
            "0 GDS labels the LEF lacks") in lines
    assert f"PASS {NAME} Liberty TT pins: 4 in the Liberty, 4 netlist ports, 0 differ in name or direction" in lines
    manifest = open(tmp_path / "handoff" / "MANIFEST.txt").read()
    lef_checksum = hashlib.sha256(open(tmp_path / "views" / f"{NAME}.lef", "rb").read()).hexdigest()
    assert f"{NAME}/{NAME}.lef" in manifest and lef_checksum in manifest
    assert manifest.count(f"test 1 {COMMIT}") == 15
    assert "# Hand-off run: test 1, at commit" in open(tmp_path / "handoff" / NAME / f"{NAME}_func_SS.sdc").read()


def test_constraints_that_source_a_file_fail(tmp_path):
    build(str(tmp_path))
    with open(tmp_path / "constraints" / f"{NAME}_shift_FF.sdc", "a") as handle:
        handle.write("source /opt/elsewhere/sdc.tcl\n")
    result, lines = run_handoff(str(tmp_path))
    assert result.returncode == 1 and lines[-1] == "HANDOFF FAIL", result.stdout
    assert f"FAIL {NAME} hand-off constraints: 5 of 6 stand alone, port slack within the tolerance of the project SDC at SS and FF" in lines


def test_constraints_that_time_otherwise_fail(tmp_path):
    build(str(tmp_path))
    write(str(tmp_path / "constraints" / "sdc_timing.txt"),
          TIMING_TABLE.replace("PASS tiny", "FAIL func SS data (in): differs by 3.000 ps\nFAIL tiny"))
    result, lines = run_handoff(str(tmp_path))
    assert result.returncode == 1 and lines[-1] == "HANDOFF FAIL", result.stdout
    assert f"FAIL {NAME} hand-off constraints: 6 of 6 stand alone, port slack not shown equal" in lines


def test_lef_without_a_pin_fails(tmp_path):
    build(str(tmp_path))
    write(str(tmp_path / "views" / f"{NAME}.lef"), lef_text(left_out="data[1]"))
    assert_fails(str(tmp_path), f"FAIL {NAME} LEF and GDS pins: 4 in the LEF, 4 with pin shape and label on their "
                                f"layer in {NAME}, 1 GDS labels the LEF lacks")


def test_gds_without_a_label_fails(tmp_path):
    build(str(tmp_path))
    write_gds(str(tmp_path / "results" / "6_final.gds"), unlabelled="result")
    write_gds(str(tmp_path / "views" / f"{NAME}.gds"), unlabelled="result")
    assert_fails(str(tmp_path), f"FAIL {NAME} LEF and GDS pins: 5 in the LEF, 4 with pin shape and label on their "
                                f"layer in {NAME}, 0 GDS labels the LEF lacks")


def test_liberty_with_a_renamed_pin_fails(tmp_path):
    build(str(tmp_path))
    write(str(tmp_path / "views" / f"{NAME}_FF.lib"), liberty_text("FF", renamed=("result", "results")))
    assert_fails(str(tmp_path), f"FAIL {NAME} Liberty FF pins: 4 in the Liberty, 4 netlist ports, "
                                "2 differ in name or direction")


def test_liberty_with_a_turned_pin_fails(tmp_path):
    build(str(tmp_path))
    write(str(tmp_path / "views" / f"{NAME}_SS.lib"), liberty_text("SS", turned="data[1]"))
    assert_fails(str(tmp_path), f"FAIL {NAME} Liberty SS pins: 4 in the Liberty, 4 netlist ports, "
                                "1 differ in name or direction")


def test_unreadable_liberty_fails(tmp_path):
    build(str(tmp_path))
    write(str(tmp_path / "views" / f"{NAME}_TT.lib"), liberty_text("TT", broken=True))
    result, lines = run_handoff(str(tmp_path))
    assert result.returncode == 1 and lines[-1] == "HANDOFF FAIL"
    assert any(line.startswith(f"FAIL {NAME} Liberty TT pins: cannot read") for line in lines), result.stdout


def test_stale_view_fails(tmp_path):
    build(str(tmp_path))
    old = time.time() - 1000
    os.utime(tmp_path / "views" / f"{NAME}_SS.lib", (old, old))
    assert_fails(str(tmp_path), f"FAIL {NAME} views: 15 of 15 present, 1 older than 6_final.odb, "
                                "2 of 2 equal to the final netlist and GDS")


def test_netlist_unlike_the_final_one_fails(tmp_path):
    build(str(tmp_path))
    write(str(tmp_path / "views" / f"{NAME}.v"), netlist_text(extra_cell=True))
    assert_fails(str(tmp_path), f"FAIL {NAME} views: 15 of 15 present, 0 older than 6_final.odb, "
                                "1 of 2 equal to the final netlist and GDS")


def test_missing_view_fails(tmp_path):
    build(str(tmp_path))
    os.remove(tmp_path / "views" / f"{NAME}_openroad.spef")
    assert_fails(str(tmp_path), f"FAIL {NAME} views: 13 of 15 present, 0 older than 6_final.odb, "
                                "2 of 2 equal to the final netlist and GDS")


def test_uncommitted_build_fails(tmp_path):
    build(str(tmp_path))
    write(str(tmp_path / "commit.txt"), f"{COMMIT} with uncommitted changes\n")
    assert_fails(str(tmp_path), f"FAIL commit: {tmp_path / 'commit.txt'} says '{COMMIT} with uncommitted changes'")


def test_missing_commit_file_fails(tmp_path):
    build(str(tmp_path))
    os.remove(tmp_path / "commit.txt")
    result, lines = run_handoff(str(tmp_path))
    assert result.returncode == 1 and lines[-1] == "HANDOFF FAIL"
    assert lines[0].startswith("FAIL commit: cannot read"), result.stdout


def test_missing_run_name_fails(tmp_path):
    build(str(tmp_path))
    result, lines = run_handoff(str(tmp_path), run="")
    assert result.returncode == 1
    assert lines == ["FAIL run: no run name, give one as HANDOFF_RUN", "HANDOFF FAIL"]


def test_failing_handoff_removes_the_earlier_manifest(tmp_path):
    build(str(tmp_path))
    result, _ = run_handoff(str(tmp_path))
    assert result.returncode == 0, result.stdout
    os.remove(tmp_path / "views" / f"{NAME}.lef")
    result, lines = run_handoff(str(tmp_path))
    assert result.returncode == 1 and lines[-1] == "HANDOFF FAIL"
    assert f"FAIL {NAME} LEF and GDS pins: cannot run without {NAME}.lef and {NAME}.gds" in lines
    assert not os.path.exists(tmp_path / "handoff" / "MANIFEST.txt")
    assert not os.path.exists(tmp_path / "handoff" / NAME / f"{NAME}.lef")
