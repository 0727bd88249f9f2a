#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : shift a pattern through every scan chain
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import NetlistError, kit_flavour, read_netlist, write_cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
TESTBENCH = ROOT / "scripts" / "scan_shift_tb.sv"
MACRO_MODELS = ROOT / "tb" / "models"
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
MIN_PATTERN = 64


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def drivers_of(netlist):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        if "SI" in pins and "QN" in pins:
            drivers[pins["QN"]] = ("flop", name, pins["SI"])
        elif BUFFER.match(master) or INVERTER.match(master):
            kind = "inverter" if INVERTER.match(master) else "buffer"
            drivers[pins.get("Y")] = (kind, name, pins.get("A"))
    return drivers


def trace_chain(netlist, drivers, chain):
    """Walks from scan_out back to scan_in, counting flops and inversions."""
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    seen = set()
    while True:
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inverted
        last = flops[-1] if flops else f"scan_out[{chain}]"
        if net is None or net in seen:
            raise CheckError(f"chain {chain}: loop or open link before {last}")
        seen.add(net)
        if net.startswith("scan_in["):
            raise CheckError(f"chain {chain} starts at {net}")
        if net not in drivers:
            raise CheckError(f"chain {chain}: net {net} before {last} is driven by no "
                             f"scan flop, buffer or inverter")
        kind, name, net = drivers[net]
        if kind == "flop":
            flops.append(name)
        inverted ^= kind != "buffer"


def trace_chains(netlist, count):
    for port in ("scan_in", "scan_out"):
        if netlist.ports.get(port, (None, 0))[1] != count:
            raise CheckError(f"{port} is not {count} bits wide: {netlist.ports.get(port)}")
    drivers = drivers_of(netlist)
    chains = [trace_chain(netlist, drivers, chain) for chain in range(count)]

    # A spare flip-flop has its clock tied low until a fix takes it, so it
    # needs no chain; every other scan flop does.
    tied = {pins.get("L") for _, (master, pins) in netlist.instances.items()
            if master.startswith("TIELO")}
    flops = {name for name, (_, pins) in netlist.instances.items() if "SI" in pins}
    spares = {name for name in flops if netlist.instances[name][1].get("CLK") in tied}
    chained = [name for chain, _ in chains for name in chain]
    unchained = sorted(flops - spares - set(chained))
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops on no chain: {' '.join(unchained[:4])}")
    if len(chained) != len(set(chained)):
        raise CheckError("a scan flop lies on two chains")
    return chains, len(spares - set(chained))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_package(path, chains):
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverted = "".join("1" if odd else "0" for _, odd in reversed(chains))
    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + max(longest, MIN_PATTERN)
    path.write_text(
        "package scan_shift_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit [CHAINS-1:0] INVERTED = {len(chains)}'b{inverted};\n"
        f"  localparam int CYCLES = {cycles};\n"
        "endpackage\n")
    return cycles


def simulate(args, netlist, chains):
    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)

    masters = {master for master, _ in netlist.instances.values()}
    macros = sorted(master for master in masters if kit_flavour(master) is None)
    missing = [master for master in macros if not (MACRO_MODELS / f"{master}.sv").is_file()]
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    write_cell_models(masters - set(macros), work / "cells.v")
    cycles = write_package(work / "scan_shift_pkg.sv", chains)
    files = [work / "cells.v"] + [MACRO_MODELS / f"{master}.sv" for master in macros]
    files += [pathlib.Path(args.netlist).resolve(), work / "scan_shift_pkg.sv", TESTBENCH]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    log = work / "scan_shift.log"
    try:
        result = subprocess.run([args.simulator, str(work / "files.f"), "scan_shift_tb",
                                 str(work), "gates"], capture_output=True, text=True,
                                timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"simulation could not run: {error}")
    log.write_text(result.stdout + result.stderr)

    for line in result.stdout.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    compared = {int(chain): int(count) for chain, count in
                re.findall(r"^CHAIN (\d+) .* compared (\d+)$", result.stdout, flags=re.M)}
    short = [chain for chain, (flops, _) in enumerate(chains)
             if compared.get(chain, 0) != cycles - len(flops)]
    if result.returncode or "SCAN SHIFT PASS" not in result.stdout:
        raise CheckError(f"simulation failed (exit {result.returncode}, log {log})")
    if short:
        raise CheckError(f"chains {short} were not compared in full (log {log})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/pnr/3_place.v")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--simulator", required=True,
                        help="command taking a file list, a top, a work folder and 'gates'")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    try:
        if not 0 < args.chains <= 32:
            raise CheckError("the testbench drives 1 to 32 chains")
        netlist = read_netlist(args.netlist)
        chains, spares = trace_chains(netlist, args.chains)
        print(f"{'chain':>5}  {'flops':>5}  inverted")
        for index, (flops, odd) in enumerate(chains):
            print(f"{index:>5}  {len(flops):>5}  {'yes' if odd else 'no'}")
        simulate(args, netlist, chains)
    except (CheckError, NetlistError) as error:
        print(f"FAIL  scan shift: {error}")
        return 1
    total = sum(len(flops) for flops, _ in chains)
    print(f"PASS  scan shift: {len(chains)} chains, {total} flops, {args.netlist}"
          f"{f' ({spares} spare flops with a tied clock outside the chains)' if spares else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
