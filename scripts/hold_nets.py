# ============================================================================
# hold_nets.py : unchanged nets near the changed ones as special wiring
# ============================================================================

# Runs inside OpenROAD's Python (openroad -python). The routed wires of the
# nets that the ECO did not change, near the changed ones, become special
# wiring of the same shapes and vias, so that the router sees them as fixed
# metal and routes only the changed nets. As separate rectangles they break
# minimum area and end-of-line rules that the joined wires meet, so the
# router's count of this session is not a verdict: the spliced layout is
# checked as a whole afterwards.

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description="hold the unchanged nets near the changed ones")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changed", required=True, help="file with one changed net a line")
    parser.add_argument("--margin", type=float, default=10.0,
                        help="um by which each changed net's pin box is widened")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    if not changed:
        sys.exit("hold nets: no changed net listed")

    db = odb.dbDatabase.create()
    for lef in arguments.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), arguments.def_file)
    if chip is None:
        sys.exit(f"hold nets: cannot read {arguments.def_file}")
    block = chip.getBlock()

    # Window of the changed nets: the box of each net's pins, widened by the
    # margin. Only unchanged nets with metal in a window are held; the metal
    # of the others cannot meet the changed nets and is left out of this
    # session.
    margin = round(arguments.margin * block.getDbUnitsPerMicron())
    windows = []
    found = set()
    for name in changed:
        net = block.findNet(name)
        if net is None:
            continue
        found.add(name)
        if net.getWire() is not None:
            sys.exit(f"hold nets: changed net {name} still has wires")
        points = [term.getInst().getBBox() for term in net.getITerms()]
        points += [box for term in net.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()]
        if not points:
            continue
        windows.append((min(box.xMin() for box in points) - margin,
                        min(box.yMin() for box in points) - margin,
                        max(box.xMax() for box in points) + margin,
                        max(box.yMax() for box in points) + margin))

    held = 0
    dropped = 0
    shapes = 0
    for net in block.getNets():
        if net.getName() in changed or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        # The wire lies within the box of its pins but for small detours,
        # which the margin of the windows covers.
        boxes = [term.getInst().getBBox() for term in net.getITerms()]
        boxes += [box for term in net.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()]
        near = not boxes or any(min(b.xMin() for b in boxes) <= w[2] and max(b.xMax() for b in boxes) >= w[0] and
                                min(b.yMin() for b in boxes) <= w[3] and max(b.yMax() for b in boxes) >= w[1]
                                for w in windows)
        if near:
            swire = odb.dbSWire_create(net, "ROUTED")
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        x, y = item.point.getX(), item.point.getY()
                        via = shape.getTechVia() or shape.getVia()
                        odb.dbSBox_create(swire, via, x, y, "NONE")
                    else:
                        odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                          shape.xMax(), shape.yMax(), "NONE")
                    shapes += 1
            held += 1
        else:
            dropped += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()

    missing = changed - found
    if missing:
        sys.exit(f"hold nets: {len(missing)} changed nets not in the design, "
                 f"such as {sorted(missing)[0]}")
    odb.write_def(block, arguments.out)
    print(f"hold nets: {held} nets held as special wiring ({shapes} shapes), {dropped} far nets "
          f"left out, {len(changed)} changed nets left to route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
