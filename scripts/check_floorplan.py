#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.01
DIE_ASPECT = 1.5
BANKS = 16
BANK_MASTER = "fakeram_256x64"
DIRECTORIES = 2
DIRECTORY_MASTER = "fakeram7_64x28"
MIN_CHANNEL = 15.0
CHANNEL_DENSITY = 0.60
BANK_PORT_SHARE = 0.90
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
SPINE_LAYER = "M7"
SPINE_OFFSET = 0.016
SPINE_PITCH = 0.192
SPINE_WIDTH = 0.032
CHAINS = {"clk": 15, "hclk": 1}

# Spare-cell islands: units of 16 gates, buffers, flip-flops, the design
# units whose registers place a centre-band island, and the largest distance
# of an island cell from that place
SPARE_PREFIX = "spare"
SPARE_UNIT = {"INVx1": 2, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 2, "OA21x2": 3,
              "OR2x2": 2, "AOI21x1": 2, "OAI21x1": 1, "OAI22x1": 1, "AOI22x1": 1}
SPARE_FLOP = "SDFHx1"
SPARE_BUFFER = "BUFx4"
SPARE_TIE = "TIELOx1"
SPARE_TIE_LOADS = 20
SPARE_ISLANDS = {
    "registers": (3, 2, 2, ["u_ahb", "u_regs"]),
    "sequencer": (6, 2, 4, ["u_order_in", "u_sequencer"]),
    "walker": (4, 4, 4, ["u_walker.range_q", "u_walker.limit_mask_q"]),
    "datapath": (3, 2, 4, ["u_window", "u_running_total", "u_cut"]),
    "east": (3, 2, 4, ["u_fill_out", "u_md_out"]),
}
SPARE_CHANNEL = (2, 2, 0)
SPARE_REACH = 25.0

