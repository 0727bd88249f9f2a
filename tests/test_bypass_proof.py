# ============================================================================
# test_bypass_proof.py : the reset bypass proof fails where rst_n passes
# ============================================================================

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PROOF = ROOT / "scripts" / "bypass_proof.py"
LIBRARY_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


def run_proof(tmp_path, netlist, constant="test_mode=0"):
    libraries = tmp_path / "libraries.txt"
    libraries.write_text("\n".join(str(LIBRARY_DIR / name) for name in (
        "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
        "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
        "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz")) + "\n")
    result = subprocess.run(
        [sys.executable, str(PROOF), "--netlist", str(netlist), "--libraries", str(libraries),
         "--net", "u_reset_sync.rst", "--free", "rst_n", "--constant", constant],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def test_consensus_bypass_passes_in_functional_mode(tmp_path):
    code, output = run_proof(tmp_path, CASES / "reset_bypass.v")
    assert code == 0, output
    assert "PASS  u_reset_sync.rst does not depend on rst_n" in output


def test_bypass_fails_in_test_mode(tmp_path):
    code, output = run_proof(tmp_path, CASES / "reset_bypass.v", "test_mode=1")
    assert code == 1, output
    assert "FAIL  u_reset_sync.rst does not depend on rst_n" in output


def test_open_term_fails(tmp_path):
    netlist = tmp_path / "open_term.v"
    netlist.write_text((CASES / "reset_bypass.v").read_text().replace(".C2(reset_q)", ".C2(test_low)"))
    code, output = run_proof(tmp_path, netlist)
    assert code == 1, output
    assert "rst_n changes u_reset_sync.rst" in output


def test_missing_net_cannot_pass(tmp_path):
    netlist = tmp_path / "renamed.v"
    netlist.write_text((CASES / "reset_bypass.v").read_text().replace("u_reset_sync.rst", "u_other.rst"))
    code, output = run_proof(tmp_path, netlist)
    assert code == 2, output
    assert "proof could not run" in output
