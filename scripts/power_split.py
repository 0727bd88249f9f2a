#!/usr/bin/env python3
# ============================================================================
# power_split.py : power of a layout by kind of cell
# ============================================================================
"""Splits sign-off's power of each instance into macros, clock network,
registers, hold cells and combinational cells, with leakage by threshold
voltage."""

import argparse
import csv
import json
import re
import sys

KINDS = ["macros", "clock network", "registers", "hold cells", "combinational cells"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
HOLD_NAME = re.compile(r"^hold[0-9]+$")
CLOCK_DRIVER_PINS = {"Y", "GCLK"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def clock_cells(def_path):
    """Instances that drive a net of USE CLOCK in the DEF."""
    cells = set()
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if re.match(r"^NETS\s+\d+\s*;", stripped):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in text:
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if pin in CLOCK_DRIVER_PINS and inst != "PIN":
                    cells.add(inst.replace("\\", ""))
    if not in_nets:
        raise ValueError(f"{def_path}: no NETS section")
    return cells


def kind_of(instance, cell, clocks):
    if cell.startswith("fakeram"):
        return "macros"
    if instance in clocks:
        return "clock network"
    if SEQUENTIAL.match(cell):
        return "registers"
    if HOLD_NAME.match(instance):
        return "hold cells"
    return "combinational cells"


def split(instances_path, def_path):
    clocks = clock_cells(def_path)
    if not clocks:
        raise ValueError(f"{def_path}: no clock net driver found")
    totals = {kind: {"cells": 0, "dynamic": 0.0, "leakage": 0.0} for kind in KINDS}
    leakage_by_vt = {}
    with open(instances_path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise ValueError(f"{instances_path}: columns {reader.fieldnames}, expected {sorted(needed)}")
        rows = 0
        for row in reader:
            rows += 1
            try:
                internal = float(row["internal_w"])
                switching = float(row["switching_w"])
                leakage = float(row["leakage_w"])
            except (TypeError, ValueError):
                raise ValueError(f"{instances_path}: line {rows + 1} unreadable: {row}")
            instance = row["instance"].replace("\\", "")
            cell = row["cell"]
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and internal + switching + leakage == 0:
                continue
            kind = kind_of(instance, cell, clocks)
            totals[kind]["cells"] += 1
            totals[kind]["dynamic"] += internal + switching
            totals[kind]["leakage"] += leakage
            match = VT_SUFFIX.search(cell)
            vt = "macros" if kind == "macros" else VT_NAMES[match.group(1)] if match else "other"
            leakage_by_vt[vt] = leakage_by_vt.get(vt, 0.0) + leakage
    if rows == 0:
        raise ValueError(f"{instances_path}: no instance")
    return totals, leakage_by_vt


def add_macro_figures(totals, report_path):
    """Takes the macros' power from sign-off's figures, which add the
    memories' own power to what their Liberty views state, and checks that
    the kinds add up to sign-off's total."""
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("macro_power_mw", "power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise ValueError(f"{report_path}: no figure {key}")
    macros = totals["macros"]
    macros["dynamic"] = figures["macro_power_mw"] / 1e3 - macros["leakage"]
    total = sum(entry["dynamic"] + entry["leakage"] for entry in totals.values()) * 1e3
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        raise ValueError(f"kinds add up to {total:.3f} mW, sign-off's total is {figures['power_mw']:.3f} mW")


def report(totals, leakage_by_vt, title):
    lines = [f"# {title}", "", "kind\tcells\tdynamic_mw\tleakage_mw\ttotal_mw"]
    all_dynamic = all_leakage = 0.0
    for kind in KINDS:
        entry = totals[kind]
        all_dynamic += entry["dynamic"]
        all_leakage += entry["leakage"]
        lines.append(f"{kind}\t{entry['cells']}\t{entry['dynamic'] * 1e3:.3f}\t"
                     f"{entry['leakage'] * 1e3:.4f}\t{(entry['dynamic'] + entry['leakage']) * 1e3:.3f}")
    cells = sum(totals[kind]["cells"] for kind in KINDS)
    lines.append(f"total\t{cells}\t{all_dynamic * 1e3:.3f}\t{all_leakage * 1e3:.4f}\t"
                 f"{(all_dynamic + all_leakage) * 1e3:.3f}")
    lines += ["", "leakage by threshold voltage", "class\tleakage_mw"]
    for vt in sorted(leakage_by_vt):
        lines.append(f"{vt}\t{leakage_by_vt[vt] * 1e3:.4f}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--report", help="sign-off's report.json, for the macros' own power")
    parser.add_argument("--title", default="power by kind of cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        totals, leakage_by_vt = split(args.instances, args.def_path)
        if args.report:
            add_macro_figures(totals, args.report)
    except (OSError, ValueError) as error:
        print(f"power split: {error}", file=sys.stderr)
        return 1
    text = report(totals, leakage_by_vt, args.title)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