# DEF orientation of the bank rows and of the directories
SOUTH_ORIENTS = {"N", "FN"}
NORTH_ORIENTS = {"S", "FS"}
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info globals]] {
  if {[array exists ::$name]} continue
  set value [set ::$name]
  if {[catch {llength $value}]} { set value [list $value] }
  puts "$name\x1e[join $value \x1f]"
}
"""


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if result.returncode:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.split("\n"):
        if not line:
            continue
        name, _, value = line.partition("\x1e")
        items = value.split("\x1f") if value else []
        settings[name] = items[0] if len(items) == 1 else items
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        obstruction = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin[0]:
                    pin = None
                elif key == "END" and len(words) == 1 and obstruction:
                    obstruction = False
                elif key == "END" and len(words) > 1 and words[1] in macros and \
                        macros[words[1]] is macro:
                    macro = None
                elif key == "OBS":
                    obstruction = True
                elif obstruction:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = (words[1], {"direction": "", "use": "SIGNAL", "rect": None, "layer": ""})
                    macro["pins"][words[1]] = pin[1]
                elif pin is not None:
                    if key == "DIRECTION":
                        pin[1]["direction"] = words[1]
                    elif key == "USE":
                        pin[1]["use"] = words[1]
                    elif key == "LAYER" and not pin[1]["layer"]:
                        pin[1]["layer"] = words[1]
                    elif key == "RECT" and pin[1]["rect"] is None:
                        pin[1]["rect"] = tuple(float(value) for value in words[1:5])
    return macros


def statements(path, section):
    """Yields the statements of one DEF section as lists of words."""
    with open(path) as handle:
        inside = False
        words = []
        for line in handle:
            if not inside:
                if line.startswith(section + " ") or line.strip() == section:
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            for word in line.split():
                if word == ";":
                    if words:
                        yield words
                    words = []
                else:
                    words.append(word)


def clean(name):
    return name.replace("\\", "")


def rects_of_route(words):
    """Wire segments and via placements of the wiring in a DEF net statement."""
    segments, vias = [], []
    layer, width, points, routing = None, 0, [], False

    def finish():
        if layer and len(points) > 1:
            segments.append((layer, width, list(points)))

    position = 0
    while position < len(words):
        word = words[position]
        if word in ("+", "NEW") or word.startswith("+"):
            keyword = words[position + 1] if word == "+" else word
            step = 2 if word == "+" else 1
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "NEW"):
                finish()
                if keyword == "SHIELD":
                    step += 1
                routing = True
                layer, width, points = words[position + step], 0, []
                step += 1
                if position + step < len(words) and words[position + step].isdigit():
                    width = int(words[position + step])
                    step += 1
            elif keyword in ("SHAPE", "STYLE", "MASK") and routing:
                step += 1
            else:
                finish()
                layer, points, routing = None, [], False
            position += step
            continue
        if not routing:
            position += 1
            continue
        if word == "(":
            last = points[-1] if points else (0, 0)
            x, y = words[position + 1], words[position + 2]
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            position = words.index(")", position) + 1
        elif word in ("MASK",):
            position += 2
        elif word == "RECT" and words[position + 6] == ")":
            # Patch of a routed net: one group of four offsets from the last point
            last = points[-1] if points else (0, 0)
            offsets = [int(value) for value in words[position + 2:position + 6]]
            segments.append((layer, 0, [(last[0] + offsets[0], last[1] + offsets[1]),
                                        (last[0] + offsets[2], last[1] + offsets[3])]))
            position += 7
        elif word == "RECT":
            position = words.index(")", words.index(")", position) + 1) + 1
        elif word == "VIRTUAL":
            position = words.index(")", position) + 1
        elif word == "DO":
            position += 6
        elif points:
            vias.append((word, points[-1]))
            position += 1
        else:
            position += 1
    finish()
    return segments, vias


def via_shapes(words):
    """Metal rectangles of one DEF via definition, relative to its origin."""
    shapes = []
    if "VIARULE" in words:
        def values(key, count):
            index = words.index(key)
            return [int(words[index + 1 + i]) for i in range(count)]
        cut_x, cut_y = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
        rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        layers = words[words.index("LAYERS") + 1: words.index("LAYERS") + 4]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes.append((layers[0], (-half_x - bottom_x, -half_y - bottom_y,
                                   half_x + bottom_x, half_y + bottom_y)))
        shapes.append((layers[2], (-half_x - top_x, -half_y - top_y,
                                   half_x + top_x, half_y + top_y)))
    for index, word in enumerate(words):
        if word == "RECT":
            layer = words[index + 1]
            x1, y1 = int(words[index + 3]), int(words[index + 4])
            x2, y2 = int(words[index + 7]), int(words[index + 8])
            shapes.append((layer, (x1, y1, x2, y2)))
    return shapes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "tracks": defaultdict(list), "special": [], "routes": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step, y))
            elif words[0] == "TRACKS":
                design["tracks"][(words[-2], words[1])].append((int(words[2]), int(words[6])))
            elif words[0] == "COMPONENTS":
                break
    if "dbu" not in design or "die" not in design:
        raise CheckError(f"{path} has no UNITS or DIEAREA")

    vias = {}
    for words in statements(path, "VIAS"):
        vias[words[1]] = via_shapes(words)
    design["vias"] = vias

    for words in statements(path, "COMPONENTS"):
        name, master = clean(words[1]), words[2]
        place = None
        for key in ("PLACED", "FIXED", "COVER", "FIRM"):
            if key in words:
                index = words.index(key)
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], key)
        design["components"][name] = {"master": master, "place": place}

    for words in statements(path, "PINS"):
        pin = {"net": None, "direction": "", "use": "SIGNAL", "shapes": [], "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = clean(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["shapes"].append((words[index + 1], tuple(
                    int(words[index + offset]) for offset in (3, 4, 7, 8))))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["pins"][clean(words[1])] = pin

    for words in statements(path, "BLOCKAGES"):
        if words[1] == "LAYER":
            index = words.index("RECT")
            design["blockages"].append((words[2], tuple(
                int(words[index + offset]) for offset in (2, 3, 6, 7))))

    for words in statements(path, "SPECIALNETS"):
        design["special"].append((clean(words[1]), rects_of_route(words)))

    for words in statements(path, "NETS"):
        name = clean(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((clean(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        if "ROUTED" in words or "FIXED" in words or "COVER" in words:
            design["routes"].append((name, rects_of_route(words[index:])))
    return design


def netlist_masters(path):
    masters = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] += 1
    return masters


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def place_box(place, size, dbu):
    x, y, orient = place[0], place[1], place[2]
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_centre(place, size, rect, dbu):
    """Centre of a macro pin after the component's orientation."""
    x0, y0, orient = place[0], place[1], place[2]
    width, height = size
    cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    if orient == "N":
        px, py = cx, cy
    elif orient == "FN":
        px, py = width - cx, cy
    elif orient == "S":
        px, py = width - cx, height - cy
    elif orient == "FS":
        px, py = cx, height - cy
    else:
        raise CheckError(f"orientation {orient} of a memory is not supported")
    return (x0 + px * dbu, y0 + py * dbu)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


