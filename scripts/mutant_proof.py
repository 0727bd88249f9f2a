#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : proofs for control mutants that no test can catch
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"

FLAG_CUT = SCRIPTS / "mutant_proof_flag.sv"
DW_CUT = SCRIPTS / "mutant_proof_dw.sv"

GATE = re.compile(r"mfe_clock_gate\s+(\w+)\s*\(\s*\.clk\s*\((\w+)\),\s*\.enable\s*\((.*?)\),\s*"
                  r"\.test_enable\s*\((\w+)\),\s*\.gated_clk\s*\(([\w\[\]]+)\)\s*\);", re.S)
DW_ENABLE = ".enable      (tally_valid_q | rst),"
DW_BLOCK = re.compile(r"always_ff @\(posedge dw_clk\) begin(.*?)\n  end", re.S)
PORT = re.compile(r"(input|output) \[(\d+):0\] (\S+)$")

STORE_ENTRIES = 15
ENTRY = "u_md_out.g_entry[{}].word_q"


class ProofError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# An integrated clock gate passes an edge exactly when its enable was high
# before it, so each flip-flop behind a gate becomes a flip-flop on the
# ungated clock with that enable. The proof then has one clock.
def ungate(text, name):
    for match in list(GATE.finditer(text)):
        gate, clock, enable, test, gated = match.groups()
        head = f"always_ff @(posedge {gated}) begin"
        if text.count(head) != 1:
            raise ProofError(f"{name}: {text.count(head)} processes on {gated} of {gate}")
        text = text.replace(match.group(0), f"// {gate} taken as a load enable")
        text = text.replace(head, f"always_ff @(posedge {clock}) if (({enable}) | {test}) begin")
    if re.search(r"\bmfe_clock_gate\b", text):
        raise ProofError(f"{name}: a clock gate is left")
    return text


def read_unit(rtl, name):
    path = rtl / f"{name}.sv"
    if not path.is_file():
        raise ProofError(f"cannot read {path}")
    return path.read_text()


def write_units(rtl, work, names):
    paths = []
    for name in names:
        path = work / f"{name}.sv"
        path.write_text(ungate(read_unit(rtl, name), name))
        paths.append(path)
    return paths


def dw_mutant(text, stuck):
    if text.count(DW_ENABLE) != 1:
        raise ProofError("the DW gate enable 'tally_valid_q | rst' is not found once")
    text = text.replace(DW_ENABLE, f".enable      (1'b{stuck} | rst),")
    return text.replace("module mfe_writeback\n", "module mfe_writeback_mutant\n", 1)


def dw_registers(text):
    block = DW_BLOCK.search(text)
    if not block:
        raise ProofError("no process on dw_clk in mfe_writeback")
    return sorted({f"u_writeback.{name}" for name in re.findall(r"(\w+)\s*<=", block.group(1))})


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# The formal preparation of the property checker, down to an AIGER file
# whose outputs are the failing assertions
MODEL = """hierarchy -smtcheck
scc -select
simplemap
select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
delete */t:$print
flatten
opt -full
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset model.aig
"""


