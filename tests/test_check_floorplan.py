# ============================================================================
# test_check_floorplan.py : the floorplan check fails on faulty inputs
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CHECK = ROOT / "scripts" / "check_floorplan.py"


def run_check(settings, def_file, netlist, *extra):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--settings", str(settings),
         "--def", str(def_file), "--netlist", str(netlist), *extra],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def test_faulty_floorplan_fails():
    code, output = run_check(ROOT / "flow" / "settings.tcl",
                             CASES / "bad_floorplan.def", CASES / "bad_floorplan.v")
    assert code == 1, output
    for line in ("FAIL  die width to height 1.5:1",
                 "FAIL  ports on their edges and layers  fill_valid off its edge",
                 "FAIL  M7 obstructions on all",
                 "FAIL  bank u_ram orientation",
                 "FAIL  16 chains",
                 "FAIL  no flop without scan  state_q",
                 "FAIL  5 spare islands  datapath east registers sequencer walker",
                 "FAIL  spare island registers: cells as planned"):
        assert line in output, output


def test_tampered_settings_fail(tmp_path):
    settings = (ROOT / "flow" / "settings.tcl").read_text()
    for old, new in (("set signal_layers     M2-M7", "set signal_layers     M2-M8"),
                     ("set scan_chains       {clk 15 hclk 1}", "set scan_chains       {clk 16}"),
                     ("set spine_pitch       0.192", "set spine_pitch       0.256"),
                     ("set spare_tie_loads   20", "set spare_tie_loads   40")):
        assert old in settings
        settings = settings.replace(old, new)
    tampered = tmp_path / "settings.tcl"
    tampered.write_text(settings)
    code, output = run_check(tampered, CASES / "bad_floorplan.def", CASES / "bad_floorplan.v")
    assert code == 1, output
    for line in ("FAIL  settings: signal_layers within M1 to M7",
                 "FAIL  settings: 15 chains on clk and 1 on hclk",
                 "FAIL  settings: reserved tracks M7",
                 "FAIL  settings: spare unit, islands and channel islands as planned"):
        assert line in output, output


def test_missing_placement_cannot_pass(tmp_path):
    code, output = run_check(ROOT / "flow" / "settings.tcl",
                             tmp_path / "missing.def", CASES / "bad_floorplan.v")
    assert code == 2, output
    assert "check could not run" in output


def test_dropin_against_itself():
    code, output = run_check(ROOT / "flow" / "settings.tcl", CASES / "bad_floorplan.def",
                             CASES / "bad_floorplan.v", "--reference", CASES / "bad_floorplan.def")
    assert code == 1, output
    for line in ("PASS  drop-in: die and units as the reference",
                 "PASS  drop-in: rows as the reference",
                 "PASS  drop-in: 1 macros in the reference's places and orientations",
                 "PASS  drop-in: 3 signal pins with the reference's layers and shapes",
                 "FAIL  drop-in: supply grid in the reference  no special nets",
                 "FAIL  drop-in: 0 M7 obstructions of the reserved tracks as the reference"):
        assert line in output, output


def test_moved_layout_fails_dropin(tmp_path):
    layout = (CASES / "bad_floorplan.def").read_text()
    for old, new in (("DIEAREA ( 0 0 ) ( 100000 100000 )", "DIEAREA ( 0 0 ) ( 100000 100080 )"),
                     ("u_ram fakeram_256x64 + FIXED ( 10000 2160 ) FS", "u_ram fakeram_256x64 + FIXED ( 10000 2160 ) N"),
                     ("+ PLACED ( 12 50004 ) N", "+ PLACED ( 12 50052 ) N")):
        assert old in layout
        layout = layout.replace(old, new)
    reference = tmp_path / "reference.def"
    reference.write_text(layout)
    code, output = run_check(ROOT / "flow" / "settings.tcl", CASES / "bad_floorplan.def",
                             CASES / "bad_floorplan.v", "--reference", reference)
    assert code == 1, output
    for line in ("FAIL  drop-in: die and units as the reference",
                 "FAIL  drop-in: 1 macros in the reference's places and orientations  u_ram",
                 "FAIL  drop-in: 3 signal pins with the reference's layers and shapes  clk"):
        assert line in output, output
