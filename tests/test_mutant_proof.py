# ============================================================================
# test_mutant_proof.py : the mutant proofs fail on changed designs
# ============================================================================

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "mutant_proof.py"

sys.path.insert(0, str(ROOT / "scripts"))
from mutant_proof import ProofError, ungate  # noqa: E402


def run_proof(tmp_path, *arguments):
    result = subprocess.run([sys.executable, str(CHECK), *arguments, "--out", str(tmp_path / "proof")],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def test_gated_process_takes_the_enable():
    text = """  mfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    value_q <= value_d;
  end
"""
    result = ungate(text, "example")
    assert "always_ff @(posedge clk) if ((load | rst) | scan_en) begin" in result, result
    assert "mfe_clock_gate" not in result.replace("// u_gate taken", ""), result


def test_gate_without_its_process_is_refused():
    text = """  mfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );
"""
    try:
        ungate(text, "example")
    except ProofError as error:
        assert "0 processes on gated_clk" in str(error)
    else:
        raise AssertionError("a gate without its process was accepted")


# Without dir_write in the write-back's quiet, the cycle after a resting
# order's insert is held back by the flag alone
def test_flag_needed_when_quiet_ignores_the_directory_write(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    writeback = rtl / "mfe_writeback.sv"
    text = writeback.read_text()
    changed = text.replace("~dw_valid_q & ~dir_write;", "~dw_valid_q;")
    assert changed != text
    writeback.write_text(changed)
    code, output = run_proof(tmp_path, "bitmap-flag", "--rtl", str(rtl))
    assert code == 1, output
    assert "FAIL  bitmap-flag" in output and "asserted in frame" in output, output


# An enable stuck at 0 keeps the DW registers from loading, which the
# directory words and level updates show
def test_dw_gate_stuck_at_zero_changes_outputs(tmp_path):
    code, output = run_proof(tmp_path, "dw-gate", "--stuck", "0")
    assert code == 1, output
    assert "FAIL  dw-gate" in output and "asserted in frame" in output, output


def test_missing_rtl_fails(tmp_path):
    code, output = run_proof(tmp_path, "bitmap-flag", "--rtl", str(tmp_path / "none"))
    assert code == 1, output
    assert "FAIL  bitmap-flag" in output and "cannot read" in output, output
