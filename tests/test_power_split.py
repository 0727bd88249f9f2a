# ============================================================================
# test_power_split.py : power by kind of cell on small tables
# ============================================================================

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_split.py"

DEF_TEXT = """VERSION 5.8 ;
DESIGN mfe ;
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( reg1 CLK )
      ( u_ram CLK ) + USE CLOCK ;
    - n1 ( reg1 QN ) ( hold1 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""

ROWS = [
    ("u_ram", "fakeram_256x64", 1e-3, 0.0, 1e-4),
    ("clkbuf_0_clk", "BUFx12f_ASAP7_75t_SL", 2e-4, 1e-4, 1e-6),
    ("reg1", "SDFHx1_ASAP7_75t_L", 1e-4, 0.0, 1e-7),
    ("hold1", "HB4xp67_ASAP7_75t_L", 1e-5, 1e-5, 1e-8),
    ("_01_", "NAND2xp5_ASAP7_75t_SL", 2e-5, 2e-5, 4e-8),
    ("FILLER_0_1", "FILLER_ASAP7_75t_L", 0.0, 0.0, 0.0),
]


def write_inputs(folder, rows=ROWS, header=("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")):
    (folder / "final.def").write_text(DEF_TEXT)
    lines = ["\t".join(header)]
    for instance, cell, internal, switching, leakage in rows:
        total = internal + switching + leakage if isinstance(internal, float) else internal
        lines.append(f"{instance}\t{cell}\t{internal}\t{switching}\t{leakage}\t{total}")
    (folder / "instances.tsv").write_text("\n".join(lines) + "\n")


def run(folder, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--instances", str(folder / "instances.tsv"),
                           "--def", str(folder / "final.def"), "--out", str(folder / "split.tsv"), *extra],
                          capture_output=True, text=True)


def table(folder):
    rows = {}
    for line in (folder / "split.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 5 and fields[0] != "kind":
            rows[fields[0]] = fields[1:]
    return rows


def test_kinds(tmp_path):
    write_inputs(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    rows = table(tmp_path)
    assert rows["macros"][0] == "1"
    assert rows["clock network"][0] == "1"
    assert rows["registers"][0] == "1"
    assert rows["hold cells"][0] == "1"
    assert rows["combinational cells"][0] == "1"
    assert rows["total"][0] == "5"
    text = (tmp_path / "split.tsv").read_text()
    assert "SLVT\t0.0010" in text
    assert "LVT\t0.0001" in text


def test_macro_figures_must_add_up(tmp_path):
    write_inputs(tmp_path)
    total_mw = sum((internal + switching + leakage) for _, _, internal, switching, leakage in ROWS) * 1e3
    (tmp_path / "report.json").write_text(json.dumps({"figures": {"macro_power_mw": 1.1 + 2.0, "power_mw": total_mw + 2.0}}))
    assert run(tmp_path, "--report", str(tmp_path / "report.json")).returncode == 0
    assert table(tmp_path)["macros"][3] == "3.100"
    (tmp_path / "report.json").write_text(json.dumps({"figures": {"macro_power_mw": 1.1, "power_mw": total_mw + 5.0}}))
    assert run(tmp_path, "--report", str(tmp_path / "report.json")).returncode == 1


def test_bad_inputs_fail(tmp_path):
    write_inputs(tmp_path, header=("instance", "cell", "power"))
    assert run(tmp_path).returncode == 1
    write_inputs(tmp_path, rows=[("reg1", "SDFHx1_ASAP7_75t_L", "x", 0.0, 0.0)])
    assert run(tmp_path).returncode == 1
    write_inputs(tmp_path, rows=[])
    assert run(tmp_path).returncode == 1
    write_inputs(tmp_path)
    (tmp_path / "final.def").write_text("VERSION 5.8 ;\nEND DESIGN\n")
    assert run(tmp_path).returncode == 1
    (tmp_path / "report.json").write_text("{}")
    write_inputs(tmp_path)
    assert run(tmp_path, "--report", str(tmp_path / "report.json")).returncode == 1
