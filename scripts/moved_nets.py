#!/usr/bin/env python3
# ============================================================================
# moved_nets.py : wiring that a metal fix changed, net by net
# ============================================================================

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from def_wiring import WiringError, net_statements, parse_wiring, split_statement  # noqa: E402


def elements(text):
    return {element.key() for element in parse_wiring(split_statement(text)[1])} if text else set()


def layer_of(key):
    kind, layer, _, name, _ = key
    return name if kind == "via" else layer


def main():
    parser = argparse.ArgumentParser(description="list the nets whose wiring changed")
    parser.add_argument("--before", required=True, help="DEF before the fix, nets as in the base")
    parser.add_argument("--trimmed", required=True, help="DEF with the stubs removed")
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="nets that the fix changes, one a line")
    parser.add_argument("--joined", required=True, help="NET added|removed INSTANCE PIN lines")
    parser.add_argument("--spliced", help="DEF of the rounds' best splice, where a clearing pass followed")
    parser.add_argument("--out", required=True, help="list of the unchanged nets that moved")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    joined = {line.split("\t")[0] for line in open(arguments.joined) if line.strip()}
    before = net_statements(arguments.before)
    trimmed = net_statements(arguments.trimmed)
    after = net_statements(arguments.after)

    def wiring(statements, name):
        return " ".join(split_statement(statements[name])[1].split()) if name in statements else ""

    moved = sorted(name for name in after if name not in changed and wiring(after, name) != wiring(before, name))
    # The clearing pass may move an unchanged net, and the nets that it moved
    # are listed. A net that the rounds moved is a fault.
    cleared = set()
    if arguments.spliced:
        spliced = net_statements(arguments.spliced)
        cleared = {name for name in moved if wiring(after, name) != wiring(spliced, name)}
    stray = [name for name in moved if name not in cleared]

    faults = []
    layers = collections.Counter()
    lines = []
    for name in sorted(changed):
        old = elements(before.get(name))
        new = elements(after.get(name))
        lost = old - new
        gained = new - old
        if name in joined:
            stubs = old - elements(trimmed.get(name))
            # A branch may draw again a via or segment of a removed stub, and
            # the clearing pass may move what the splice kept.
            beyond = lost - stubs
            if arguments.spliced:
                beyond -= elements(spliced.get(name)) - new
            if beyond:
                faults.append(f"{name} lost {len(beyond)} wiring elements beyond its stubs")
            kind = "joined"
        else:
            kind = "new" if not old else "rewired"
            if old:
                faults.append(f"{name} had wires and is not listed as a joined net")
        for key in lost | gained:
            layers[layer_of(key)] += 1
        lines.append(f"{kind:<8} {name:<28} kept {len(old & new):>4}  removed {len(lost):>4}  added {len(gained):>4}")

    report = [f"Wiring changed by the fix: {len(changed)} nets changed, {len(moved)} other nets moved",
              "Layers and vias of the changed wiring (elements): " +
              ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())), ""]
    report += lines
    report += [f"{'CLEARED' if name in cleared else 'MOVED  '} {name}" for name in moved]
    report += [f"FAULT   {fault}" for fault in faults]
    if arguments.spliced:
        report.append(f"{len(cleared)} unchanged nets moved by the clearing pass")
    verdict = "PASS" if not stray and not faults else "FAIL"
    report.append(f"{verdict}  {len(stray)} unchanged nets moved, {len(faults)} faults")
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    pathlib.Path(arguments.out).write_text("".join(f"{name}\n" for name in moved))
    print("\n".join(report[:2] + report[-1:]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except WiringError as error:
        sys.exit(f"moved nets: {error}")
