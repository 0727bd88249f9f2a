#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : timing models against flat timing, one revision
# ============================================================================

import argparse
import pathlib
import sys

TOLERANCE = 3.5
KINDS = {
    "setup": "Setup",
    "hold": "Hold",
    "clock_to_output": "Clock to output",
    "input_to_output": "Input to output",
}


class TableError(Exception):
    pass


def read_table(path):
    """Arcs of one session as {(kind, from, to, edge, side): ps}, and its title."""
    if not path.is_file():
        raise TableError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "# end":
        raise TableError(f"{path} is incomplete")
    arcs = {}
    title = lines[0].lstrip("# ")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] not in KINDS:
            raise TableError(f"{path}, line {number}: {line}")
        arcs[tuple(fields[:5])] = float(fields[5])
    if not arcs:
        raise TableError(f"{path} holds no arc")
    return arcs, title


def arc_name(key):
    kind, source, target, edge, side = key
    timing = "late" if side == "max" else "early"
    if kind in ("setup", "hold"):
        clock, clock_edge = target.split(":")
        return f"{source} {edge} against {clock} {clock_edge}"
    if kind == "clock_to_output":
        clock, clock_edge = source.split(":")
        return f"{clock} {clock_edge} to {target} {edge}, {timing}"
    return f"{source} to {target} {edge}, {timing}"


def compare_corner(model, flat, tolerance):
    """Rows of the corner table, the arcs found in one view only and the worst arcs."""
    only_model = sorted(set(model) - set(flat))
    only_flat = sorted(set(flat) - set(model))
    rows = []
    worst = []
    for kind, title in KINDS.items():
        keys = [key for key in model if key in flat and key[0] == kind]
        if not keys:
            rows.append((title, 0, None, None))
            continue
        largest = max(keys, key=lambda key: abs(model[key] - flat[key]))
        rows.append((title, len(keys), model[largest] - flat[largest], largest))
        worst.extend((abs(model[key] - flat[key]), key) for key in keys
                     if abs(model[key] - flat[key]) > tolerance)
    worst.sort(reverse=True)
    return rows, only_model, only_flat, worst


# Each pair names the tables of its two views, model first
PAIRS = {
    "model:flat": "Models against flat timing, as chip timing sees the netlist",
    "written:writer": "Models as written against flat timing without the arcs that the writer leaves out",
}


def compare_pair(pair, args, report, failures):
    model_view, flat_view = pair.split(":")
    report += [PAIRS.get(pair, f"{model_view} against {flat_view}"), ""]
    for corner in args.corners:
        report.append(f"Corner {corner}")
        try:
            model, model_title = read_table(args.tables / f"{model_view}_{corner}.txt")
            flat, flat_title = read_table(args.tables / f"{flat_view}_{corner}.txt")
        except TableError as error:
            report += [f"  FAIL  {error}", ""]
            failures.append(f"{pair} {corner}: {error}")
            continue

        rows, only_model, only_flat, worst = compare_corner(model, flat, args.tolerance)
        report += [f"  {model_title}", f"  {flat_title}", ""]
        report.append(f"  {'Arc kind':<18} {'Arcs':>6} {'Largest, ps':>12}  Worst arc")
        for title, count, difference, key in rows:
            if key is None:
                report.append(f"  {title:<18} {count:>6} {'-':>12}  -")
            else:
                report.append(f"  {title:<18} {count:>6} {difference:>+12.2f}  {arc_name(key)}")
        compared = sum(row[1] for row in rows)
        report.append(f"  {'All':<18} {compared:>6}")

        for key in only_model:
            report.append(f"  FAIL  in {model_view} only: {key[0]} {arc_name(key)}")
        for key in only_flat:
            report.append(f"  FAIL  in {flat_view} only: {key[0]} {arc_name(key)}")
        for size, key in worst[:20]:
            report.append(f"  FAIL  {key[0]} {arc_name(key)}: {model_view} {model[key]:.2f} ps, "
                          f"{flat_view} {flat[key]:.2f} ps")
        if len(worst) > 20:
            report.append(f"  FAIL  and {len(worst) - 20} more arcs beyond the tolerance")

        empty = [title for title, count, _, _ in rows if not count]
        for title in empty:
            report.append(f"  FAIL  no {title.lower()} arc in either view")
        missing = len(only_model) + len(only_flat)
        if missing or worst or empty:
            failures.append(f"{pair} {corner}: {missing} arcs in one view only, "
                            f"{len(worst)} beyond {args.tolerance:.1f} ps")
            report.append(f"  FAIL  {corner}")
        else:
            report.append(f"  PASS  {corner}, {compared} arcs within {args.tolerance:.1f} ps")
        report.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--tables", required=True, type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--pairs", nargs="+", default=list(PAIRS))
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    report = [
        f"Timing models against flat timing, revision {args.revision}",
        f"Tolerance {args.tolerance:.1f} ps on every arc, model minus flat",
        "",
    ]
    failures = []
    for pair in args.pairs:
        if pair.count(":") != 1:
            parser.error(f"pair {pair} is not MODEL:FLAT")
        compare_pair(pair, args, report, failures)

    verdict = "FAIL" if failures else "PASS"
    report.append(f"{verdict}  revision {args.revision}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
