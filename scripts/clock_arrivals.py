#!/usr/bin/env python3
# ============================================================================
# clock_arrivals.py : clock arrivals of two revisions compared by sink
# ============================================================================

import argparse
import math
import pathlib
import sys

COLUMNS = ["clock", "instance", "pin", "kind", "cell", "edge", "early", "late"]
KINDS = {"register", "macro", "gate", "check", "leaf", "port"}
SIDES = ("reference", "compared")


class TableError(Exception):
    pass


def read_table(path, corner):
    """Sinks of one session as {(clock, instance, pin): row}, with the
    database named in the title line."""
    if not path.is_file():
        raise TableError(f"{path}: no table")
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        raise TableError(f"{path}: incomplete table of {len(lines)} lines")

    title = lines[0].split("\t")
    if len(title) != 3 or title[0] != "# clock arrivals":
        raise TableError(f"{path}: unread title line '{lines[0]}'")
    if title[2] != corner:
        raise TableError(f"{path}: table of corner {title[2]}, not {corner}")
    if lines[1].split("\t") != COLUMNS:
        raise TableError(f"{path}: unread column line '{lines[1]}'")

    total = lines[-1].split("\t")
    if len(total) != 2 or total[0] != "# sinks" or not total[1].isdigit():
        raise TableError(f"{path}: no closing line, the table is incomplete")

    sinks = {}
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: unread line '{line}'")
        row = dict(zip(COLUMNS, fields))
        try:
            row["early"] = float(row["early"])
            row["late"] = float(row["late"])
        except ValueError:
            raise TableError(f"{path}:{number}: unread arrival in '{line}'") from None
        if not (math.isfinite(row["early"]) and math.isfinite(row["late"])):
            raise TableError(f"{path}:{number}: arrival out of range in '{line}'")
        if row["edge"] not in ("r", "f") or row["kind"] not in KINDS:
            raise TableError(f"{path}:{number}: unread edge or kind in '{line}'")
        key = (row["clock"], row["instance"], row["pin"])
        if key in sinks:
            raise TableError(f"{path}:{number}: sink listed twice")
        sinks[key] = row

    if len(sinks) != int(total[1]):
        raise TableError(f"{path}: {len(sinks)} sinks against {total[1]} in the closing line")
    return title[1], sinks


def read_spares(path):
    """Instances of the spare flip-flops that the fix clocks, from lines of
    'INSTANCE REGISTER'."""
    if path is None:
        return {}
    if not path.is_file():
        raise TableError(f"{path}: no spare register list")
    spares = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise TableError(f"{path}:{number}: unread line '{line}'")
        spares[fields[0]] = fields[1]
    return spares


def sink_name(key):
    clock, instance, pin = key
    return pin if instance == "-" else f"{instance}/{pin}"


def largest(values):
    return max(values, key=abs) if values else 0.0


def compare(reference, compared, clock, spares, limit):
    """Figures of one clock at one corner."""
    keys_reference = {key for key in reference if key[0] == clock}
    keys_compared = {key for key in compared if key[0] == clock}

    excepted = sorted(key for key in keys_reference | keys_compared if key[1] in spares)
    keys_reference -= set(excepted)
    keys_compared -= set(excepted)

    common = sorted(keys_reference & keys_compared)
    differences = []
    edges_changed = []
    for key in common:
        if reference[key]["edge"] != compared[key]["edge"]:
            edges_changed.append(key)
            continue
        late = compared[key]["late"] - reference[key]["late"]
        early = compared[key]["early"] - reference[key]["early"]
        differences.append((max(abs(late), abs(early)), key, late, early))
    differences.sort(key=lambda entry: (-entry[0], entry[1]))

    lates = [entry[2] for entry in differences]
    earlies = [entry[3] for entry in differences]
    figures = {
        "clock": clock,
        "sinks": len(differences),
        "late largest": largest(lates),
        "late mean": sum(lates) / len(lates) if lates else 0.0,
        "early largest": largest(earlies),
        "early mean": sum(earlies) / len(earlies) if earlies else 0.0,
        "above": sum(1 for entry in differences if entry[0] > limit),
        "worst": differences,
        "reference only": sorted(keys_reference - keys_compared),
        "compared only": sorted(keys_compared - keys_reference),
        "edges changed": edges_changed,
        "excepted": excepted,
    }
    figures["pass"] = (figures["sinks"] > 0 and figures["above"] == 0
                       and not figures["reference only"] and not figures["compared only"]
                       and not edges_changed)
    return figures