def yosys(work, name, script, timeout):
    (work / f"{name}.ys").write_text(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=work,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise ProofError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise ProofError(f"yosys {name}.ys timed out")
    if result.returncode != 0:
        raise ProofError(f"yosys {name}.ys failed, see {work / (name + '.log')}")


# All assertions are folded into one output, which dprove proves unreachable
# or hits. Anything else, a time-out included, is no proof.
def prove(work, timeout):
    command = "read_aiger model.aig; fold; strash; orpos; dprove -v"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], cwd=work,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise ProofError("yosys-abc is not installed")
    except subprocess.TimeoutExpired:
        (work / "prove.log").write_text("time-out\n")
        return "UNDECIDED", f"undecided, cut by the time-out of {timeout} s"
    (work / "prove.log").write_text(result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        return "PASS", "proved"
    hit = re.search(r"(Output \d+ .*? asserted in frame \d+|Networks are NOT EQUIVALENT.*)", result.stdout)
    if hit:
        return "FAIL", hit.group(1).strip().rstrip(".")
    return "UNDECIDED", "undecided, no verdict from dprove"


# ----------------------------------------------------------------------------
# Bitmap flag
# ----------------------------------------------------------------------------

def flag_proof(rtl, work, timeout):
    units = write_units(rtl, work, ["mfe_sequencer", "mfe_walker", "mfe_cut", "mfe_writeback"])
    package = rtl / "mfe_pkg.sv"
    read = " ".join(str(path) for path in [package] + units)
    yosys(work, "model", f"""read_slang --ignore-assertions --single-unit {read}
read_verilog -sv -formal {package} {FLAG_CUT}
setattr -mod -unset top
hierarchy -check -top mutant_proof_flag
proc
flatten
""" + MODEL, timeout)
    return prove(work, timeout)


# ----------------------------------------------------------------------------
# DW gate
# ----------------------------------------------------------------------------

def read_ports(path):
    ports = []
    for line in path.read_text().splitlines():
        match = PORT.match(line.strip())
        if match:
            ports.append((match.group(1), int(match.group(2)) + 1, match.group(3)))
    return ports


# Every register of the two cuts is compared in every cycle, with the
# exceptions of the qualifiers below, which the induction needs because the
# registers may differ while nothing reads them.
def dw_miter(ports, dw_regs):
    inputs = [(width, name) for kind, width, name in ports if kind == "input"]
    outputs = [(width, name) for kind, width, name in ports if kind == "output"]
    index = {name: number for number, (_, name) in enumerate(outputs)}
    entries = [ENTRY.format(entry) for entry in range(STORE_ENTRIES)]
    needed = dw_regs + entries + ["observed", "u_writeback.dw_valid_q", "u_md_out.push_q",
                                  "u_md_out.push_level_q", "u_md_out.write_ptr_q",
                                  "u_md_out.read_ptr_q", "u_md_out.stored_q"]
    missing = [name for name in needed if name not in index]
    if missing:
        raise ProofError(f"the cut has no register {', '.join(missing)}")

    def gold(name):
        return f"gold_{index[name]}"

    qualifier = {name: gold("u_writeback.dw_valid_q") for name in dw_regs}
    qualifier["u_md_out.push_level_q"] = gold("u_md_out.push_q")
    for entry, name in enumerate(entries):
        qualifier[name] = f"written[{entry}]"

    write_ptr = gold("u_md_out.write_ptr_q")
    read_ptr = gold("u_md_out.read_ptr_q")
    stored = gold("u_md_out.stored_q")

    lines = ["import mfe_pkg::*;", "", "module mutant_proof_dw_miter ("]
    lines.append(",\n".join(f"  input  logic [{width - 1}:0] {name}" for width, name in inputs))
    lines += [");", ""]
    for number, (width, name) in enumerate(outputs):
        lines.append(f"  logic [{width - 1}:0] gold_{number};")
        lines.append(f"  logic [{width - 1}:0] mutant_{number};")
    for side in ("gold", "mutant"):
        connections = [f"    .{name} ({name})" for _, name in inputs]
        connections += [f"    .\\{name}  ({side}_{number})" for number, (_, name) in enumerate(outputs)]
        lines += ["", f"  mutant_proof_dw_{side} u_{side} (", ",\n".join(connections), "  );"]
    lines += [
        "",
        "  // Store entries written since the last reset",
        f"  logic [{STORE_ENTRIES - 1}:0] written = '0;",
        "",
        "  always_ff @(posedge clk) begin",
        "    if (rst)",
        "      written <= '0;",
        f"    else if ({gold('u_md_out.push_q')})",
        f"      written[{write_ptr}] <= 1'b1;",
        "  end",
        "",
        "  always_comb begin",
        "    // Store pointers of the update buffer",
        f"    assert ({write_ptr} < 4'd{STORE_ENTRIES});",
        f"    assert ({read_ptr} < 4'd{STORE_ENTRIES});",
        "    if (!(&written)) begin",
        f"      assert ({read_ptr} <= {write_ptr});",
        f"      assert ({stored} == 5'({write_ptr} - {read_ptr}));",
    ]
    lines += [f"      if (4'd{entry} < {write_ptr}) assert (written[{entry}]);" for entry in range(STORE_ENTRIES)]
    lines += ["    end", "", "    // Registers and outputs"]
    for number, (_, name) in enumerate(outputs):
        check = f"assert (gold_{number} == mutant_{number});"
        if name in qualifier:
            check = f"if ({qualifier[name]}) {check}"
        lines.append(f"    {check}  // {name}")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def dw_proof(rtl, work, stuck, timeout):
    units = write_units(rtl, work, ["mfe_sequencer", "mfe_writeback", "mfe_md_out"])
    writeback = read_unit(rtl, "mfe_writeback")
    dw_regs = dw_registers(writeback)
    mutant = work / "mfe_writeback_mutant.sv"
    mutant.write_text(ungate(dw_mutant(writeback, stuck), "mfe_writeback_mutant"))
    package = rtl / "mfe_pkg.sv"
    read = " ".join(str(path) for path in [package] + units + [mutant])
    cuts = f"""read_slang --ignore-assertions --single-unit {read}
read_verilog -sv -formal -DCUT_MODULE=mutant_proof_dw_gold -DWRITEBACK_MODULE=mfe_writeback {package} {DW_CUT}
read_verilog -sv -formal -DCUT_MODULE=mutant_proof_dw_mutant -DWRITEBACK_MODULE=mfe_writeback_mutant {package} {DW_CUT}
setattr -mod -unset top
hierarchy -check
proc
flatten
expose -dff mutant_proof_dw_gold mutant_proof_dw_mutant
"""
    yosys(work, "ports", cuts + "tee -q -o gold.ports portlist mutant_proof_dw_gold\n"
          "tee -q -o mutant.ports portlist mutant_proof_dw_mutant\n", timeout)
    ports = read_ports(work / "gold.ports")
    if not ports or ports != read_ports(work / "mutant.ports"):
        raise ProofError("the two cuts differ in their ports")
    (work / "miter.sv").write_text(dw_miter(ports, dw_regs))

    # Both copies start from zeros, as after power-up of a simulation
    yosys(work, "model", cuts + f"""read_verilog -sv -formal {package} miter.sv
hierarchy -check -top mutant_proof_dw_miter
proc
flatten
setundef -zero -init
""" + MODEL, timeout)
    return prove(work, timeout)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

PROOFS = {
    "bitmap-flag": "sequencer bitmap_changed_q never the only hold on an order",
    "dw-gate": "DW gate enable of the write-back stuck at {stuck}, no output changes",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*", help=f"any of {', '.join(sorted(PROOFS))}, all by default")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder, to prove a changed copy")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proof"))
    parser.add_argument("--stuck", type=int, choices=(0, 1), default=1,
                        help="value of tally_valid_q in the DW gate enable")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per tool run")
    args = parser.parse_args()
    unknown = [proof for proof in args.proofs if proof not in PROOFS]
    if unknown:
        parser.error(f"unknown proof {', '.join(unknown)}")

    failed = 0
    for proof in args.proofs or sorted(PROOFS):
        work = Path(args.out).resolve() / proof
        work.mkdir(parents=True, exist_ok=True)
        title = PROOFS[proof].format(stuck=args.stuck)
        start = time.monotonic()
        try:
            if proof == "bitmap-flag":
                verdict, detail = flag_proof(Path(args.rtl).resolve(), work, args.timeout)
            else:
                verdict, detail = dw_proof(Path(args.rtl).resolve(), work, args.stuck, args.timeout)
        except ProofError as error:
            verdict, detail = "FAIL", str(error)
        seconds = time.monotonic() - start
        if verdict != "PASS":
            failed += 1
            verdict = "FAIL"
        print(f"{verdict}  {proof}: {title}: {detail} ({seconds:.0f} s, {work})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
