#!/usr/bin/env python3
# ============================================================================
# eco_blockages.py : blockages from the violations of a spliced layout
# ============================================================================

# Exit status: 0 when the layout has no violation, 1 when blockages were
# added for another round, 2 when a violation cannot be met that way.

import argparse
import pathlib
import re
import sys

MARKER = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def main():
    parser = argparse.ArgumentParser(description="blockages that move new wires off violations")
    parser.add_argument("--count", required=True, help="file with the checker's violation count")
    parser.add_argument("--drc", required=True, help="the checker's violation report")
    parser.add_argument("--changed", required=True, help="nets that the fix changes, one a line")
    parser.add_argument("--margin", type=float, default=0.02, help="um added around each marker")
    parser.add_argument("--round", type=int, default=1, help="round of the routing, from 1")
    parser.add_argument("--pin-margin", type=float, default=0.01,
                        help="um added around a marker between two new wires, which lies at pins")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--joined", required=True, help="NET added|removed INSTANCE PIN lines")
    parser.add_argument("--branches", required=True, help="scratch net and joined net, one pair a line")
    parser.add_argument("--out", required=True, help="blockage file, extended in place")
    parser.add_argument("--rip", required=True, help="nets of the routing session to route again")
    arguments = parser.parse_args()

    count_file = pathlib.Path(arguments.count)
    if not count_file.is_file():
        sys.exit("eco blockages: the check left no count")
    count = int(count_file.read_text().split()[0])
    if count == 0:
        print("eco blockages: no violation")
        return 0

    changed = set(open(arguments.changed).read().split())
    joined = {line.split("\t")[0] for line in open(arguments.joined) if line.strip()}
    branch_of = {}
    for line in open(arguments.branches):
        if line.strip():
            scratch, name = line.rstrip("\n").split("\t")
            branch_of[name] = scratch
    # The nets of the routing session that a violation names: a new net
    # itself, and a joined net by its branch. A joined net that only lost a
    # stub has nothing to route again.
    session = {name: name for name in changed - joined}
    session.update(branch_of)
    text = pathlib.Path(arguments.drc).read_text()
    entries = text.split("violation type:")[1:]
    if len(entries) != count:
        sys.exit(f"eco blockages: {count} violations counted, {len(entries)} in {arguments.drc}")

    boxes = []
    foreign = []
    rip = set()
    for entry in entries:
        kind = entry.split("\n", 1)[0].strip()
        sources = re.search(r"srcs:(.*)", entry)
        marker = MARKER.search(entry)
        if not sources or not marker:
            sys.exit(f"eco blockages: unparsed violation: {entry.strip()[:120]}")
        nets = {word[4:] for word in sources.group(1).split() if word.startswith("net:") and len(word) > 4}
        if not nets & set(session):
            foreign.append(f"{kind} on {marker.group(5)} between {', '.join(sorted(nets)) or 'no net'}")
            continue
        x1, y1, x2, y2 = (float(value) for value in marker.groups()[:4])
        layer = marker.group(5)
        own = sorted({session[name] for name in nets if name in session})
        if nets - set(session):
            # A held wire gets a blockage in front of it, and the new wires
            # that meet it are routed again.
            rip.update(own)
            # A short onto held metal is the router giving up in a narrow
            # passage, since it sees that metal already. A blockage there
            # only narrows the passage for every other new wire.
            if kind in ("Short", "Cut Short"):
                continue
            margin = arguments.margin
            boxes.append(f"{layer} {round((x1 - margin) * arguments.dbu)} {round((y1 - margin) * arguments.dbu)} "
                         f"{round((x2 + margin) * arguments.dbu)} {round((y2 + margin) * arguments.dbu)}")
        elif len(own) > 1:
            # Two new wires that the router leaves face to face, most often
            # at pins side by side: one is routed again past a blockage of
            # the marker alone, and the other is held. Rounds take them in
            # turn, since only one of the two pins may have room.
            moved = own[arguments.round % len(own)]
            rip.add(moved)
            held = ",".join(name for name in own if name != moved)
            margin = arguments.pin_margin
            boxes.append(f"{layer} {round((x1 - margin) * arguments.dbu)} {round((y1 - margin) * arguments.dbu)} "
                         f"{round((x2 + margin) * arguments.dbu)} {round((y2 + margin) * arguments.dbu)} pin {held}")
        else:
            # A branch against the wiring of its own net: routed again.
            rip.update(own)
    if foreign:
        print("eco blockages: violations that no new wire takes part in:\n  " + "\n  ".join(foreign[:20]))
        return 2
    with open(arguments.out, "a") as handle:
        handle.write("".join(f"{box}\n" for box in sorted(set(boxes))))
    pathlib.Path(arguments.rip).write_text("".join(f"{name}\n" for name in sorted(rip)))
    print(f"eco blockages: {count} violations, {len(set(boxes))} blockages added, "
          f"{len(rip)} nets to route again")
    return 1


if __name__ == "__main__":
    sys.exit(main())
