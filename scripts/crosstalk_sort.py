#!/usr/bin/env python3
# ============================================================================
# crosstalk_sort.py : failing coupled endpoints sorted by cause
# ============================================================================

import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys

CHECKS = (("setup", "setup at SS"), ("hold", "hold at FF"))
LENGTH_BINS = ((10.0, "under 10 um"), (30.0, "10 to 30 um"), (60.0, "30 to 60 um"),
               (float("inf"), "60 um and over"))
PARALLEL_REACH = 150  # DEF units, three tracks of M4 and M5


class SortError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def ps(seconds):
    return seconds * 1e12


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_checks(path):
    """Path reports of one JSON file, which may hold several documents, by
    endpoint and path group."""
    if not path.is_file():
        raise SortError(f"{path} is missing")
    text = path.read_text()
    decoder = json.JSONDecoder()
    checks = {}
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            raise SortError(f"{path}: {error}") from None
        for check in document.get("checks", []):
            key = (check["endpoint"], check.get("path_group", ""))
            if key in checks:
                raise SortError(f"{path}: {key[0]} ({key[1]}) is reported twice")
            checks[key] = check
    return checks


def read_table(path):
    """Exact slack and clocks of each path, by endpoint and path group."""
    if not path.is_file():
        raise SortError(f"{path} is missing")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise SortError(f"{path}:{number}: expected endpoint, group, two clocks and slack")
        try:
            slack = float(fields[4])
        except ValueError:
            raise SortError(f"{path}:{number}: slack {fields[4]!r} is not a number") from None
        table[(fields[0], fields[1])] = {"clocks": (fields[2], fields[3]), "slack": slack}
    return table


def read_counts(path):
    if not path.is_file():
        raise SortError(f"{path} is missing")
    counts = {}
    for line in path.read_text().splitlines():
        kind, _, count = line.partition("\t")
        if not count.isdigit():
            raise SortError(f"{path}: {line!r} is no count")
        counts[kind] = int(count)
    return counts


def read_couplings(path):
    """Wire and coupled capacitance of each net and its neighbours, in fF."""
    if not path.is_file():
        raise SortError(f"{path} is missing")
    couplings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "net" and len(fields) == 4:
                couplings[plain_name(fields[1])] = {
                    "total": float(fields[2]), "coupled": float(fields[3]), "aggressors": {}}
                continue
            if fields[0] == "neighbour" and len(fields) == 4 and plain_name(fields[1]) in couplings:
                couplings[plain_name(fields[1])]["aggressors"][plain_name(fields[2])] = float(fields[3])
                continue
        except ValueError:
            pass
        raise SortError(f"{path}:{number}: expected a net or a neighbour with capacitance")
    return couplings


ROUTE = re.compile(r"(?:\+ ROUTED|NEW) (\w+)(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")


