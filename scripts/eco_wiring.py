# ============================================================================
# eco_wiring.py : stubs trimmed and branches prepared for a metal fix
# ============================================================================

# Runs inside OpenROAD's Python (openroad -python). A net of the routed
# design that loses a pin loses the stub that led to it and nothing else. A
# net that gains pins gets a scratch net from those pins to its nearest
# existing pin, which the router routes in a session of its own while every
# other wire is held as special wiring; the branch is later spliced into the
# net. New nets are routed whole in the same session.

import argparse
import bisect
import collections
import math
import pathlib
import subprocess
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from def_wiring import (WiringError, net_statements, parse_wiring,  # noqa: E402
                        render_statement, replace_statements, split_statement)


def read_design(lefs, def_file):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        sys.exit(f"eco wiring: cannot read {def_file}")
    return db, chip.getBlock()


def find_iterm(block, inst_name, pin_name):
    inst = block.findInst(inst_name)
    if inst is None:
        raise WiringError(f"no instance {inst_name}")
    iterm = inst.findITerm(pin_name)
    if iterm is None:
        raise WiringError(f"no pin {pin_name} on {inst_name}")
    return iterm


def pin_shapes(iterm):
    """Rectangles of a pin by layer name, placed."""
    shapes = []
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.getX() for corner in corners]
            ys = [corner.getY() for corner in corners]
            shapes.append((layer.getName(), min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise WiringError(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no shapes")
    return shapes


def via_layers(block, name):
    via = block.getTech().findVia(name) or block.findVia(name)
    if via is None:
        raise WiringError(f"unknown via {name}")
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

def track_index(block, layer_name):
    """Rectangles of every net's wiring on one layer, by the track that their
    centre lies on, with their net's name."""
    index = collections.defaultdict(list)

    def on_layer(via):
        return layer_name in (via.getBottomLayer().getName(), via.getTopLayer().getName())

    for net in block.getNets():
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    if on_layer(box.getTechVia() or box.getBlockVia()):
                        boxes.append(box)
                elif box.getTechLayer().getName() == layer_name:
                    boxes.append(box)
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        if on_layer(shape.getTechVia() or shape.getVia()):
                            boxes.append(odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    elif shape.getTechLayer().getName() == layer_name:
                        boxes.append(odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        for box in boxes:
            index[(box.yMin() + box.yMax()) // 2].append((box.xMin(), box.xMax(), net.getName()))
    return index


def track_grid(block, layer_name):
    """The positions of a horizontal layer's tracks."""
    grid = block.findTrackGrid(block.getTech().findLayer(layer_name))
    if grid is None:
        raise WiringError(f"no tracks on {layer_name}")
    return sorted(grid.getGridY())


def free_tracks(iterm, index, grid, clearance, own=()):
    """Tracks of the access layer above a pin that no other net's metal
    covers near the pin's centre line, by their position."""
    free = []
    for layer, x1, y1, x2, y2 in pin_shapes(iterm):
        if layer != "M1":
            continue
        centre = (x1 + x2) // 2
        start = bisect.bisect_left(grid, y1)
        for track in grid[start:bisect.bisect_right(grid, y2)]:
            taken = any(left <= centre + clearance and right >= centre - clearance and name not in own
                        for position in (track - 1, track, track + 1)
                        for left, right, name in index.get(position, ()))
            if not taken:
                free.append(track)
    return free


def pin_span(iterm):
    """The x range of a pin's M1 shapes."""
    xs = [x for layer, x1, y1, x2, y2 in pin_shapes(iterm) if layer == "M1" for x in (x1, x2)]
    return (min(xs), max(xs)) if xs else None


def distinct_tracks(pins, choices, gap):
    """Whether pins that lie closer than gap side by side can each take a
    free track of its own (choices: lists of free tracks by pin)."""
    spans = [pin_span(iterm) for iterm in pins]
    near = [[other for other in range(len(pins)) if other != one and spans[one] and spans[other] and
             spans[one][0] - gap < spans[other][1] and spans[other][0] - gap < spans[one][1]]
            for one in range(len(pins))]

    def assign(position, taken):
        if position == len(pins):
            return True
        return any(assign(position + 1, {**taken, position: track}) for track in choices[position]
                   if all(taken.get(other) != track for other in near[position]))
    return assign(0, {})


# ----------------------------------------------------------------------------
# Stubs
# ----------------------------------------------------------------------------

class Wiring:
    """Elements of one net with the points where they meet."""

    def __init__(self, block, elements):
        self.elements = elements
        self.nodes = {}
        self.at = collections.defaultdict(set)
        for index, element in enumerate(elements):
            x, y = element.points[0]
            if element.kind == "via":
                bottom, top = via_layers(block, element.name)
                nodes = [(bottom, x, y), (top, x, y)]
            else:
                nodes = [(element.layer, px, py) for px, py in element.points]
            self.nodes[index] = nodes
            for node in nodes:
                self.at[node].add(index)
        # Points that lie inside a segment join it there.
        by_layer = collections.defaultdict(list)
        for node in self.at:
            by_layer[node[0]].append(node)
        for index, element in enumerate(elements):
            if element.kind != "segment":
                continue
            (x1, y1), (x2, y2) = element.points
            for node in by_layer[element.layer]:
                _, x, y = node
                if node in self.nodes[index]:
                    continue
                if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                    self.nodes[index].append(node)
                    self.at[node].add(index)

    def touches(self, index, shapes):
        element = self.elements[index]
        for layer, x1, y1, x2, y2 in shapes:
            if element.kind == "segment" and element.layer == layer:
                (ax, ay), (bx, by) = element.points
                if min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1:
                    return True
            for node_layer, x, y in self.nodes[index]:
                if node_layer == layer and x1 <= x <= x2 and y1 <= y <= y2:
                    return True
        return False


def trim(block, wiring, removed_shapes, kept_shapes):
    """Indices of the elements that only lead to removed pins, and the
    segments that are cut short, as {index: new points}."""
    gone = set()
    pending = [index for index in range(len(wiring.elements))
               if any(wiring.touches(index, shapes) for shapes in removed_shapes)]
    stuck = []
    start = set(pending)

    def live_nodes(index):
        count = 0
        for node in wiring.nodes[index]:
            others = [other for other in wiring.at[node]
                      if other != index and other not in gone and wiring.elements[other].kind != "patch"]
            if others:
                count += 1
        return count

    while pending:
        index = pending.pop()
        if index in gone:
            continue
        element = wiring.elements[index]
        if any(wiring.touches(index, shapes) for shapes in kept_shapes):
            if index in start and element.kind != "patch":
                stuck.append(index)
            continue
        if element.kind != "patch" and live_nodes(index) > 1:
            if index in start:
                stuck.append(index)
            continue
        gone.add(index)
        for node in wiring.nodes[index]:
            pending.extend(other for other in wiring.at[node] if other not in gone)

    # Patches whose point no other element reaches any longer
    for index, element in enumerate(wiring.elements):
        if element.kind != "patch" or index in gone:
            continue
        node = wiring.nodes[index][0]
        if not [other for other in wiring.at[node]
                if other not in gone and wiring.elements[other].kind != "patch"]:
            gone.add(index)

    # What is left and meets fewer than two pins leads nowhere: the wire of
    # a net whose other pins all left. A branch will reach that pin anew.
    left = [index for index in range(len(wiring.elements)) if index not in gone]
    component = {}
    for first in left:
        if first in component:
            continue
        component[first] = first
        members = [first]
        stack = [first]
        while stack:
            index = stack.pop()
            for node in wiring.nodes[index]:
                for other in wiring.at[node]:
                    if other not in gone and other not in component:
                        component[other] = first
                        members.append(other)
                        stack.append(other)
        reached = sum(1 for shapes in kept_shapes if any(wiring.touches(index, shapes) for index in members))
        if reached < 2:
            gone.update(members)

    # A segment that kept a branch inside it ends at the last point where
    # something still meets it.
    shortened = {}
    for index, element in enumerate(wiring.elements):
        if element.kind != "segment" or index in gone:
            continue
        ends = []
        for node in wiring.nodes[index]:
            others = [other for other in wiring.at[node] if other != index and other not in gone]
            if others or any(node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2
                             for shapes in kept_shapes for layer, x1, y1, x2, y2 in shapes):
                ends.append((node[1], node[2]))
        if len(ends) < 2:
            continue
        low = min(ends)
        high = max(ends)
        points = sorted(element.points)
        if (low, high) != (points[0], points[1]) and low != high:
            shortened[index] = [low, high]
    return gone, shortened, stuck


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def hold_wiring(net, skip=None, on_shape=None):
    """Turn a net's wiring into special wiring, which the router holds.
    skip(item) leaves a shape out; on_shape(layer, shape) sees every kept
    rectangle. Returns the number of shapes kept."""
    wire = net.getWire()
    kept = []
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if skip is not None and skip(item):
                    continue
                if shape.isVia():
                    kept.append((shape.getTechVia() or shape.getVia(), item.point.getX(), item.point.getY()))
                    continue
                layer = shape.getTechLayer()
                kept.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                if on_shape is not None:
                    on_shape(layer, shape)
        if kept:
            swire = odb.dbSWire_create(net, "ROUTED")
            for entry in kept:
                odb.dbSBox_create(swire, *entry, "NONE")
        odb.dbWire_destroy(wire)
    net.setSpecial()
    return len(kept)


def main():
    parser = argparse.ArgumentParser(description="trim stubs and prepare branches of a metal fix")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF, joined nets still wired")
    parser.add_argument("--changed", required=True, help="nets that the fix changes, one a line")
    parser.add_argument("--joined", required=True, help="NET added|removed INSTANCE PIN lines")
    parser.add_argument("--route-layers", default="M2-M4", help="layers of the new wires")
    parser.add_argument("--clock-keep-off", type=float, default=5.0,
                        help="um of clock wire from which a track each side is kept free")
    parser.add_argument("--start-window", type=float, default=0.0,
                        help="um around a branch's start pin in which the joined net's own wiring is left out")
    parser.add_argument("--settings", required=True,
                        help="settings of the fix; b1_start_refused names pins that start no branch")
    parser.add_argument("--trimmed", required=True, help="patched DEF with the stubs removed")
    parser.add_argument("--scratch", required=True, help="DEF of the routing session")
    parser.add_argument("--branches", required=True, help="scratch net and joined net, one pair a line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    listed = subprocess.run(["tclsh"], input=f"source {arguments.settings}\nputs [join $b1_start_refused \\n]\n",
                            capture_output=True, text=True)
    if listed.returncode != 0:
        sys.exit(f"eco wiring: cannot read b1_start_refused from {arguments.settings}: {listed.stderr.strip()}")
    start_refused = {name.replace("\\", "") for name in listed.stdout.split()}
    joined = collections.defaultdict(lambda: {"added": [], "removed": []})
    for line in open(arguments.joined):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[1] not in ("added", "removed"):
            sys.exit(f"eco wiring: unparsed line in {arguments.joined}: {line.strip()}")
        joined[fields[0]][fields[1]].append((fields[2], fields[3]))
    report = []

    # ------------------------------------------------------------------------
    # Stubs of the pins that leave a net
    # ------------------------------------------------------------------------
    db, block = read_design(arguments.lef, arguments.def_file)
    statements = net_statements(arguments.def_file)
    replacements = {}
    trimmed_count = 0
    faults = []
    for name, change in sorted(joined.items()):
        if not change["removed"]:
            continue
        net = block.findNet(name)
        if net is None or name not in statements:
            sys.exit(f"eco wiring: joined net {name} not in the design")
        head, text = split_statement(statements[name])
        elements = parse_wiring(text)
        wiring = Wiring(block, elements)
        removed = [pin_shapes(find_iterm(block, *pin)) for pin in change["removed"]]
        added = set(change["added"])
        kept = [pin_shapes(iterm) for iterm in net.getITerms()
                if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in added]
        gone, shortened, stuck = trim(block, wiring, removed, kept)
        for index in stuck:
            faults.append(f"{name}: {elements[index].render()} touches a pin that leaves and "
                          f"joins the rest of the net")
        # A segment that also serves the rest of the net keeps its length:
        # shortened, its new end could break an end-of-line rule against a
        # neighbour that met the old one. Removing a whole end of a tie can
        # still do so, and keeping it leaves dead ends.
        left = [element for index, element in enumerate(elements) if index not in gone]
        replacements[name] = render_statement(head, left)
        trimmed_count += len(gone)
        report.append(f"stub    {name:<28} {len(change['removed'])} pins left, {len(gone)} of "
                      f"{len(elements)} wiring elements removed, {len(shortened)} segments kept whole")
    if faults:
        sys.exit("eco wiring: stubs that cannot be removed alone:\n  " + "\n  ".join(faults[:20]))
    replace_statements(arguments.def_file, arguments.trimmed, replacements)
    odb.dbDatabase.destroy(db)
    print(f"eco wiring: {len(replacements)} nets lose their stubs, {trimmed_count} wiring elements removed")

    # ------------------------------------------------------------------------
    # Routing session: branches and new nets routed, the rest held
    # ------------------------------------------------------------------------
    db, block = read_design(arguments.lef, arguments.trimmed)
    dbu = block.getDbUnitsPerMicron()
    to_route = set(name for name in changed if name not in joined)
    tracks = track_index(block, "M2")
    grid = track_grid(block, "M2")
    clearance = block.getTech().findLayer("M2").getPitch() * 2
    branches = []
    joined_pin = {}
    scratch_of = {}
    for name, change in sorted(joined.items()):
        if not change["added"]:
            continue
        net = block.findNet(name)
        added = [find_iterm(block, *pin) for pin in change["added"]]
        added_names = set(change["added"])
        existing = [iterm for iterm in net.getITerms()
                    if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in added_names]
        if not existing:
            sys.exit(f"eco wiring: joined net {name} has no pin of its own left")

        def far(iterm):
            box = iterm.getBBox()
            return min(math.hypot((box.xCenter() - pin.getBBox().xCenter()),
                                  (box.yCenter() - pin.getBBox().yCenter())) for pin in added)
        # The nearest pin that the router can reach past the held metal
        ranked = sorted(existing, key=far)
        # The nearest pin with two free tracks above it, else one, else the
        # nearest: a pin with a single free track was walled in by the
        # branches of neighbouring pins.
        ranked = [iterm for iterm in ranked
                  if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")
                  not in start_refused] or ranked
        free = {id(iterm): len(free_tracks(iterm, tracks, grid, clearance)) for iterm in ranked}
        nearest = next((iterm for iterm in ranked if free[id(iterm)] >= 2),
                       next((iterm for iterm in ranked if free[id(iterm)] >= 1), ranked[0]))
        joined_pin[name] = pin_shapes(nearest)
        scratch = odb.dbNet_create(block, f"eco_b1_branch_{len(branches) + 1}")
        scratch_of[name] = scratch
        scratch.setSigType(net.getSigType())
        for iterm in added + [nearest]:
            iterm.disconnect()
            iterm.connect(scratch)
        branches.append((scratch.getName(), name))
        to_route.add(scratch.getName())
        report.append(f"branch  {name:<28} {len(added)} pins from {nearest.getInst().getName()}/"
                      f"{nearest.getMTerm().getName()}, {far(nearest) / dbu:.1f} um")

    branch_targets = {name for _, name in branches}
    for name in to_route:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco wiring: net {name} not in the design")
        if net.getWire() is not None:
            sys.exit(f"eco wiring: net {name} to route still has wires")

    low, high = arguments.route_layers.split("-")
    tech = block.getTech()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
    # Tracks kept free each side of a clock wire: one on the lowest layer,
    # where the pins lie, and two above it.
    keep_off_layers = {name: (1 if level == levels[low] else 2) for name, level in levels.items()
                       if levels[low] <= level <= levels[high]}
    keep_off = round(arguments.clock_keep_off * dbu)
    # Keep-off blockages are cut where they reach a pin that the session
    # routes to: the router then finds no way into that pin.
    reach = round(0.1 * dbu)
    session_pins = []
    for name in to_route:
        for iterm in block.findNet(name).getITerms():
            box = iterm.getBBox()
            session_pins.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))

    branch_pins = {}
    for scratch, name in branches:
        for iterm in block.findNet(scratch).getITerms():
            box = iterm.getBBox()
            branch_pins.setdefault(name, []).append(
                (box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))

    def clear_of_pins(x1, y1, x2, y2, along_x, pins):
        """Pieces of a keep-off box along its wire that reach none of the pins"""
        low, high = (x1, x2) if along_x else (y1, y2)
        cuts = []
        for px1, py1, px2, py2 in pins:
            if x1 <= px2 and x2 >= px1 and y1 <= py2 and y2 >= py1:
                cuts.append((px1, px2) if along_x else (py1, py2))
        pieces = []
        start = low
        for cut_low, cut_high in sorted(cuts):
            if cut_low > start:
                pieces.append((start, cut_low))
            start = max(start, cut_high)
        if start < high:
            pieces.append((start, high))
        if along_x:
            return [(a, y1, b, y2) for a, b in pieces if b > a]
        return [(x1, a, x2, b) for a, b in pieces if b > a]

    start_window = round(arguments.start_window * dbu)
    start_layers = ("M1",)
    held = shapes = blockages = 0
    for net in block.getNets():
        if net.getName() in to_route or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            net.setSpecial()
            continue
        clock = net.getSigType() == "CLOCK"
        branch_target = net.getName() in branch_targets
        # The joined net's own held M1 wiring and vias on the pin where a
        # branch starts are left out of this session, so that the router can
        # reach that pin. The splice puts them back. Held wiring of the net
        # above M1 stays in the session: left out, other branches ran
        # through it.
        start_pin = joined_pin.get(net.getName(), [])
        window = [(x1 - start_window, y1 - start_window, x2 + start_window, y2 + start_window)
                  for layer, x1, y1, x2, y2 in start_pin if layer == "M1"]

        def on_start(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() not in start_layers:
                    return False
                x, y = item.point.getX(), item.point.getY()
                return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in window)
            if shape.getTechLayer().getName() not in start_layers:
                return False
            return any(shape.xMin() <= x2 and shape.xMax() >= x1 and shape.yMin() <= y2 and shape.yMax() >= y1
                       for x1, y1, x2, y2 in window)

        # New wires keep a track away from long clock wires, to which they
        # would couple.
        def keep_off_clock(layer, shape):
            nonlocal blockages
            width = shape.xMax() - shape.xMin()
            height = shape.yMax() - shape.yMin()
            # Around a clock net that takes a branch every wire keeps two
            # tracks off, since that net already carries the new load.
            shortest = 0 if branch_target else keep_off
            if clock and layer.getName() in keep_off_layers and max(width, height) >= shortest:
                tracks = 2 if branch_target else keep_off_layers[layer.getName()]
                pitch = layer.getPitch() * tracks
                if width > height:
                    box = (shape.xMin(), shape.yMin() - pitch, shape.xMax(), shape.yMax() + pitch)
                else:
                    box = (shape.xMin() - pitch, shape.yMin(), shape.xMax() + pitch, shape.yMax())
                # Keep-off is left open where it reaches a pin that the
                # session routes to. Around a clock net that takes a branch
                # it is left open at the branch's own pins alone.
                if branch_target:
                    pieces = clear_of_pins(*box, along_x=width > height, pins=branch_pins[net.getName()])
                else:
                    pieces = clear_of_pins(*box, along_x=width > height, pins=session_pins)
                for piece in pieces:
                    odb.dbObstruction_create(block, layer, *piece)
                    blockages += 1

        shapes += hold_wiring(net, skip=on_start if start_pin else None, on_shape=keep_off_clock)
        held += 1

    odb.write_def(block, arguments.scratch)
    with open(arguments.branches, "w") as handle:
        for scratch, name in branches:
            handle.write(f"{scratch}\t{name}\n")
    report.append(f"session {len(to_route)} nets to route ({len(branches)} branches), {held} nets held "
                  f"({shapes} shapes), {blockages} clock keep-off blockages")
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[-1:]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except WiringError as error:
        sys.exit(f"eco wiring: {error}")
