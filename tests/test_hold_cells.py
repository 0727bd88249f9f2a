# ============================================================================
# test_hold_cells.py : hold cell classes on a small netlist
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_cells.py"
CASE = ROOT / "tests" / "cases" / "hold_cells.v"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments],
                          capture_output=True, text=True)


def counts(text):
    table = {}
    for line in text.splitlines():
        name, value = line.rsplit(None, 1)
        table[name.strip()] = int(value)
    return table


def test_each_class_counted():
    result = run("--netlist", str(CASE))
    assert result.returncode == 0, result.stderr
    table = counts(result.stdout)
    assert table["scan inputs"] == 1
    assert table["register inputs"] == 1
    assert table["memory inputs"] == 1
    assert table["logic"] == 1
    assert table["ports"] == 1
    assert table["total"] == 5


def test_no_hold_cell_fails():
    result = run("--netlist", str(CASE), "--pattern", "^delay\\d+$")
    assert result.returncode == 1
    assert "no instance matches" in result.stderr


def test_unreadable_netlist_fails(tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text("module mfe (a); input a; BUFx2 b (.A(a) endmodule\n")
    result = run("--netlist", str(broken))
    assert result.returncode == 1
