#!/usr/bin/env python3
"""The power breakdown places each cell by the register it computes and fails on a table it can't read."""
import power_breakdown

NETLIST = r"""module dfse_tile (clk, smp_data, dec_data);
 input clk;
 input [1:0] smp_data;
 output [0:0] dec_data;
 wire n1;
 wire n2;
 wire q1;
 wire q2;
 wire clk_leaf;
 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R \g_engine[0].u_engine.u_acs.path_metric[0][0]$_DFF_P_  (.CLK(clk_leaf), .D(n1), .QN(q1));
 DFFHQNx1_ASAP7_75t_R \sample_word[0]$_DFF_P_  (.CLK(clk_leaf), .D(n2), .QN(q2));
 NAND2xp5_ASAP7_75t_R _001_ (.A(q2), .B(q1), .Y(n1));
 HB1xp67_ASAP7_75t_R hold1 (.A(smp_data[0]), .Y(n2));
 INVx1_ASAP7_75t_R _002_ (.A(q1), .Y(dec_data[0]));
endmodule
"""

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
ROWS = [
    ("clkbuf_0_clk", "BUFx12_ASAP7_75t_L", 2e-6, 3e-6, 0.0, 5e-6),
    ("g_engine[0].u_engine.u_acs.path_metric[0][0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 2e-6, 0.0, 0.0, 2e-6),
    ("sample_word[0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 1e-6, 0.0, 0.0, 1e-6),
    ("_001_", "NAND2xp5_ASAP7_75t_R", 1e-6, 1e-6, 0.0, 2e-6),
    ("hold1", "HB1xp67_ASAP7_75t_R", 1e-6, 0.0, 0.0, 1e-6),
    ("_002_", "INVx1_ASAP7_75t_R", 0.5e-6, 0.5e-6, 0.0, 1e-6),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0, 0.0),
]


def write(tmp_path, header=HEADER, rows=ROWS):
    power = tmp_path / "instances.tsv"
    power.write_text(header + "".join("\t".join(str(field) for field in row) + "\n" for row in rows))
    netlist = tmp_path / "6_final.v"
    netlist.write_text(NETLIST)
    return str(power), str(netlist)


def test_cells_go_to_the_unit_and_class_they_serve(tmp_path):
    power, netlist = write(tmp_path)
    rows = {row[0]: row for row in power_breakdown.breakdown("dfse_tile", power, netlist, {})}
    assert rows["_001_"][2:4] == ("logic", "add-compare-select")
    assert rows["hold1"][2:4] == ("hold buffers", "sample input")
    assert rows["hold1"][4] == "sample input"
    assert rows["_002_"][4] == "add-compare-select"
    assert rows["clkbuf_0_clk"][2] == "clock tree"
    assert rows["_002_"][3] == "decision output"
    assert rows["g_engine[0].u_engine.u_acs.path_metric[0][0]$_DFF_P_"][2:4] == ("registers", "add-compare-select")


def test_the_report_adds_up(tmp_path, capsys):
    power, netlist = write(tmp_path)
    out = tmp_path / "report.txt"
    assert power_breakdown.main(["--level", "dfse_tile", power, netlist, "--out", str(out)]) == 0
    text = out.read_text()
    assert "dfse_tile: 0.012 mW in 7 instances" in text
    assert "0 powered cells reached from no register" in text


def test_a_table_without_a_column_fails(tmp_path, capsys):
    power, netlist = write(tmp_path, header=HEADER.replace("\tleakage_w", ""),
                           rows=[row[:4] + row[5:] for row in ROWS])
    assert power_breakdown.main(["--level", "dfse_tile", power, netlist, "--out", str(tmp_path / "r.txt")]) == 1
    assert "no column leakage_w" in capsys.readouterr().out


def test_a_short_row_fails(tmp_path, capsys):
    power, netlist = write(tmp_path, rows=ROWS[:-1] + [ROWS[-1][:5]])
    assert power_breakdown.main(["--level", "dfse_tile", power, netlist, "--out", str(tmp_path / "r.txt")]) == 1
    assert "5 fields, the header has 6" in capsys.readouterr().out


def test_a_powered_instance_missing_from_the_netlist_fails(tmp_path, capsys):
    power, netlist = write(tmp_path, rows=ROWS + [("_999_", "INVx1_ASAP7_75t_R", 1e-6, 0.0, 0.0, 1e-6)])
    assert power_breakdown.main(["--level", "dfse_tile", power, netlist, "--out", str(tmp_path / "r.txt")]) == 1
    assert "instances not in the netlist" in capsys.readouterr().out