def report_lines(args, databases, results, tables, spares):
    lines = [
        f"Clock arrivals of {databases['compared']} against {databases['reference']}",
        f"Rising edge at every sink, compared minus reference in ps, failing above {args.limit} ps",
        "Excepted spare flip-flops: "
        + (", ".join(f"{instance} ({register})" for instance, register in spares.items()) or "none"),
        "",
        f"{'clock':<6}  {'corner':<6}  {'sinks':>6}  {'late max':>9}  {'late mean':>9}  "
        f"{'early max':>9}  {'early mean':>10}  {'above':>6}  {'result':<6}  worst sink",
    ]
    for corner, figures in results:
        worst = figures["worst"][0] if figures["worst"] and figures["worst"][0][0] > 0 else None
        lines.append(
            f"{figures['clock']:<6}  {corner:<6}  {figures['sinks']:>6}  "
            f"{figures['late largest']:>+9.3f}  {figures['late mean']:>+9.3f}  "
            f"{figures['early largest']:>+9.3f}  {figures['early mean']:>+10.3f}  "
            f"{figures['above']:>6}  {'PASS' if figures['pass'] else 'FAIL':<6}  "
            + (sink_name(worst[1]) if worst else "-"))

    largest_lines = []
    for corner, figures in results:
        for size, key, late, early in figures["worst"][:args.worst]:
            if size > 0:
                largest_lines.append(f"  {figures['clock']:<6}  {corner:<6}  {late:>+9.3f}  {early:>+9.3f}  "
                                     f"{sink_name(key)}")
    lines += ["", f"Largest differences, up to {args.worst} a clock and corner (late, early)"]
    lines += largest_lines or ["  none"]

    problems = []
    for corner, figures in results:
        label = f"{figures['clock']} at {corner}"
        for side, text in (("reference only", "only in the reference"), ("compared only", "only in the compared revision")):
            for key in figures[side]:
                problems.append(f"  {label}: {sink_name(key)} {text}")
        for key in figures["edges changed"]:
            problems.append(f"  {label}: {sink_name(key)} takes the other edge")
        if figures["sinks"] == 0:
            problems.append(f"  {label}: no sink compared")
    lines += ["", "Sinks that cannot be compared"] + (problems or ["  none"])

    excepted = []
    for corner, figures in results:
        for key in figures["excepted"]:
            arrivals = [f"{side} {table[key]['early']:.3f} / {table[key]['late']:.3f}"
                        for side, table in tables[corner].items() if key in table]
            excepted.append(f"  {figures['clock']:<6}  {corner:<6}  {sink_name(key)}  early / late: "
                            + ("; ".join(arrivals) or "not a sink"))
    lines += ["", "Excepted sinks, not compared"] + (excepted or ["  none"])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compares the clock arrival tables of two revisions.")
    parser.add_argument("--tables", required=True, type=pathlib.Path,
                        help="folder of reference_CORNER.tsv and compared_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--spares", type=pathlib.Path)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    errors = []
    results = []
    databases = {}
    tables_read = {}
    try:
        spares = read_spares(args.spares)
    except TableError as error:
        errors.append(str(error))
        spares = {}

    for corner in args.corners:
        tables = {}
        for side in SIDES:
            try:
                database, tables[side] = read_table(args.tables / f"{side}_{corner}.tsv", corner)
                databases.setdefault(side, database)
            except TableError as error:
                errors.append(str(error))
        if len(tables) != len(SIDES):
            continue
        tables_read[corner] = tables
        for side in SIDES:
            clocks = {key[0] for key in tables[side]}
            for clock in args.clocks:
                if clock not in clocks:
                    errors.append(f"{side} table of {corner} has no sink of {clock}")
            for clock in sorted(clocks - set(args.clocks)):
                errors.append(f"{side} table of {corner} has sinks of an unexpected clock {clock}")
        for clock in args.clocks:
            results.append((corner, compare(tables["reference"], tables["compared"], clock, spares, args.limit)))

    for side in SIDES:
        databases.setdefault(side, "(no table)")
    lines = report_lines(args, databases, results, tables_read, spares)
    if errors:
        lines += ["", "Errors"] + [f"  {error}" for error in errors]

    failed = [f"{figures['clock']} at {corner}" for corner, figures in results if not figures["pass"]]
    passed = not errors and not failed and len(results) == len(args.corners) * len(args.clocks)
    if passed:
        verdict = "CLOCK ARRIVALS PASS"
    else:
        reasons = []
        if failed:
            reasons.append("differences or unmatched sinks in " + ", ".join(failed))
        if errors:
            reasons.append(f"{len(errors)} faults in the tables or the spare list")
        verdict = "CLOCK ARRIVALS FAIL: " + "; ".join(reasons)
    lines += ["", verdict]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