def read_def_nets(path, keep_segments=frozenset()):
    """Use, rule, wire length by layer and a digest of the route of each net;
    segments only for the nets asked for."""
    if not path.is_file():
        raise SortError(f"{path} is missing")
    nets = {}
    units = None
    net = None
    digest = None
    in_nets = False
    with path.open() as stream:
        for line in stream:
            if not in_nets:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                if net is not None:
                    net["route"] = digest.hexdigest()
                name = plain_name(text.split()[1])
                use = re.search(r"\+ USE (\w+)", text)
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                net = nets[name] = {"use": use.group(1) if use else "SIGNAL",
                                    "rule": rule.group(1) if rule else None,
                                    "wire": collections.Counter(), "segments": None}
                if name in keep_segments:
                    net["segments"] = []
                digest = hashlib.sha1()
                continue
            if net is None:
                continue
            digest.update(text.encode())
            match = ROUTE.match(text)
            if not match:
                continue
            layer = match.group(1)
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            net["wire"][layer] += abs(x2 - x1) + abs(y2 - y1)
            if net["segments"] is not None and (x1 != x2 or y1 != y2):
                net["segments"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if net is not None:
        net["route"] = digest.hexdigest()
    if units is None or not nets:
        raise SortError(f"{path}: no units or no nets")
    for net in nets.values():
        net["length"] = sum(net["wire"].values()) / units
    return nets


# ----------------------------------------------------------------------------
# One endpoint
# ----------------------------------------------------------------------------

def last_arrival(points):
    return ps(points[-1]["arrival"]) if points else 0.0


def arrivals(points, before=None):
    found = {point["pin"]: ps(point["arrival"]) for point in points}
    if before is not None:
        found.setdefault(before["pin"], ps(before["arrival"]))
    return found


def stages(points, before=None):
    """Driver nets of a path, each with the pin ahead of its driving cell (or
    the point before the path) and the next pin."""
    found = []
    for index, point in enumerate(points):
        if "capacitance" not in point or "net" not in point or index + 1 >= len(points):
            continue
        if index > 0:
            start = points[index - 1]
        elif before is not None:
            start = before
        else:
            continue
        found.append((plain_name(point["net"]), start["pin"], points[index + 1]["pin"], point.get("cell", "")))
    return found


def stage_losses(coupled, plain, sign, before=None, plain_before=None):
    """Slack lost on each stage of one side of the path. sign is +1 where a
    later edge costs slack. The uncoupled path runs through the same pins,
    and may pass a pin more inside a cell (a full adder's carry)."""
    coupled_times = arrivals(coupled, before)
    plain_times = arrivals(plain, plain_before)
    losses = []
    for net, start, end, cell in stages(coupled, before):
        if start not in plain_times or end not in plain_times:
            raise SortError(f"stage {start} to {end} has no uncoupled timing")
        delay = coupled_times[end] - coupled_times[start]
        losses.append((net, -sign * (delay - (plain_times[end] - plain_times[start])), cell))
    return losses


def point_kind(point):
    cell = point.get("cell", "")
    if "/" not in point["pin"]:
        return "port"
    if cell.startswith("fakeram"):
        return "memory"
    return "register"


def analyse(kind, coupled, plain, coupled_row, plain_row):
    sign = 1 if kind == "setup" else -1
    launch = last_arrival(coupled.get("source_clock_path")) - last_arrival(plain.get("source_clock_path"))
    capture = last_arrival(coupled.get("target_clock_path")) - last_arrival(plain.get("target_clock_path"))
    data = (ps(coupled["data_arrival_time"]) - last_arrival(coupled.get("source_clock_path"))) - \
        (ps(plain["data_arrival_time"]) - last_arrival(plain.get("source_clock_path")))
    margin = ps(coupled.get("margin", 0.0) - plain.get("margin", 0.0))
    crpr = ps(coupled.get("crpr", 0.0) - plain.get("crpr", 0.0))

    # Setup slack is required less arrival, hold slack the reverse. Required
    # is the capture edge plus a constant, less the check's margin, plus the
    # reconvergence credit.
    clock_loss = sign * (capture + crpr - launch)
    data_loss = sign * (-data - margin)

    launch_clock = coupled.get("source_clock_path") or []
    plain_launch = plain.get("source_clock_path") or []
    data_stages = stage_losses(coupled["source_path"], plain["source_path"], sign,
                               launch_clock[-1] if launch_clock else None,
                               plain_launch[-1] if plain_launch else None)
    clock_stages = stage_losses(launch_clock, plain_launch, sign) + \
        stage_losses(coupled.get("target_clock_path") or [], plain.get("target_clock_path") or [], -sign)

    victim_side = "clock" if clock_loss < data_loss else "data"
    candidates = clock_stages if victim_side == "clock" else data_stages
    victim = min(candidates, key=lambda stage: stage[1]) if candidates else (None, 0.0, "")

    source, target = coupled_row["clocks"]
    start = point_kind(coupled["source_path"][0])
    end = point_kind(coupled["source_path"][-1])
    if source != target:
        domain = f"crossing {source} to {target}"
    elif "port" in (start, end):
        domain = f"ports on {target}"
    else:
        domain = f"core registers on {target}"

    nets = {stage[0] for stage in data_stages + clock_stages}
    return {
        "endpoint": coupled["endpoint"], "slack": coupled_row["slack"], "plain_slack": plain_row["slack"],
        "group": coupled.get("path_group", ""), "domain": domain, "start": start, "end": end,
        "side": victim_side, "clock_loss": clock_loss, "data_loss": data_loss,
        "victim": victim[0], "victim_loss": victim[1], "victim_cell": victim[2], "nets": nets,
    }


def driver_family(cell):
    if cell.startswith("fakeram"):
        return "memory output"
    if cell == "mfe" or not cell:
        return "input port"
    if cell.startswith("HB"):
        return "delay cell"
    if re.match(r"(BUF|INV|CKINV|CKBUF)", cell):
        return "buffer or inverter"
    if re.match(r"(SDF|DFF|ASYNC|ICG)", cell):
        return "register output"
    return "logic gate"


def length_bin(length):
    for limit, name in LENGTH_BINS:
        if length < limit:
            return name
    return LENGTH_BINS[-1][1]


# ----------------------------------------------------------------------------
# Aggressors and their layers
# ----------------------------------------------------------------------------

def parallel_run(first, second):
    """Length of parallel wire within reach, by layer, in DEF units."""
    runs = collections.Counter()
    by_layer = collections.defaultdict(list)
    for segment in second:
        by_layer[segment[0]].append(segment)
    for layer, x1, y1, x2, y2 in first:
        horizontal = y1 == y2
        for _, u1, v1, u2, v2 in by_layer.get(layer, ()):
            if horizontal and v1 == v2 and abs(v1 - y1) <= PARALLEL_REACH:
                runs[layer] += max(0, min(x2, u2) - max(x1, u1))
            elif not horizontal and u1 == u2 and abs(u1 - x1) <= PARALLEL_REACH:
                runs[layer] += max(0, min(y2, v2) - max(y1, v1))
    return runs


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(lines, title, rows, total):
    lines.append(f"{title:<34}{'endpoints':>10}{'share':>8}{'worst slack':>14}{'mean loss':>12}")
    for name, entries in sorted(rows.items(), key=lambda item: -len(item[1])):
        if not entries:
            lines.append(f"  {name:<32}{0:>10}{0.0:>7.1f}%{'-':>14}{'-':>12}")
            continue
        worst = min(entry["slack"] for entry in entries)
        loss = sum(entry["slack"] - entry["plain_slack"] for entry in entries) / len(entries)
        lines.append(f"  {name:<32}{len(entries):>10}{100.0 * len(entries) / total:>7.1f}%"
                     f"{worst:>+11.1f} ps{loss:>+9.1f} ps")
    lines.append("")


def carried(rows):
    filled = {name: entries for name, entries in rows.items() if entries}
    by_count = max(filled.items(), key=lambda item: len(item[1]))[0]
    by_worst = min(filled.items(), key=lambda item: min(entry["slack"] for entry in item[1]))[0]
    return by_count, by_worst


def main():
    parser = argparse.ArgumentParser(description="Sort the failing endpoints of the crosstalk estimate by cause.")
    parser.add_argument("--paths", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--base-def", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--top", type=int, default=25)
    arguments = parser.parse_args()

    couplings = read_couplings(arguments.paths / "couplings.tsv")
    counts = read_counts(arguments.paths / "failing.tsv")
    results = {}
    for kind, title in CHECKS:
        coupled = read_checks(arguments.paths / f"{kind}_coupled.json")
        plain = read_checks(arguments.paths / f"{kind}_plain.json")
        coupled_rows = read_table(arguments.paths / f"{kind}_coupled.tsv")
        plain_rows = read_table(arguments.paths / f"{kind}_plain.tsv")
        if kind not in counts:
            raise SortError(f"no count of failing endpoints for {title}")
        if not (counts[kind] == len(coupled) == len(plain) == len(coupled_rows) == len(plain_rows)):
            raise SortError(f"{title}: {counts[kind]} failing endpoints, {len(coupled)} coupled and "
                            f"{len(plain)} uncoupled paths, {len(coupled_rows)} and {len(plain_rows)} slacks")
        entries = []
        for key, path in coupled.items():
            if key not in plain or key not in coupled_rows or key not in plain_rows:
                raise SortError(f"{title}: {key[0]} ({key[1]}) is not in every file")
            if coupled_rows[key]["slack"] >= 0:
                raise SortError(f"{title}: {key[0]} is listed as failing with slack "
                                f"{coupled_rows[key]['slack']:+.1f} ps")
            entries.append(analyse(kind, path, plain[key], coupled_rows[key], plain_rows[key]))
        results[kind] = entries

    victims = {entry["victim"] for entries in results.values() for entry in entries if entry["victim"]}
    missing = sorted(net for net in victims if net not in couplings)
    if missing:
        raise SortError(f"{len(missing)} victim nets have no couplings listed, such as {missing[0]}")
    aggressors = set()
    for net in victims:
        ranked = sorted(couplings[net]["aggressors"].items(), key=lambda item: -item[1])[:3]
        aggressors.update(name for name, _ in ranked)
    nets = read_def_nets(arguments.def_file, frozenset(victims | aggressors))
    missing = sorted(net for net in victims if net not in nets)
    if missing:
        raise SortError(f"{len(missing)} victim nets are not in {arguments.def_file}, such as {missing[0]}")
    rerouted = None
    if arguments.base_def:
        base = read_def_nets(arguments.base_def)
        rerouted = {name for name, net in nets.items()
                    if name not in base or base[name]["route"] != net["route"]}

    lines = [f"# Failing endpoints with coupling, sorted by cause ({arguments.def_file})",
             "# Loss is coupled less uncoupled slack of the same path. The victim is the",
             "# side (clock or data) that loses more, and its net the stage that loses most.",
             ""]
    if rerouted is not None:
        lines += [f"# {len(rerouted)} nets are new or routed anew against {arguments.base_def}.", ""]
    for kind, title in CHECKS:
        entries = results[kind]
        lines.append(f"{'=' * 78}")
        if not entries:
            lines += [f"{title}: no failing endpoint", ""]
            continue
        worst = min(entries, key=lambda entry: entry["slack"])
        lines += [f"{title}: {len(entries)} failing endpoints, worst {worst['slack']:+.1f} ps at "
                  f"{worst['endpoint']}", f"{'=' * 78}", ""]

        dimensions = collections.OrderedDict()
        dimensions["Victim"] = lambda entry: f"{entry['side']} net"
        dimensions["Domain and group"] = lambda entry: f"{entry['domain']} ({entry['group']})"
        dimensions["Endpoint"] = lambda entry: f"{entry['start']} to {entry['end']}"
        dimensions["Victim net length"] = lambda entry: length_bin(nets[entry["victim"]]["length"])
        dimensions["Victim stage driver"] = lambda entry: driver_family(entry["victim_cell"])
        dimensions["Victim net rule"] = lambda entry: nets[entry["victim"]]["rule"] or "default"
        if rerouted is not None:
            dimensions["Rerouted by the ECO"] = lambda entry: (
                "victim net rerouted" if entry["victim"] in rerouted else
                "other net of the path rerouted" if entry["nets"] & rerouted else "no net rerouted")
        summary = []
        for title_of, key in dimensions.items():
            rows = collections.defaultdict(list)
            if title_of == "Victim":
                rows["clock net"] = []
                rows["data net"] = []
            for entry in entries:
                rows[key(entry)].append(entry)
            table(lines, title_of, rows, len(entries))
            by_count, by_worst = carried(rows)
            summary.append(f"  {title_of.lower()}: count in {by_count}, worst slack in {by_worst}")
        lines += ["Carried by", *summary, ""]

        # Share of the victims' coupling that goes to clock nets
        coupled = 0.0
        to_clocks = 0.0
        for net in {entry["victim"] for entry in entries}:
            for name, value in couplings[net]["aggressors"].items():
                coupled += value
                if name in nets and nets[name]["use"] == "CLOCK":
                    to_clocks += value
        share = 100.0 * to_clocks / coupled if coupled else 0.0
        clock_worst = min(entry["clock_loss"] for entry in entries)
        data_worst = min(entry["data_loss"] for entry in entries)
        lines += [f"Victim nets couple {coupled:.1f} fF to named nets, {to_clocks:.1f} fF ({share:.1f}%) "
                  f"of it to clock nets.",
                  f"Largest loss on the clock side {clock_worst:+.1f} ps (launch, capture and reconvergence), "
                  f"on the data side {data_worst:+.1f} ps.", ""]

        # Nets that are the victim of most endpoints
        by_net = collections.defaultdict(list)
        for entry in entries:
            by_net[entry["victim"]].append(entry)
        lines.append(f"Victim nets, most endpoints first ({len(by_net)} nets)")
        lines.append(f"  {'net':<28}{'use':>7}{'um':>7}{'ends':>6}{'worst':>9}{'loss':>8}{'fF':>7}"
                     f"{'coupled':>9}  aggressors (fF, layer of the longest parallel run)")
        ranked = sorted(by_net.items(), key=lambda item: (-len(item[1]), min(e["slack"] for e in item[1])))
        for net, group in ranked[:arguments.top]:
            info = nets[net]
            coupling = couplings[net]
            parts = []
            for name, value in sorted(coupling["aggressors"].items(), key=lambda item: -item[1])[:3]:
                other = nets.get(name)
                layer = "-"
                if other and info["segments"] and other["segments"]:
                    runs = parallel_run(info["segments"], other["segments"])
                    if runs:
                        layer = max(runs.items(), key=lambda item: item[1])[0]
                use = " clock" if other and other["use"] == "CLOCK" else ""
                parts.append(f"{name}{use} {value:.2f} {layer}")
            loss = min(entry["victim_loss"] for entry in group)
            share = 100.0 * coupling["coupled"] / coupling["total"] if coupling["total"] else 0.0
            lines.append(f"  {net:<28}{info['use'].lower()[:6]:>7}{info['length']:>7.1f}{len(group):>6}"
                         f"{min(e['slack'] for e in group):>+9.1f}{loss:>+8.1f}{coupling['total']:>7.1f}"
                         f"{share:>8.0f}%  {', '.join(parts)}")
        lines.append("")

    arguments.out.write_text("\n".join(lines))
    for kind, title in CHECKS:
        print(f"crosstalk sort: {title}, {len(results[kind])} failing endpoints sorted")
    print(f"crosstalk sort: {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except SortError as error:
        print(f"crosstalk sort: {error}", file=sys.stderr)
        sys.exit(1)
