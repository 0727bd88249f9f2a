# ============================================================================
# test_handoff_correct.py : model correction and comparison on a small block
# ============================================================================

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORRECT = ROOT / "scripts" / "handoff_correct.py"
COMPARE = ROOT / "scripts" / "handoff_compare.py"
MODEL = ROOT / "tests" / "cases" / "handoff_model.lib"

# Arcs of the small block, as the writer's view times them
WRITER = {
    ("setup", "credit", "clk:rise", "rise", "max"): 107.02,
    ("setup", "credit", "clk:rise", "fall", "max"): 121.05,
    ("hold", "credit", "clk:rise", "rise", "min"): 20.00,
    ("hold", "credit", "clk:rise", "fall", "min"): 18.00,
    ("clock_to_output", "clk:rise", "valid", "rise", "max"): 330.00,
    ("clock_to_output", "clk:rise", "valid", "rise", "min"): 300.00,
    ("clock_to_output", "clk:rise", "valid", "fall", "max"): 320.00,
    ("clock_to_output", "clk:rise", "valid", "fall", "min"): 290.00,
    ("input_to_output", "rst", "ready", "fall", "max"): 60.00,
    ("input_to_output", "rst", "ready", "fall", "min"): 52.00,
}


def write_table(path, view, arcs):
    lines = [f"# {view} SS: small block"]
    for key in sorted(arcs):
        lines.append("%-16s %-16s %-16s %-4s %-3s %10.3f" % (*key, arcs[key]))
    lines.append("# end")
    path.write_text("\n".join(lines) + "\n")


def correct(tmp_path, flat, writer=WRITER):
    write_table(tmp_path / "flat_SS.txt", "flat", flat)
    write_table(tmp_path / "writer_SS.txt", "writer", writer)
    return subprocess.run(
        [sys.executable, str(CORRECT), "--written", str(MODEL), "--flat", str(tmp_path / "flat_SS.txt"),
         "--writer", str(tmp_path / "writer_SS.txt"), "--report", str(tmp_path / "correction_SS.txt"),
         "--out", str(tmp_path / "blk_SS.lib")],
        capture_output=True, text=True)


def first_row(text, pin, timing_type, table, early=False):
    """First value of a table, found by pin, timing type and early or late group."""
    pin_text = text[text.index(f'pin("{pin}")'):]
    for group in re.split(r"timing\(\)", pin_text)[1:]:
        if f"timing_type : {timing_type};" not in group or ("sdf_cond" in group) != early:
            continue
        return float(re.search(table + r'\(\w+\) \{\s*(?:/\*.*?\*/\s*)?values\("([-\d.]+)', group).group(1))
    raise AssertionError(f"no {timing_type} group on {pin}")


def test_pessimistic_direction_only(tmp_path):
    flat = dict(WRITER)
    flat[("setup", "credit", "clk:rise", "rise", "max")] += 7.64
    flat[("hold", "credit", "clk:rise", "fall", "min")] -= 1.0
    flat[("clock_to_output", "clk:rise", "valid", "rise", "max")] += 5.41
    flat[("clock_to_output", "clk:rise", "valid", "fall", "max")] -= 2.0
    flat[("clock_to_output", "clk:rise", "valid", "fall", "min")] -= 1.5
    result = correct(tmp_path, flat)
    assert result.returncode == 0, result.stderr
    assert "3 of 10 arcs corrected" in result.stdout

    text = (tmp_path / "blk_SS.lib").read_text()
    assert first_row(text, "credit", "setup_rising", "rise_constraint") == pytest.approx(114.69)
    assert first_row(text, "credit", "setup_rising", "fall_constraint") == pytest.approx(121.08)
    assert first_row(text, "credit", "hold_rising", "fall_constraint") == pytest.approx(18)
    assert first_row(text, "valid", "rising_edge", "cell_rise") == pytest.approx(335.41)
    assert first_row(text, "valid", "rising_edge", "cell_fall") == pytest.approx(320)
    assert first_row(text, "valid", "rising_edge", "cell_fall", early=True) == pytest.approx(288.5)
    assert first_row(text, "valid", "rising_edge", "cell_rise", early=True) == pytest.approx(300)

    # Every value of the table moves, the transitions stay
    assert '"113.24,114.79");' in text
    assert text.count('values("12,22"') == 2


def test_arc_in_one_view_only_fails(tmp_path):
    flat = dict(WRITER)
    flat[("clock_to_output", "clk:rise", "ready", "rise", "max")] = 410.0
    result = correct(tmp_path, flat)
    assert result.returncode == 1
    assert "one view only" in result.stderr
    assert not (tmp_path / "blk_SS.lib").exists()


def test_arc_missing_from_model_fails(tmp_path):
    extra = ("clock_to_output", "clk:rise", "other", "rise", "max")
    result = correct(tmp_path, {**WRITER, extra: 410.0}, {**WRITER, extra: 400.0})
    assert result.returncode == 1
    assert "not found in the model" in result.stderr
    assert not (tmp_path / "blk_SS.lib").exists()


def test_late_group_without_early_group_fails(tmp_path):
    extra = ("clock_to_output", "clk:rise", "ready", "rise", "max")
    result = correct(tmp_path, {**WRITER, extra: 410.0}, {**WRITER, extra: 400.0})
    assert result.returncode == 1
    assert "no separate early and late groups" in result.stderr
    assert not (tmp_path / "blk_SS.lib").exists()


def test_compare_fails_beyond_tolerance(tmp_path):
    model = dict(WRITER)
    flat = dict(WRITER)
    flat[("setup", "credit", "clk:rise", "rise", "max")] += 7.64
    write_table(tmp_path / "written_SS.txt", "model", model)
    write_table(tmp_path / "flat_SS.txt", "flat", flat)
    write_table(tmp_path / "writer_SS.txt", "writer", WRITER)

    result = subprocess.run(
        [sys.executable, str(COMPARE), "--revision", "blk", "--tables", str(tmp_path), "--corners", "SS",
         "--pairs", "written:writer", "written:flat", "--out", str(tmp_path / "compare.rpt")],
        capture_output=True, text=True)
    assert result.returncode == 1
    report = (tmp_path / "compare.rpt").read_text()
    assert "PASS  SS, 10 arcs within 3.5 ps" in report
    assert "FAIL  setup credit rise against clk rise: written 107.02 ps, flat 114.66 ps" in report
    assert report.rstrip().endswith("FAIL  revision blk")


def test_compare_missing_table_fails(tmp_path):
    write_table(tmp_path / "model_SS.txt", "model", WRITER)
    result = subprocess.run(
        [sys.executable, str(COMPARE), "--revision", "blk", "--tables", str(tmp_path), "--corners", "SS",
         "--out", str(tmp_path / "compare.rpt")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "flat_SS.txt is missing" in (tmp_path / "compare.rpt").read_text()