def check_settings(report, settings):
    report.check("settings: target utilization 48%",
                 abs(float(settings.get("target_utilization", 0)) - UTILIZATION) < 1e-9,
                 str(settings.get("target_utilization")))
    report.check("settings: die aspect 1.5",
                 abs(float(settings.get("die_aspect", 0)) - DIE_ASPECT) < 1e-9,
                 str(settings.get("die_aspect")))
    report.check("settings: bank channel at least 15 um",
                 float(settings.get("min_channel", 0)) >= MIN_CHANNEL,
                 str(settings.get("min_channel")))
    spine = (settings.get("spine_layer"), float(settings.get("spine_offset", -1)),
             float(settings.get("spine_pitch", -1)), float(settings.get("spine_width", -1)))
    report.check("settings: reserved tracks M7 x = 0.016 + 0.192 k",
                 spine == (SPINE_LAYER, SPINE_OFFSET, SPINE_PITCH, SPINE_WIDTH), str(spine))
    for name in ("signal_layers", "clock_layers"):
        value = settings.get(name, "")
        low, _, high = value.partition("-")
        report.check(f"settings: {name} within M1 to M7",
                     low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], value)
    pins = settings.get("pin_layers", [])
    pins = [pins] if isinstance(pins, str) else pins
    report.check("settings: pins on M4 and M6", sorted(pins) == ["M4", "M6"], str(pins))
    chains = settings.get("scan_chains", [])
    chains = dict(zip(chains[0::2], (int(count) for count in chains[1::2])))
    report.check("settings: 15 chains on clk and 1 on hclk", chains == CHAINS, str(chains))


def check_outline(report, design, settings, lef):
    dbu = design["dbu"]
    die = design["die"]
    die_width, die_height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    report.check("die width to height 1.5:1",
                 abs(die_width / die_height - DIE_ASPECT) < 1e-3,
                 f"{die_width:.3f} x {die_height:.3f} um")
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]),
            max(row[3] for row in design["rows"]) + round(float(settings["row_height"]) * dbu))
    core_area = area(core) / dbu / dbu

    masters = netlist_masters(settings["netlist"])
    missing = sorted(master for master in masters if master not in lef)
    if missing:
        raise CheckError(f"netlist cells without LEF: {missing[:5]}")
    synthesized = sum(count * lef[master]["size"][0] * lef[master]["size"][1]
                      for master, count in masters.items())
    utilization = synthesized / core_area
    report.check("utilization at the floorplan 48%",
                 abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2 (synthesized cells and macros)")

    placed = 0.0
    for component in design["components"].values():
        master = lef.get(component["master"])
        if master and master["class"] != "CORE" or master and "FILL" in component["master"]:
            continue
        if master:
            placed += master["size"][0] * master["size"][1]
    macro_area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1]
                     for c in design["components"].values()
                     if c["master"] in lef and lef[c["master"]]["class"] == "BLOCK")
    print(f"INFO  placed utilization {100 * (placed + macro_area) / core_area:.1f}% "
          f"(cells {placed:.0f} um2, macros {macro_area:.0f} um2)")
    return core


