#!/usr/bin/env python3
# ============================================================================
# reset_x_check.py : four-state reset check of the control outputs
# ============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import NetlistError, kit_flavour, read_netlist, write_cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
TESTBENCH = ROOT / "scripts" / "reset_x_tb.sv"
MODELS = ROOT / "tb" / "models"
CLOCK_GATE = "ICGx1_ASAP7_75t_L"


class CheckError(Exception):
    pass


def rtl_files(design, replacements):
    files = [ROOT / name for name in design["files"]]
    resolved = [path.resolve() for path in files]
    for original, copy in replacements.items():
        if original not in resolved:
            raise CheckError(f"{original} is not an RTL file of the design")
        files[resolved.index(original)] = copy
    return [MODELS / f"{name}.sv" for name in design["macros"] + [CLOCK_GATE]] + files


def netlist_files(path, work):
    netlist = read_netlist(path)
    if netlist.top != "mfe":
        raise CheckError(f"{path} holds {netlist.top}, not mfe")
    masters = {master for master, _ in netlist.instances.values()}
    macros = sorted(master for master in masters if kit_flavour(master) is None)
    write_cell_models(masters - set(macros), work / "cells.v")
    return [work / "cells.v"] + [MODELS / f"{master}.sv" for master in macros] + \
        [pathlib.Path(path).resolve()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of the design file if left out")
    parser.add_argument("--design", default="design.json", help="design file that names the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--simulator", required=True,
                        help="command taking a file list, a top, a work folder and 'gates'")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    source = args.netlist or "RTL"

    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    log = work / "reset_x.log"
    try:
        design = json.loads((ROOT / args.design).read_text())
        if args.netlist:
            if args.replace:
                raise CheckError("--replace applies to the RTL only")
            files = netlist_files(args.netlist, work)
        else:
            replacements = {}
            for pair in args.replace:
                original, _, copy = pair.partition("=")
                replacements[(ROOT / original).resolve()] = pathlib.Path(copy).resolve()
            files = rtl_files(design, replacements)
        files.append(TESTBENCH)
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        (work / "files.f").write_text("".join(f"{path}\n" for path in files))

        kind = "gates" if args.netlist else "rtl"
        try:
            result = subprocess.run([args.simulator, str(work / "files.f"), "reset_x_tb",
                                     str(work), kind], capture_output=True, text=True,
                                    timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"simulation could not run: {error}")
        log.write_text(result.stdout + result.stderr)

        for line in result.stdout.splitlines():
            if line.startswith("UNKNOWN"):
                print(line)
        passed = re.search(r"^RESET X PASS after (\d+) samples", result.stdout, flags=re.M)
        if result.returncode or not passed:
            raise CheckError(f"simulation failed (exit {result.returncode}, log {log})")
    except (CheckError, NetlistError, ValueError, OSError, KeyError) as error:
        print(f"FAIL  reset X check on {source}: {error}")
        return 1
    print(f"PASS  reset X check on {source}: {passed.group(1)} samples, no unknown control output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
