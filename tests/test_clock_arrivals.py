# ============================================================================
# test_clock_arrivals.py : clock arrival comparison on small tables
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_arrivals.py"
COLUMNS = "clock\tinstance\tpin\tkind\tcell\tedge\tearly\tlate"

SINKS = [
    ("clk", "u_regs.count_q[0]$_DFF_P_", "CLK", "register", "SDFHx1_ASAP7_75t_L", 250.0, 290.0),
    ("clk", "g_bank[0].u_mem", "clk", "macro", "fakeram_256x64", 240.0, 280.0),
    ("clk", "u_window.u_window_gate.u_icg", "CLK", "gate", "ICGx4_ASAP7_75t_SL", 120.0, 140.0),
    ("hclk", "u_ahb.hs_req$_SDFFE_PP0P_", "CLK", "register", "SDFHx1_ASAP7_75t_L", 80.0, 95.0),
]
SPARE = ("clk", "spare_registers_57", "CLK", "register", "SDFHx1_ASAP7_75t_L", 260.0, 300.0)


def table_text(sinks, corner):
    lines = [f"# clock arrivals\tbuild/eco/6_final.odb\t{corner}", COLUMNS]
    for clock, instance, pin, kind, cell, early, late in sinks:
        lines.append(f"{clock}\t{instance}\t{pin}\t{kind}\t{cell}\tr\t{early:.4f}\t{late:.4f}")
    lines.append(f"# sinks\t{len(sinks)}")
    return "\n".join(lines) + "\n"


def write_tables(folder, reference, compared, corners=("SS", "FF")):
    for corner in corners:
        (folder / f"reference_{corner}.tsv").write_text(table_text(reference, corner))
        (folder / f"compared_{corner}.tsv").write_text(table_text(compared, corner))


def run(folder, spares=None):
    arguments = [sys.executable, str(SCRIPT), "--tables", str(folder), "--corners", "SS", "FF",
                 "--clocks", "clk", "hclk", "--limit", "0.5", "--out", str(folder / "report.rpt")]
    if spares is not None:
        arguments += ["--spares", str(spares)]
    return subprocess.run(arguments, capture_output=True, text=True)


def shifted(sinks, index, late=0.0, early=0.0):
    changed = list(sinks)
    clock, instance, pin, kind, cell, old_early, old_late = changed[index]
    changed[index] = (clock, instance, pin, kind, cell, old_early + early, old_late + late)
    return changed


def test_same_arrivals_pass(tmp_path):
    write_tables(tmp_path, SINKS, SINKS)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip().endswith("CLOCK ARRIVALS PASS")


def test_small_difference_passes(tmp_path):
    write_tables(tmp_path, SINKS, shifted(SINKS, 0, late=0.4, early=-0.4))
    assert run(tmp_path).returncode == 0


def test_late_difference_fails(tmp_path):
    write_tables(tmp_path, SINKS, shifted(SINKS, 1, late=0.6))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "g_bank[0].u_mem/clk" in result.stdout
    assert "CLOCK ARRIVALS FAIL" in result.stdout


def test_early_difference_fails(tmp_path):
    write_tables(tmp_path, SINKS, shifted(SINKS, 3, early=-0.6))
    assert run(tmp_path).returncode == 1


def test_spare_flip_flop_excepted(tmp_path):
    spares = tmp_path / "spare_registers.txt"
    spares.write_text("spare_registers_57 u_regs.cfg_halt$_DFFE_PP_\n")
    write_tables(tmp_path, SINKS, SINKS + [SPARE])
    result = run(tmp_path, spares)
    assert result.returncode == 0, result.stdout
    assert "spare_registers_57/CLK" in result.stdout


def test_new_sink_fails(tmp_path):
    write_tables(tmp_path, SINKS, SINKS + [SPARE])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "only in the compared revision" in result.stdout


def test_lost_sink_fails(tmp_path):
    write_tables(tmp_path, SINKS, SINKS[1:])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "only in the reference" in result.stdout


def test_missing_spare_list_fails(tmp_path):
    write_tables(tmp_path, SINKS, SINKS)
    assert run(tmp_path, tmp_path / "none.txt").returncode == 1


def test_missing_table_fails(tmp_path):
    write_tables(tmp_path, SINKS, SINKS, corners=("SS",))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no table" in result.stdout


def test_incomplete_table_fails(tmp_path):
    write_tables(tmp_path, SINKS, SINKS)
    path = tmp_path / "compared_FF.tsv"
    path.write_text("".join(path.read_text().splitlines(keepends=True)[:-2]))
    assert run(tmp_path).returncode == 1


def test_unread_line_fails(tmp_path):
    write_tables(tmp_path, SINKS, SINKS)
    path = tmp_path / "reference_SS.tsv"
    path.write_text(path.read_text().replace("250.0000", "---"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "unread arrival" in result.stdout


def test_missing_clock_fails(tmp_path):
    without_hclk = [sink for sink in SINKS if sink[0] != "hclk"]
    write_tables(tmp_path, without_hclk, without_hclk)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no sink of hclk" in result.stdout