def check_macros(report, design, settings, lef, core):
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    components = design["components"]
    macros = {name: c for name, c in components.items()
              if c["master"] in lef and lef[c["master"]]["class"] == "BLOCK"}
    boxes = {}
    for name, macro in macros.items():
        if macro["place"] is None:
            report.check(f"macro {name} placed", False)
            continue
        boxes[name] = place_box(macro["place"], lef[macro["master"]]["size"], dbu)
        report.check(f"macro {name} fixed inside the core",
                     macro["place"][3] in ("FIXED", "FIRM", "COVER") and
                     boxes[name][0] >= core[0] and boxes[name][1] >= core[1] and
                     boxes[name][2] <= core[2] and boxes[name][3] <= core[3])
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(boxes[first], boxes[second]):
                report.check(f"macros {first} and {second} apart", False)

    # Pins on M4 tracks
    offgrid = []
    for name, box in boxes.items():
        macro = macros[name]
        master = lef[macro["master"]]
        for pin_name, pin in master["pins"].items():
            if pin["use"] != "SIGNAL" or pin["rect"] is None:
                continue
            tracks = design["tracks"].get((pin["layer"], "Y"))
            if not tracks:
                raise CheckError(f"no {pin['layer']} tracks in the DEF")
            _, y = pin_centre(macro["place"], master["size"], pin["rect"], dbu)
            start, step = tracks[0]
            if abs((y - start) / step - round((y - start) / step)) > 1e-6:
                offgrid.append(f"{name}/{pin_name}")
    report.check("macro pins on routing tracks", not offgrid, " ".join(offgrid[:4]))

    # Bank rows
    banks = sorted((name for name in boxes if macros[name]["master"] == BANK_MASTER),
                   key=lambda name: boxes[name][0])
    report.check(f"{BANKS} banks", len(banks) == BANKS, str(len(banks)))
    south = [name for name in banks if boxes[name][1] == core[1]]
    north = [name for name in banks if boxes[name][3] == core[3]]
    report.check("8 banks flush with the south core edge", len(south) == BANKS // 2, str(len(south)))
    report.check("8 banks flush with the north core edge", len(north) == BANKS // 2, str(len(north)))
    channels = []
    for row, orients in ((south, SOUTH_ORIENTS), (north, NORTH_ORIENTS)):
        for name in row:
            report.check(f"bank {name} orientation", macros[name]["place"][2] in orients,
                         macros[name]["place"][2])
        for left, right in zip(row[0::2], row[1::2]):
            facing = (macros[left]["place"][2] in PINS_EAST and
                      macros[right]["place"][2] in PINS_WEST)
            width = (boxes[right][0] - boxes[left][2]) / dbu
            report.check(f"banks {left} and {right} face across a channel",
                         facing and width >= MIN_CHANNEL, f"{width:.2f} um")
            channels.append(((boxes[left][2], boxes[left][1], boxes[right][0], boxes[left][3]),
                             left, right))

    # Directories
    directories = sorted((name for name in boxes if macros[name]["master"] == DIRECTORY_MASTER),
                         key=lambda name: boxes[name][0])
    report.check(f"{DIRECTORIES} directories", len(directories) == DIRECTORIES,
                 str(len(directories)))
    if len(directories) == DIRECTORIES and south and north:
        band = (core[0], max(boxes[name][3] for name in south),
                core[2], min(boxes[name][1] for name in north))
        left, right = directories
        middle = (core[0] + core[2]) / 2
        report.check("directories in the centre band facing each other",
                     all(boxes[name][1] >= band[1] and boxes[name][3] <= band[3]
                         for name in directories) and
                     macros[left]["place"][2] in PINS_EAST and
                     macros[right]["place"][2] in PINS_WEST and
                     boxes[left][2] <= middle <= boxes[right][0])

    # Keep-outs
    intruders = []
    for name, component in components.items():
        master = lef.get(component["master"])
        if not master or master["class"] == "BLOCK" or component["place"] is None:
            continue
        box = place_box(component["place"], master["size"], dbu)
        for macro_name, macro_box in boxes.items():
            keepout = (macro_box[0] - halo, macro_box[1] - halo,
                       macro_box[2] + halo, macro_box[3] + halo)
            if overlap(box, keepout):
                intruders.append(f"{name} at {macro_name}")
    report.check("macro keep-outs free of cells", not intruders, " ".join(intruders[:4]))
    return channels


PHYSICAL_MASTERS = ("FILLER", "TAPCELL", "DECAP")


def check_channels(report, design, settings, lef, channels):
    dbu = design["dbu"]
    levels = int(settings["bank_port_levels"])
    cells = []
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if not master or master["class"] == "BLOCK" or component["place"] is None:
            continue
        # Fill and taps leave room for an ECO, so they do not count
        if component["master"].startswith(PHYSICAL_MASTERS):
            continue
        cells.append((name, place_box(component["place"], master["size"], dbu)))
    for box, left, right in channels:
        used = sum(area(clip(cell, box)) for _, cell in cells if overlap(cell, box))
        density = used / area(box)
        report.check(f"density in the channel of {left} and {right} at most 60%",
                     density <= CHANNEL_DENSITY, f"{100 * density:.1f}%")
        for bank in (left, right):
            prefix = re.split(r"[./]", bank)
            prefix = bank[:len(bank) - len(".".join(prefix[-levels:])) - 1]
            flops = [cell for name, cell in cells if name.startswith(prefix + ".") and
                     design["components"][name]["master"].startswith("SDF")]
            inside = sum(1 for cell in flops if overlap(cell, box))
            share = inside / len(flops) if flops else 0.0
            report.check(f"bank port {prefix} flip-flops in their channel",
                         share >= BANK_PORT_SHARE, f"{inside} of {len(flops)}")


def check_pins(report, design, settings):
    die = design["die"]
    west = settings["west_ports"]
    east = settings["east_ports"]
    layers = settings["pin_layers"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer not in SUPPLY_ONLY_LAYERS for layer, _ in pin["shapes"]):
                wrong.append(f"{name} off M8 and M9")
            continue
        base = name
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in west):
            edge = die[0]
        elif any(fnmatch.fnmatchcase(base, pattern) for pattern in east):
            edge = die[2]
        else:
            wrong.append(f"{name} has no edge")
            continue
        if pin["place"] is None or not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        x = pin["place"][0]
        for layer, rect in pin["shapes"]:
            if layer not in layers:
                wrong.append(f"{name} on {layer}")
            if x + rect[0] != edge and x + rect[2] != edge:
                wrong.append(f"{name} off its edge")
    report.check("ports on their edges and layers", not wrong, " ".join(wrong[:4]))


def check_routing_layers(report, design):
    wrong = [name for name, (segments, _) in design["routes"]
             if any(layer not in SIGNAL_LAYERS for layer, _, _ in segments)]
    report.check("signal wires on M1 to M7", not wrong, " ".join(wrong[:4]))
    supply = [name for name, _ in design["special"] if name not in ("VDD", "VSS")]
    report.check("special nets are supplies", not supply, " ".join(supply[:4]))


def check_spine(report, design):
    dbu = design["dbu"]
    die = design["die"]
    half = round(SPINE_WIDTH * dbu / 2)
    blocked = [rect for layer, rect in design["blockages"] if layer == SPINE_LAYER]
    missing = []
    bands = []
    x = round(SPINE_OFFSET * dbu)
    while x < die[2]:
        band = (max(die[0], x - half), die[1], min(die[2], x + half), die[3])
        bands.append(band)
        if not any(r[0] <= band[0] and r[2] >= band[2] and r[1] <= band[1] and r[3] >= band[3]
                   for r in blocked):
            missing.append(x / dbu)
        x += round(SPINE_PITCH * dbu)
    report.check(f"M7 obstructions on all {len(bands)} reserved tracks", not missing,
                 " ".join(f"{value:.3f}" for value in missing[:4]))

    step = round(SPINE_PITCH * dbu)
    start = round(SPINE_OFFSET * dbu)

    def hits(rect):
        rect = [round(value) for value in rect]
        first = (rect[0] - start - half) // step
        for k in range(max(0, first), (rect[2] - start + half) // step + 1):
            centre = start + k * step
            if rect[0] < centre + half and rect[2] > centre - half:
                return True
        return False

    shapes = []
    for name, (segments, vias) in design["special"] + design["routes"]:
        for layer, width, points in segments:
            if layer != SPINE_LAYER:
                continue
            for a, b in zip(points, points[1:]):
                extent = width // 2
                shapes.append((name, (min(a[0], b[0]) - extent, min(a[1], b[1]) - extent,
                                      max(a[0], b[0]) + extent, max(a[1], b[1]) + extent)))
        for via, (x, y) in vias:
            if via not in design["vias"]:
                continue
            for layer, rect in design["vias"][via]:
                if layer == SPINE_LAYER:
                    shapes.append((name, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    for name, pin in design["pins"].items():
        for layer, rect in pin["shapes"]:
            if layer == SPINE_LAYER and pin["place"]:
                x, y = pin["place"][0], pin["place"][1]
                shapes.append((name, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    crossing = [name for name, rect in shapes if hits(rect)]
    report.check(f"no M7 shape on a reserved track ({len(shapes)} M7 shapes)", not crossing,
                 " ".join(sorted(set(crossing))[:4]))


# ----------------------------------------------------------------------------
# Drop-in against a reference layout
# ----------------------------------------------------------------------------

def check_dropin(report, design, reference, lef):
    report.check("drop-in: die and units as the reference",
                 (design["die"], design["dbu"]) == (reference["die"], reference["dbu"]),
                 f"{design['die']} against {reference['die']}")
    report.check("drop-in: rows as the reference", design["rows"] == reference["rows"],
                 f"{len(design['rows'])} rows against {len(reference['rows'])}")

    def macros(layout):
        return {name: (component["master"], component["place"][:3] if component["place"] else None)
                for name, component in layout["components"].items()
                if lef.get(component["master"], {}).get("class") == "BLOCK"}

    ours, theirs = macros(design), macros(reference)
    moved = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
    report.check(f"drop-in: {len(theirs)} macros in the reference's places and orientations",
                 theirs and not moved, " ".join(moved[:4]))

    def signal_pins(layout):
        return {name: (pin["shapes"], pin["place"]) for name, pin in layout["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}

    ours, theirs = signal_pins(design), signal_pins(reference)
    moved = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
    report.check(f"drop-in: {len(theirs)} signal pins with the reference's layers and shapes",
                 theirs and not moved, " ".join(moved[:4]))

    def supply(layout):
        return {name: (sorted(map(repr, segments)), sorted(map(repr, vias)))
                for name, (segments, vias) in layout["special"]}

    ours, theirs = supply(design), supply(reference)
    if not theirs:
        report.check("drop-in: supply grid in the reference", False, "no special nets")
    for name in sorted(set(ours) | set(theirs)):
        segments = len(theirs.get(name, ([], []))[0])
        report.check(f"drop-in: grid of {name} as the reference ({segments} wires)",
                     name in ours and ours.get(name) == theirs.get(name))

    ours = sorted(rect for layer, rect in design["blockages"] if layer == SPINE_LAYER)
    theirs = sorted(rect for layer, rect in reference["blockages"] if layer == SPINE_LAYER)
    report.check(f"drop-in: {len(theirs)} {SPINE_LAYER} obstructions of the reserved tracks as the reference",
                 theirs and ours == theirs, f"{len(ours)} against {len(theirs)}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, lef):
        self.lef = lef
        self.components = design["components"]
        self.pins = design["pins"]
        self.net_of = {}
        self.nets = design["nets"]
        self.cone = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def direction(self, inst, pin):
        master = self.lef.get(self.components[inst]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def inputs(self, inst):
        master = self.lef[self.components[inst]["master"]]
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]

    def master(self, inst):
        return self.components[inst]["master"]

    def trace_back(self, net, through_gates=True):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return ("port", pin)
            master = self.master(inst)
            if through_gates and master.startswith("ICG"):
                net = self.net_of.get((inst, "CLK"))
                continue
            inputs = self.inputs(inst)
            if len(inputs) == 1 and re.match(r"(BUF|INV|CKINV|CKBUF|HB)", master):
                net = self.net_of.get((inst, inputs[0]))
                continue
            return ("cell", inst)
        return None

    def clock(self, inst):
        pin = "CLK" if (inst, "CLK") in self.net_of else "clk"
        found = self.trace_back(self.net_of.get((inst, pin)))
        return found[1] if found and found[0] == "port" else None

    def source_clocks(self, net):
        """Clocks of the registers and memories in the fan-in cone of a net."""
        stack, visiting = [net], set()
        while stack:
            current = stack[-1]
            if current in self.cone:
                stack.pop()
                continue
            driver = self.driver(current)
            if driver is None or driver[0] == "PIN":
                self.cone[current] = set()
                stack.pop()
                continue
            inst = driver[0]
            if (inst, "CLK") in self.net_of or (inst, "clk") in self.net_of:
                self.cone[current] = {self.clock(inst)}
                stack.pop()
                continue
            inputs = [self.net_of.get((inst, pin)) for pin in self.inputs(inst)]
            pending = [input for input in inputs if input is not None and input not in self.cone]
            if pending and current not in visiting:
                visiting.add(current)
                stack.extend(pending)
                continue
            self.cone[current] = set().union(*(self.cone.get(input, set()) for input in inputs))
            stack.pop()
        return self.cone[net]

    def first_stage(self, inst, async_inputs):
        """A register that samples another clock or an asynchronous input."""
        net = self.net_of.get((inst, "D"))
        found = self.trace_back(net, through_gates=False)
        if found and found[0] == "port" and found[1] in async_inputs:
            return True
        own = self.clock(inst)
        return any(clock != own for clock in self.source_clocks(net))

    def scan_loads(self, net, scan_out):
        """SI pins and scan outputs reached from a net through buffers and inverters."""
        reached, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith(scan_out + "["):
                        reached.append(("PIN", pin))
                    continue
                if pin == "SI":
                    reached.append((inst, pin))
                elif self.direction(inst, pin) == "INPUT" and \
                        re.match(r"(BUF|INV|CKINV|CKBUF|HB)", self.master(inst)) and \
                        len(self.inputs(inst)) == 1:
                    for out_pin, data in self.lef[self.master(inst)]["pins"].items():
                        if data["direction"] == "OUTPUT":
                            pending.append(self.net_of.get((inst, out_pin)))
        return reached


def spare_plan(channels):
    plan = {}
    islands = dict(SPARE_ISLANDS)
    for index in range(channels):
        islands[f"channel{index}"] = SPARE_CHANNEL + ([],)
    for island, (units, flops, buffers, prefixes) in islands.items():
        cells = defaultdict(int)
        for master, count in SPARE_UNIT.items():
            cells[master] += units * count
        cells[SPARE_FLOP] += flops
        if buffers:
            cells[SPARE_BUFFER] += buffers
        plan[island] = (dict(cells), prefixes)
    return plan


def check_spare_settings(report, settings):
    unit = settings.get("spare_unit", [])
    unit = dict(zip(unit[0::2], (int(value) for value in unit[1::2])))
    islands = settings.get("spare_islands", [])
    planned = {}
    for index in range(0, len(islands) - 4, 5):
        name, units, flops, buffers, prefixes = islands[index:index + 5]
        planned[name] = (int(units), int(flops), int(buffers), prefixes.split())
    channel = tuple(int(value) for value in settings.get("spare_channel", []))
    report.check("settings: spare unit, islands and channel islands as planned",
                 unit == SPARE_UNIT and planned == SPARE_ISLANDS and channel == SPARE_CHANNEL and
                 settings.get("spare_prefix") == SPARE_PREFIX and
                 settings.get("spare_flop") == SPARE_FLOP and
                 settings.get("spare_tie") == SPARE_TIE and
                 int(settings.get("spare_tie_loads", 0)) == SPARE_TIE_LOADS,
                 f"unit {unit}, islands {sorted(planned)}, channel {channel}")


def check_spares(report, design, settings, lef, channels):
    """Spare islands: contents, place, tie-offs. Returns the free spare flops."""
    dbu = design["dbu"]
    netlist = Netlist(design, lef)
    plan = spare_plan(len(channels))
    flavour = settings.get("spare_flavour", "")
    free_flops = set()
    members = defaultdict(list)
    pattern = re.compile(rf"^{SPARE_PREFIX}_([a-z]+[0-9]*)_(tie_)?\d+$")
    for name in design["components"]:
        match = pattern.match(name)
        if match:
            members[match.group(1)].append((name, bool(match.group(2))))
    report.check(f"{len(plan)} spare islands", sorted(members) == sorted(plan),
                 " ".join(sorted(set(members) ^ set(plan))))

    for island, (cells, prefixes) in plan.items():
        found = defaultdict(int)
        ties = []
        boxes = []
        for name, tie in members.get(island, []):
            component = design["components"][name]
            master = component["master"]
            if tie:
                ties.append(name)
            else:
                found[master[:-len(flavour)] if flavour and master.endswith(flavour) else master] += 1
            size = lef.get(master, {"size": (0.0, 0.0)})["size"]
            if component["place"] is not None:
                boxes.append(place_box(component["place"], size, dbu))
        report.check(f"spare island {island}: cells as planned", dict(found) == cells,
                     f"{dict(found)}")

        # Place: the mean of the served units' registers, or the channel
        if prefixes:
            points = [place_box(c["place"], lef.get(c["master"], {"size": (0, 0)})["size"], dbu)
                      for n, c in design["components"].items()
                      if c["place"] is not None and c["master"].startswith("SDF") and
                      any(n.startswith(prefix) and n[len(prefix):len(prefix) + 1] in (".", "[", "$")
                          for prefix in prefixes)]
            if not points:
                report.check(f"spare island {island}: registers of {prefixes} found", False)
                continue
            cx = sum((b[0] + b[2]) / 2 for b in points) / len(points)
            cy = sum((b[1] + b[3]) / 2 for b in points) / len(points)
            far = max((math.hypot((b[0] + b[2]) / 2 - cx, (b[1] + b[3]) / 2 - cy) / dbu
                       for b in boxes), default=float("inf"))
            report.check(f"spare island {island}: within {SPARE_REACH:.0f} um of its units' registers",
                         far <= SPARE_REACH, f"farthest cell {far:.1f} um")
        else:
            box = channels[int(island[len("channel"):])][0]
            outside = sum(1 for b in boxes if not (b[0] >= box[0] and b[2] <= box[2] and
                                                   b[1] >= box[1] and b[3] <= box[3]))
            report.check(f"spare island {island}: inside its channel",
                         boxes and not outside, f"{outside} of {len(boxes)} outside")

        # Tie-offs: a spare is free with every input on a tie of its island,
        # or used with none of its inputs on a tie net of another island
        tie_nets = {netlist.net_of.get((tie, "L")) for tie in ties}
        loads = defaultdict(int)
        for net in tie_nets:
            for inst, pin in design["nets"].get(net, []):
                loads[net] += 1
        free = used = 0
        faults = []
        for name, tie in members.get(island, []):
            if tie:
                continue
            master = lef[design["components"][name]["master"]]
            pins = [pin for pin, data in master["pins"].items()
                    if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK")]
            tied = [pin for pin in pins if netlist.net_of.get((name, pin)) in tie_nets]
            outputs = [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT"]
            loaded = any(len(design["nets"].get(netlist.net_of.get((name, pin)), [])) > 1
                         for pin in outputs)
            if len(tied) == len(pins) and not loaded:
                free += 1
                if design["components"][name]["master"].startswith("SDF"):
                    free_flops.add(name)
            elif loaded:
                used += 1
            else:
                faults.append(f"{name} ({len(tied)} of {len(pins)} inputs tied, no load)")
        over = [net for net, count in loads.items() if count - 1 > SPARE_TIE_LOADS]
        report.check(f"spare island {island}: inputs tied low, at most {SPARE_TIE_LOADS} a tie "
                     f"({free} free, {used} used)",
                     not faults and not over and None not in tie_nets and ties,
                     " ".join((faults + over)[:3]))
    return free_flops


def check_chains(report, design, settings, lef, spare_flops=frozenset()):
    netlist = Netlist(design, lef)
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    async_inputs = settings["async_inputs"]
    async_inputs = [async_inputs] if isinstance(async_inputs, str) else async_inputs
    flops = {name for name, c in design["components"].items()
             if c["master"].startswith("SDF") and name not in spare_flops}
    chained = defaultdict(int)
    per_clock = defaultdict(int)
    count = 0
    for index in range(sum(CHAINS.values())):
        port = f"{scan_in}[{index}]"
        if port not in design["pins"]:
            report.check(f"chain {index}: port {port} present", False)
            continue
        net = design["pins"][port]["net"]
        order, end, fault = [], None, ""
        while True:
            loads = netlist.scan_loads(net, scan_out)
            if len(loads) != 1:
                fault = f"{len(loads)} scan loads after {order[-1] if order else port}"
                break
            inst, pin = loads[0]
            if inst == "PIN":
                end = pin
                break
            if inst in order:
                fault = f"loop at {inst}"
                break
            order.append(inst)
            net = netlist.net_of.get((inst, "QN"))
        if fault:
            report.check(f"chain {index} traced", False, fault)
            continue
        count += 1
        for inst in order:
            chained[inst] += 1
        clocks = {netlist.clock(inst) for inst in order}
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        if clock:
            per_clock[clock] += 1
        report.check(f"chain {index}: {len(order)} flops on one clock, ends at {scan_out}[{index}]",
                     clock is not None and end == f"{scan_out}[{index}]" and order,
                     f"clocks {sorted(str(c) for c in clocks)}, end {end}")
        if order:
            report.check(f"chain {index} does not end on a synchronizer's first stage",
                         not netlist.first_stage(order[-1], async_inputs), order[-1])
    report.check("16 chains", count == sum(CHAINS.values()), str(count))
    report.check("chains per clock: 15 on clk, 1 on hclk", dict(per_clock) == CHAINS,
                 str(dict(per_clock)))
    unchained = sorted(flops - set(chained))
    twice = sorted(name for name, times in chained.items() if times > 1)
    report.check(f"every scan flop on exactly one chain ({len(flops)} flops)",
                 not unchained and not twice, " ".join((unchained + twice)[:4]))
    plain = sorted(name for name, c in design["components"].items()
                   if re.match(r"DFF", c["master"]))
    report.check("no flop without scan", not plain, " ".join(plain[:4]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_file", default=None,
                        help="placed design, by default 3_place.def of the settings' results")
    parser.add_argument("--netlist", default=None,
                        help="synthesized netlist, by default the settings' netlist")
    parser.add_argument("--reference", default=None,
                        help="routed DEF of the layout that this one replaces in place")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        if args.netlist:
            settings["netlist"] = args.netlist
        def_file = args.def_file or os.path.join(settings["results_dir"], "3_place.def")
        for path in [def_file, settings["netlist"], settings["tech_lef"]] + \
                settings["cell_lefs"] + settings["macro_lefs"]:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        lef = read_lef(settings["cell_lefs"] + settings["macro_lefs"])
        design = read_def(def_file)

        check_settings(report, settings)
        core = check_outline(report, design, settings, lef)
        channels = check_macros(report, design, settings, lef, core)
        check_channels(report, design, settings, lef, channels)
        check_pins(report, design, settings)
        check_routing_layers(report, design)
        check_spine(report, design)
        check_spare_settings(report, settings)
        spare_flops = check_spares(report, design, settings, lef, channels)
        check_chains(report, design, settings, lef, spare_flops)
        if args.reference:
            if not os.path.isfile(args.reference):
                raise CheckError(f"missing {args.reference}")
            check_dropin(report, design, read_def(args.reference), lef)
    except Exception as error:
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        return 2
    print(f"{'FAIL' if report.failures else 'PASS'}  floorplan and scan: "
          f"{report.failures} failure(s)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
