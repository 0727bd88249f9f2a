#!/usr/bin/env python3
# ============================================================================
# eco_reround.py : routing session of the next round of a metal fix
# ============================================================================

# Run with openroad -python. The routed session of the last round is read
# back: the new wires that the checker flagged lose their wiring and are
# routed again, and every other new wire is held like the unchanged nets, so
# that a round moves only the wires that broke a rule.

import argparse
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_wiring import hold_wiring, read_design  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="next routing session of a metal fix")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--routed", required=True, help="DEF of the last routing session")
    parser.add_argument("--rip", required=True, help="nets of the session to route again, one a line")
    parser.add_argument("--blockages", required=True,
                        help="LAYER X1 Y1 X2 Y2 [pin] lines, in database units")
    parser.add_argument("--near", type=float, default=1.0,
                        help="um around each violation within which the pins of other new nets route again too")
    parser.add_argument("--pin-clearance", type=float, default=0.15,
                        help="um around the pins of the nets routed again that no blockage may reach")
    parser.add_argument("--pin-gap", type=float, default=0.02,
                        help="um from the pins of the nets routed again within which no 'pin' blockage stays")
    parser.add_argument("--shrink", type=float, default=0.01,
                        help="um by which a blockage near those pins shrinks on each side")
    parser.add_argument("--out", required=True, help="DEF of the next routing session")
    parser.add_argument("--changed", required=True, help="nets that the fix changes, one a line")
    parser.add_argument("--joined", required=True, help="NET added|removed INSTANCE PIN lines")
    parser.add_argument("--branches", required=True, help="scratch net and joined net, one pair a line")
    arguments = parser.parse_args()

    rip = set(open(arguments.rip).read().split())
    if not rip:
        sys.exit("eco reround: no net to route again")
    db, block = read_design(arguments.lef, arguments.routed)
    # New nets with a pin near a violation are routed again with the flagged
    # ones: held, their wires can shut the flagged nets' pins in.
    near = round(arguments.near * block.getDbUnitsPerMicron())
    zone = []
    kept = set()
    for line in open(arguments.blockages):
        fields = line.split()
        if len(fields) >= 5:
            x1, y1, x2, y2 = (int(value) for value in fields[1:5])
            zone.append((x1 - near, y1 - near, x2 + near, y2 + near))
        # The wire held at a marker between two new wires stays held.
        if len(fields) == 7:
            kept.update(fields[6].split(","))
    for name in rip:
        if block.findNet(name) is None:
            sys.exit(f"eco reround: net {name} not in the session")
    flagged = len(rip)
    # New nets of the session, held since an earlier round or routed in the last
    changed = set(open(arguments.changed).read().split())
    joined = {line.split("\t")[0] for line in open(arguments.joined) if line.strip()}
    new_nets = changed - joined
    new_nets.update(line.split("\t")[0] for line in open(arguments.branches) if line.strip())

    def near_zone(boxes):
        return any(box.xMin() <= x2 and box.xMax() >= x1 and box.yMin() <= y2 and box.yMax() >= y1
                   for box in boxes for x1, y1, x2, y2 in zone)

    wired = 0
    for net in block.getNets():
        if net.getName() in rip or net.getName() in kept:
            continue
        if not net.isSpecial():
            if near_zone(iterm.getBBox() for iterm in net.getITerms()):
                rip.add(net.getName())
            continue
        # A held new wire that only passes by a violation is routed again
        # too: held, it takes the narrow passage there from the flagged
        # nets, which then stack on one another in it.
        if net.getName() in new_nets and near_zone(box for swire in net.getSWires() for box in swire.getWires()):
            rip.add(net.getName())
            wired += 1
    ripped = held = 0
    for net in block.getNets():
        if net.getName() in rip:
            # A new wire held since an earlier round may be flagged again.
            for swire in list(net.getSWires()):
                odb.dbSWire_destroy(swire)
            net.clearSpecial()
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            ripped += 1
            continue
        if net.isSpecial():
            continue
        if net.getWire() is None:
            sys.exit(f"eco reround: net {net.getName()} of the session has no wires")
        hold_wiring(net)
        held += 1
    missing = rip - {net.getName() for net in block.getNets()}
    if missing:
        sys.exit(f"eco reround: nets not in the session: {' '.join(sorted(missing)[:10])}")

    # A blockage in front of a held wire moves the new wire to another track
    # or layer, but a wide one near a pin of a net to route walls that pin
    # in, and the router then gives up: such a blockage shrinks.
    dbu = block.getDbUnitsPerMicron()
    clearance = round(arguments.pin_clearance * dbu)
    gap = round(arguments.pin_gap * dbu)
    shrink = round(arguments.shrink * dbu)
    pins = []
    pin_boxes = []
    for name in rip:
        for iterm in block.findNet(name).getITerms():
            box = iterm.getBBox()
            pin_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            pins.append((box.xMin() - clearance, box.yMin() - clearance,
                         box.xMax() + clearance, box.yMax() + clearance))
    tech = block.getTech()
    # Blockages of earlier rounds on the access layers at those pins go:
    # rounds take the two wires at pins side by side in turn, and the
    # blockage that moved one must not wall in the other.
    cleared = 0
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        if box.getTechLayer().getName() not in ("M1", "M2"):
            continue
        if any(box.xMin() <= px2 and box.xMax() >= px1 and box.yMin() <= py2 and box.yMax() >= py1
               for px1, py1, px2, py2 in pins):
            odb.dbObstruction_destroy(obstruction)
            cleared += 1
    added = shrunk = dropped = 0
    for line in open(arguments.blockages):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) not in (5, 6, 7) or (len(fields) > 5 and fields[5] != "pin"):
            sys.exit(f"eco reround: unparsed blockage: {line.strip()}")
        layer = tech.findLayer(fields[0])
        if layer is None:
            sys.exit(f"eco reround: unknown layer in blockage: {line.strip()}")
        x1, y1, x2, y2 = (int(value) for value in fields[1:5])
        # A blockage between two new wires at pins (marked 'pin') is kept
        # small and is meant to lie there, but not on or against a pin that
        # is routed again: the router then counts that pin walled in and
        # gives up the whole round after a few passes.
        if len(fields) == 7 and any(x1 <= px2 + gap and x2 >= px1 - gap and y1 <= py2 + gap and y2 >= py1 - gap
                                    for px1, py1, px2, py2 in pin_boxes):
            dropped += 1
            continue
        if len(fields) == 5 and any(x1 <= px2 and x2 >= px1 and y1 <= py2 and y2 >= py1 for px1, py1, px2, py2 in pins):
            # Near a pin the blockage shrinks to the marker and a little,
            # which moves the new wire's end without walling the pin in.
            x1, y1, x2, y2 = x1 + shrink, y1 + shrink, x2 - shrink, y2 - shrink
            shrunk += 1
            # One that still lies on the pin itself is left out.
            if any(x1 <= px2 and x2 >= px1 and y1 <= py2 and y2 >= py1 for px1, py1, px2, py2 in pin_boxes):
                dropped += 1
                continue
        odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
        added += 1
    odb.write_def(block, arguments.out)
    print(f"eco reround: {ripped} nets to route again ({flagged} flagged and {ripped - flagged} near them, "
          f"{wired} of those by their wires), "
          f"{held} routed nets held, "
          f"{added} blockages added, {shrunk} shrunk at pins, {dropped} left out on a pin, {cleared} earlier ones at pins removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
