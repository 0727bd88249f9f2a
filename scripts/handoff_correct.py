#!/usr/bin/env python3
# ============================================================================
# handoff_correct.py : timing model completed with arcs the writer omits
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

from handoff_compare import TableError, arc_name, read_table

# Shifts below half of the model's last digit are left out
SMALLEST = 0.005

CHECKS = ("setup", "hold")
TABLES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
}

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;')
TABLE = re.compile(r"^\s*(\w+)\s*\(\s*\w+\s*\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class ModelError(Exception):
    pass


def pessimistic_shifts(flat, writer):
    """Arcs whose flat timing is worse than the writer's view, with the shift."""
    if set(flat) != set(writer):
        missing = sorted(set(flat) ^ set(writer))
        raise ModelError(f"{len(missing)} arcs in one view only, first {arc_name(missing[0])}")
    shifts = {}
    for key, value in flat.items():
        kind, side = key[0], key[4]
        shift = value - writer[key]
        # Setup, hold and late delays grow, early delays shrink
        if kind in CHECKS or side == "max":
            pessimistic = shift >= SMALLEST
        else:
            pessimistic = shift <= -SMALLEST
        if pessimistic:
            shifts[key] = shift
    return shifts


def group_keys(pin, attributes):
    """Table name to arc key for one timing group, or None if it holds no port arc."""
    related = attributes.get("related_pin")
    timing_type = attributes.get("timing_type", "combinational")
    early = "sdf_cond" in attributes
    match = re.fullmatch(r"(setup|hold)_(rising|falling)", timing_type)
    if match:
        kind = match.group(1)
        clock = f"{related}:{'rise' if match.group(2) == 'rising' else 'fall'}"
        side = "max" if kind == "setup" else "min"
        return {table: (kind, pin, clock, edge, side)
                for table, edge in TABLES.items() if table.endswith("constraint")}
    side = "min" if early else "max"
    if timing_type in ("rising_edge", "falling_edge"):
        clock = f"{related}:{'rise' if timing_type == 'rising_edge' else 'fall'}"
        return {table: ("clock_to_output", clock, pin, edge, side)
                for table, edge in TABLES.items() if table.startswith("cell")}
    if timing_type == "combinational":
        return {table: ("input_to_output", related, pin, edge, side)
                for table, edge in TABLES.items() if table.startswith("cell")}
    return None


def format_value(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def shift_table(lines, shift):
    """The lines of one table with every value moved by shift."""
    shifted = []
    in_values = False
    for line in lines:
        if re.search(r"\bvalues\s*\(", line):
            in_values = True
        if in_values:
            line = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                lambda number: format_value(float(number.group()) + shift), quoted.group()), line)
            in_values = ");" not in line
        shifted.append(line)
    return shifted


class Corrector:
    """Walks the timing groups of a written model and applies the shifts."""

    def __init__(self, shifts):
        self.shifts = shifts
        self.applied = {}
        self.early_groups = set()
        self.late_groups = set()

    def group(self, pin, lines):
        attributes = {}
        for line in lines:
            match = ATTRIBUTE.match(line)
            if match:
                attributes[match.group(1)] = match.group(2)
        keys = group_keys(pin, attributes)
        if keys is None:
            return lines
        identity = (pin, attributes.get("related_pin"), attributes.get("timing_type"))
        (self.early_groups if "sdf_cond" in attributes else self.late_groups).add(identity)

        output = []
        table = None
        for line in lines:
            if table is None:
                match = TABLE.match(line)
                if match and keys.get(match.group(1)) in self.shifts:
                    key = keys[match.group(1)]
                    if key in self.applied:
                        raise ModelError(f"two tables for {arc_name(key)}")
                    table = [line]
                    depth = line.count("{") - line.count("}")
                else:
                    output.append(line)
                continue
            table.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                shift = self.shifts[key]
                indent = re.match(r"\s*", table[0]).group()
                output.append(f"{indent}/* {shift:+.2f} ps from flat timing */")
                output.extend(shift_table(table, shift))
                self.applied[key] = identity
                table = None
        if table is not None:
            raise ModelError(f"table of {arc_name(key)} not closed")
        return output

    def library(self, text):
        output = []
        pin = None
        group = None
        for line in text.splitlines():
            if group is None:
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                if pin is not None and TIMING.match(line):
                    group = [line]
                    depth = line.count("{") - line.count("}")
                else:
                    output.append(line)
                continue
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                output.extend(self.group(pin, group))
                group = None
        if group is not None:
            raise ModelError("timing group not closed at the end of the library")

        missing = sorted(set(self.shifts) - set(self.applied))
        if missing:
            raise ModelError(f"{len(missing)} arcs not found in the model, first {arc_name(missing[0])}")

        # A delay group that serves both sides would move the other side too,
        # in the optimistic direction there.
        for key, identity in self.applied.items():
            if key[0] in CHECKS:
                continue
            if identity not in self.early_groups or identity not in self.late_groups:
                raise ModelError(f"{arc_name(key)} has no separate early and late groups")

        head = next(number for number, line in enumerate(output) if line.startswith("library"))
        output.insert(head + 1, "  /* Corrected from flat timing for the cell output-to-output and case-held "
                                "arcs that the writer leaves out, in the pessimistic direction only. */")
        return "\n".join(output) + "\n"


def check_parse(path):
    """The corrected library read back in OpenSTA."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {{{path}}}\n")
    result = subprocess.run(["sta", "-no_splash", "-exit", script.name], capture_output=True, text=True)
    pathlib.Path(script.name).unlink()
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise ModelError(f"{path} does not read in OpenSTA: {' '.join(errors) or result.returncode}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True, type=pathlib.Path)
    parser.add_argument("--flat", required=True, type=pathlib.Path)
    parser.add_argument("--writer", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    partial = args.out.with_name(args.out.name + ".new")
    try:
        flat, flat_title = read_table(args.flat)
        writer, writer_title = read_table(args.writer)
        shifts = pessimistic_shifts(flat, writer)
        corrector = Corrector(shifts)
        text = corrector.library(args.written.read_text())
        applied = corrector.applied
        partial.write_text(text)
        check_parse(partial)
    except (TableError, ModelError, OSError) as error:
        print(f"handoff correct: {error}", file=sys.stderr)
        partial.unlink(missing_ok=True)
        return 1

    report = [
        f"Model corrections of {args.out.name}",
        f"  {flat_title}",
        f"  {writer_title}",
        f"  {len(applied)} of {len(flat)} arcs corrected, flat timing minus the writer's view, ps",
        "",
    ]
    for key in sorted(applied, key=lambda key: -abs(shifts[key])):
        report.append(f"  {shifts[key]:+8.2f}  {key[0]} {arc_name(key)}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    partial.replace(args.out)
    print("\n".join(report[:4]))
    if applied:
        largest = max(applied, key=lambda key: abs(shifts[key]))
        print(f"  largest {shifts[largest]:+.2f} ps, {largest[0]} {arc_name(largest)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
