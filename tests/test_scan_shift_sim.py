# ============================================================================
# test_scan_shift_sim.py : the scan shift check fails on broken chains
# ============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan_chains.v"
CHECK = ROOT / "scripts" / "scan_shift_sim.py"
WORK = ROOT / "build" / "checks" / "tests" / "scan"


def run_check(name, replacements=()):
    netlist = CASE.read_text()
    for old, new in replacements:
        assert old in netlist
        netlist = netlist.replace(old, new)
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "netlist.v").write_text(netlist)
    result = subprocess.run(
        [sys.executable, str(CHECK), "--netlist", str(folder / "netlist.v"), "--chains", "2",
         "--simulator", str(ROOT / "tools" / "check_sim.sh"), "--out", str(folder / "sim")],
        cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_intact_chains_pass():
    code, output = run_check("intact")
    assert code == 0, output
    assert "PASS  scan shift: 2 chains, 6 flops" in output


SPARE = ("  assign scan_out[0] = link_5;",
         "  SDFHx1_ASAP7_75t_L spare (.CLK(low), .D(low), .SE(low), .SI(low), .QN(spare_out));\n"
         "  assign scan_out[0] = link_5;")


def test_spare_flop_with_tied_clock_passes():
    code, output = run_check("spare", [SPARE])
    assert code == 0, output
    assert "(1 spare flops with a tied clock outside the chains)" in output


@pytest.mark.parametrize("name, replacements, message", [
    ("clocked_spare", [SPARE, ("SDFHx1_ASAP7_75t_L spare (.CLK(low)", "SDFHx1_ASAP7_75t_L spare (.CLK(clk)")],
     "1 scan flops on no chain: spare"),
    ("cut", [(".SI(link_3)", ".SI(open)")],
     "chain 0: net open before third is driven by no scan flop"),
    ("swapped", [(".SI(link_1)", ".SI(link_4)"), (".SI(link_4), .QN(link_5)", ".SI(link_1), .QN(link_5)")],
     "2 scan flops on no chain"),
    ("enable", [(".D(link_4), .SE(scan_en)", ".D(link_4), .SE(low)")],
     "simulation failed"),
])
def test_broken_chain_fails(name, replacements, message):
    code, output = run_check(name, replacements)
    assert code == 1, output
    assert message in output, output
