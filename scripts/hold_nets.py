# ============================================================================
# hold_nets.py : every net but the changed ones held as obstructions
# ============================================================================

# Runs inside OpenROAD's Python (openroad -python). The routed wires of every
# net that the ECO did not change become obstructions of the same shapes,
# vias included, and the net itself special, so that the router keeps clear
# of that metal, routes only the changed nets and judges no rule between the
# held shapes, which as separate rectangles would break minimum area and
# end-of-line rules that the joined wires meet.

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description="hold every unchanged net as obstructions")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changed", required=True, help="file with one changed net a line")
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

    held = 0
    shapes = 0
    found = set()
    for net in block.getNets():
        name = net.getName()
        if name in changed:
            found.add(name)
            if net.getWire() is not None:
                sys.exit(f"hold nets: changed net {name} still has wires")
            continue
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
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
                    rects = [(box.getTechLayer(), box.xMin() + x, box.yMin() + y,
                              box.xMax() + x, box.yMax() + y) for box in via.getBoxes()]
                else:
                    rects = [(shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax())]
                for layer, x_min, y_min, x_max, y_max in rects:
                    odb.dbObstruction_create(block, layer, x_min, y_min, x_max, y_max)
                    shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1

    missing = changed - found
    if missing:
        sys.exit(f"hold nets: {len(missing)} changed nets not in the design, "
                 f"such as {sorted(missing)[0]}")
    odb.write_def(block, arguments.out)
    print(f"hold nets: {held} nets held as obstructions ({shapes} shapes), "
          f"{len(changed)} changed nets left to route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
