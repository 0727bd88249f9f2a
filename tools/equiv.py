#!/usr/bin/env python3
# ============================================================================
# equiv.py : eqcheck of a gate netlist against the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys


def remove_output(text, top, port):
    """Turn an output port of the top into a plain wire of the same width."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        sys.exit(f"equiv: port {port} is not in the header of {top}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+wire)?\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", re.M)
    found = declaration.findall(text)
    if len(found) != 1:
        sys.exit(f"equiv: expected one output declaration of {port}, found {len(found)}")
    return declaration.sub(lambda match: f"{match.group(1)}wire {match.group(3) or ''} {port};", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libraries", required=True, help="file with one Liberty path a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--rename", default=None,
                        help="file of 'INSTANCE REGISTER' lines: instances of the netlist that take "
                             "the register names of the RTL in the copy that is compared")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock seconds")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses links in its path and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    libraries = [line.strip() for line in open(args.libraries) if line.strip()]
    if not libraries:
        sys.exit(f"equiv: no libraries listed in {args.libraries}")
    sources = [os.path.abspath(source) for source in args.sources]

    # Reference
    command = ["gatesyn", "ref", "--top", args.top, "-o", "in/ref.v",
               "--findings", "in/ref.findings", "--threads", str(args.threads)]
    for library in libraries:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command + sources, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equiv: reference failed, see {work}/ref.log")

    # Netlist without the removed outputs
    text = open(args.netlist).read()
    for port in args.remove_port:
        text = remove_output(text, args.top, port)

    # A spare flip-flop taken by a metal fix keeps its spare name in the
    # layout. The compared copy gives it the RTL's register name, which
    # changes no logic and lets the register be paired by name.
    if args.rename:
        for line in open(args.rename):
            if not line.strip():
                continue
            old, new = line.split()
            pattern = re.compile(r"(?<=\s)" + re.escape(old) + r"(?=\s*\()")
            text, count = pattern.subn(lambda match, name=new: "\\" + name + " ", text)
            if count != 1:
                sys.exit(f"equiv: instance {old} found {count} times in {args.netlist}")
    with open(os.path.join(inputs, "net.v"), "w") as netlist:
        netlist.write(text)

    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/stages']",
        f"constants: {{{constants}}}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    # Glitches and crossings are not judged with several clocks
    if len(args.clock) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "not run")
    print(f"equiv: {args.netlist}: {verdict} (exit {result.returncode})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
