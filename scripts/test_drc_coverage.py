#!/usr/bin/env python3
"""DRC coverage finds each drawn window from its GDS and fails on one it can't place."""
import klayout.db as db

import drc_coverage

DEF = "VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 30000 20000 ) ;\nEND DESIGN\n"


def window_gds(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    for layer, box in boxes:
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(*box).to_itype(layout.dbu))
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 30, 20).to_itype(layout.dbu))
    layout.write(str(path))


def folders(tmp_path, runs):
    (tmp_path / "tiny.def").write_text(DEF)
    names = []
    for name, windows in runs.items():
        (tmp_path / name / "drc").mkdir(parents=True)
        for index, boxes in enumerate(windows):
            window_gds(tmp_path / name / "drc" / f"window{index}.gds", boxes)
        names.append(str(tmp_path / name))
    return names


# A die of 30 x 20 um has 3 x 2 windows of 10 um. Shapes of a window reach 0.6 um past it.
WINDOW_00 = [(20, (0.0, 2.0, 10.5, 2.1)), (30, (3.0, -0.5, 3.1, 10.4)), (21, (9.0, 9.0, 9.1, 9.1))]
WINDOW_21 = [(20, (19.5, 12.0, 30.0, 12.1)), (30, (25.0, 9.5, 25.1, 20.0)), (21, (20.0, 11.0, 20.1, 11.1))]


def test_windows_and_union(tmp_path):
    runs = folders(tmp_path, {"seed0": [WINDOW_00], "seed1": [WINDOW_00, WINDOW_21]})
    out = tmp_path / "coverage.txt"
    assert drc_coverage.main(["--def", str(tmp_path / "tiny.def"), "--out", str(out), *runs]) == 0
    text = out.read_text()
    assert "3 x 2 = 6 windows" in text
    assert "seed1: 2 windows, 1 new, union 2 of 6 (33.3%)" in text
    assert "never drawn: 4 windows" in text


def test_a_gds_that_fits_no_one_window_fails(tmp_path, capsys):
    spread = [(20, (1.0, 1.0, 1.1, 1.1)), (20, (25.0, 15.0, 25.1, 15.1))]
    runs = folders(tmp_path, {"seed0": [spread]})
    assert drc_coverage.main(["--def", str(tmp_path / "tiny.def"), "--out", str(tmp_path / "c.txt"), *runs]) == 1
    assert "0 grid windows fit" in capsys.readouterr().out


def test_a_run_without_windows_fails(tmp_path, capsys):
    (tmp_path / "tiny.def").write_text(DEF)
    (tmp_path / "seed0" / "drc").mkdir(parents=True)
    assert drc_coverage.main(["--def", str(tmp_path / "tiny.def"), "--out", str(tmp_path / "c.txt"),
                              str(tmp_path / "seed0")]) == 1
    assert "no drc/window*.gds" in capsys.readouterr().out
