#!/usr/bin/env python3
# ============================================================================
# hold_cells.py : hold cells of a netlist counted by class
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist  # noqa: E402

CLASSES = ("scan inputs", "memory inputs", "register inputs", "ports", "logic", "no load")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)")


def bits(value):
    """The single-bit nets of a pin connection, concatenations included."""
    if value is None:
        return []
    if value.startswith("{"):
        return [bit for bit in re.findall(r"[^\s{},]+(?: \[ \d+ \])?", value)]
    return [value]


def normal(bit):
    return re.sub(r" \[ (\d+) \]", r"[\1]", bit)


def build(netlist):
    drivers = {}
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, value in pins.items():
            for bit in bits(value):
                bit = normal(bit)
                if pin in OUTPUT_PINS:
                    drivers[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))
    return drivers, loads


def classify(netlist, hold_pattern):
    drivers, loads = build(netlist)
    def port_bits(direction):
        found = set()
        for port, (kind, width) in netlist.ports.items():
            if kind != direction:
                continue
            found.add(port)
            found.update(f"{port}[{bit}]" for bit in range(width))
        return found

    inputs = port_bits("input")
    outputs = port_bits("output")
    aliases = {alias: target for alias, target in netlist.aliases.items()}
    port_nets = set(outputs) | {alias for alias, target in aliases.items() if target in outputs}
    port_nets |= {target for alias, target in aliases.items() if alias in outputs}

    def output_net(name):
        pins = netlist.instances[name][1]
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                return normal(pins[pin])
        raise NetlistError(f"hold cell {name} has no output")

    def from_input_port(name):
        net = normal(netlist.instances[name][1].get("A", ""))
        for _ in range(64):
            if net in inputs:
                return True
            driver = drivers.get(net)
            if driver is None:
                return False
            master = netlist.instances[driver[0]][0]
            if not BUFFER.match(master):
                return False
            net = normal(netlist.instances[driver[0]][1].get("A", ""))
        return False

    counts = dict.fromkeys(CLASSES, 0)
    holds = [name for name in netlist.instances if re.match(hold_pattern, name)]
    for name in holds:
        if from_input_port(name):
            counts["ports"] += 1
            continue
        kinds = set()
        pending = [output_net(name)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_nets:
                kinds.add("ports")
            for load, pin in loads.get(net, []):
                master = netlist.instances[load][0]
                if BUFFER.match(master):
                    pending.append(output_net(load))
                elif master.startswith("fakeram"):
                    kinds.add("memory inputs")
                elif master.startswith(("SDF", "DFF", "ICG")) and pin in ("SI",):
                    kinds.add("scan inputs")
                elif master.startswith(("SDF", "DFF", "ICG")):
                    kinds.add("register inputs")
                else:
                    kinds.add("logic")
        if not kinds:
            kinds.add("no load")
        for kind in CLASSES:
            if kind in kinds:
                counts[kind] += 1
                break
    return len(holds), counts


def main():
    parser = argparse.ArgumentParser(description="count hold cells by what they feed")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pattern", default=r"^hold\d+$",
                        help="instance names of the hold cells")
    arguments = parser.parse_args()
    try:
        netlist = read_netlist(arguments.netlist)
        total, counts = classify(netlist, arguments.pattern)
    except NetlistError as error:
        print(f"hold cells: {error}", file=sys.stderr)
        return 1
    if total == 0:
        print(f"hold cells: no instance matches {arguments.pattern}", file=sys.stderr)
        return 1
    for kind in CLASSES:
        print(f"{kind:<16} {counts[kind]:>6}")
    print(f"{'total':<16} {total:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
