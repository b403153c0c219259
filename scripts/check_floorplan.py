#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : layout held to floorplan and scan targets
# ============================================================================
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
TARGETS = {
    "hzc_part": {
        "aspect":            (1.5, 0.1, "height"),
        "start_utilization": (46.0, 3.0),
        "signal_layer":      "M6",
        "supply_layer":      "M6",
        "pin_sides":         [("*", "S")],
        "macro_keepout_um":  1.0,
        "scan_chains":       2,
        "balanced_chains":   [0, 1],
        "partition_hops":    0,
        "slvt_max_pct":      32.0,
    },
    "hzc_top": {
        "aspect":            (1.4, 0.1, "width"),
        "start_utilization": None,
        "signal_layer":      "M7",
        "supply_layer":      "M9",
        "pin_sides":         [("prim_*", "W"), ("clk_*", "W"), ("rst_*", "W"),
                              ("scan_*", "W"), ("test_mode", "W"),
                              ("res_*", "E"), ("upd*", "S"), ("reg_*", "N")],
        "macro_keepout_um":  1.0,
        "channel_max_um":    12.0,
        "spine_um":          (45.0, 5.0),
        "west_zone_um":      (45.0, 5.0),
        "east_zone_um":      (25.0, 5.0),
        "north_row":         ["u_part0", "u_part1", "u_part2", "u_part3"],
        "south_row":         ["u_part4", "u_part5", "u_part6", "u_part7"],
        "scan_chains":       17,
        "balanced_chains":   list(range(16)),
        "partition_hops":    1,
        "slvt_max_pct":      32.0,
    },
}

BANK_MASTER      = "fakeram7_64x256"
COARSE_MASTER    = "fakeram7_128x64"
PARTITION_MASTER = "hzc_part"
SCAN_MASTER      = re.compile(r"^SDFH")
REPEATER_MASTER  = re.compile(r"^(BUF|INV|HB|TAPCELL|FILLER|DECAP)")
PHYSICAL_MASTER  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_MASTER      = re.compile(r"_SL$")
EDGE_TOLERANCE   = 0.005

# Chains of one clock may differ by 2% of the longest or by two flops.
CHAIN_BALANCE    = (0.02, 2)

# Exit status
PASSED     = 0
MISSED     = 1
NOT_RUN    = 2
UNSTITCHED = 3


class CheckError(Exception):
    pass


# ============================================================================
# Geometry
# ============================================================================

class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0 = min(x0, x1), min(y0, y1)
        self.x1, self.y1 = max(x0, x1), max(y0, y1)

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    @property
    def area(self):
        return self.width * self.height

    @property
    def centre(self):
        return ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)

    def grow(self, dx, dy):
        return Box(self.x0 - dx, self.y0 - dy, self.x1 + dx, self.y1 + dy)

    def overlap(self, other):
        width = min(self.x1, other.x1) - max(self.x0, other.x0)
        height = min(self.y1, other.y1) - max(self.y0, other.y0)
        return Box(0, 0, width, height) if width > 0 and height > 0 else None

    def contains_point(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1


# DEF orientation as a map of (x, y) in the master's frame
ORIENT_MAP = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGE_VECTOR = {"W": (-1, 0), "E": (1, 0), "S": (0, -1), "N": (0, 1)}
VECTOR_EDGE = {vector: edge for edge, vector in EDGE_VECTOR.items()}
ORIENT_NAME = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def turn_edge(edge, orient):
    return VECTOR_EDGE[ORIENT_MAP[orient](*EDGE_VECTOR[edge])]


def placed_box(x, y, orient, width, height):
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return Box(x, y, x + width, y + height)


def touching_edge(rect, outline):
    gaps = {"W": rect.x0 - outline.x0, "E": outline.x1 - rect.x1,
            "S": rect.y0 - outline.y0, "N": outline.y1 - rect.y1}
    edge, gap = min(gaps.items(), key=lambda item: item[1])
    return edge if gap <= EDGE_TOLERANCE else None


# ============================================================================
# LEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.signal_pins = {}

    @property
    def area(self):
        return self.width * self.height

    # Edge that holds every signal pin, or None
    def pin_edge(self):
        outline = Box(0, 0, self.width, self.height)
        edges = Counter()
        for rects in self.signal_pins.values():
            found = {touching_edge(rect, outline) for rect in rects}
            edges[next(iter(found)) if len(found) == 1 else None] += 1
        if len(edges) != 1 or None in edges:
            return None
        return next(iter(edges))


def read_lefs(paths):
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        master = None
        pin = None
        pin_use = "SIGNAL"
        pin_rects = []
        layer = None
        site = None
        in_port = False
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site and master is None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and master is None:
                if words[1].rstrip(";") == "ROUTING" and layer not in layers:
                    layers.append(layer)
            elif words[0] == "MACRO":
                master = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, pin_use, pin_rects = words[1], "SIGNAL", []
            elif words[0] == "USE" and pin:
                pin_use = words[1].rstrip(";")
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "RECT" and pin and in_port:
                numbers = [float(word) for word in words[1:5]]
                pin_rects.append(Box(*numbers))
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                if pin_use not in ("POWER", "GROUND") and pin_rects:
                    master.signal_pins[pin] = pin_rects
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                masters[master.name] = master
                master = None
    return masters, layers, sites


# ============================================================================
# DEF
# ============================================================================

class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_layers = set()
        self.signal_wire_layers = set()
        self.nets = {}
        self.pin_net = {}


# DEF statements of one section, as lists of words
def statements(lines):
    words = []
    for line in lines:
        words.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        if words and words[-1] == ";":
            yield words
            words = []


def point_pairs(words):
    numbers = []
    for index, word in enumerate(words):
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            numbers.append((words[index + 1], words[index + 2]))
    return numbers


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    design = Design()
    sections = defaultdict(list)
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            else:
                sections[section].append(line)
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
                        "NETS", "REGIONS", "VIAS", "GROUPS", "FILLS"):
            section = words[0]
        elif words[0] == "DESIGN":
            design.name = words[1]
        elif words[0] == "UNITS":
            design.units = float(words[3])
        elif words[0] == "DIEAREA":
            corners = [(float(x), float(y)) for x, y in point_pairs(
                line.replace("(", " ( ").replace(")", " ) ").split())]
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design.die = Box(min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11]) if len(words) > 11 else 0.0
            design.rows.append((words[2], x, y, count_x, count_y, step_x))
    if design.die is None:
        raise CheckError(f"{path} has no DIEAREA")
    scale = 1.0 / design.units
    design.die = Box(design.die.x0 * scale, design.die.y0 * scale,
                     design.die.x1 * scale, design.die.y1 * scale)

    # Components
    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status, x, y, orient, halo = None, 0.0, 0.0, "N", None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x = float(words[index + 2]) * scale
                y = float(words[index + 3]) * scale
                orient = words[index + 5]
            elif word == "HALO":
                numbers = words[index + 1:index + 5]
                if numbers and numbers[0] == "SOFT":
                    numbers = words[index + 2:index + 6]
                halo = [float(number) * scale for number in numbers]
        design.components[name] = {"master": master, "status": status,
                                   "x": x, "y": y, "orient": orient,
                                   "halo": halo}

    # Pins
    for words in statements(sections["PINS"]):
        if words[0] != "-":
            continue
        pin = {"name": words[1], "use": "SIGNAL", "special": False,
               "ports": [], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
        layer = None
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "LAYER":
                layer = words[index + 1]
                (x0, y0), (x1, y1) = point_pairs(words[index + 2:index + 10])[:2]
                pin["ports"].append((layer, Box(float(x0) * scale, float(y0) * scale,
                                                float(x1) * scale, float(y1) * scale)))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["status"] = word
                pin["x"] = float(words[index + 2]) * scale
                pin["y"] = float(words[index + 3]) * scale
                pin["orient"] = words[index + 5]
        design.pins[pin["name"]] = pin

    # Placement blockages
    for words in statements(sections["BLOCKAGES"]):
        if len(words) < 2 or words[0] != "-" or words[1] != "PLACEMENT":
            continue
        kind = "hard"
        if "SOFT" in words:
            kind = "soft"
        elif "PARTIAL" in words:
            kind = "partial"
        for index, word in enumerate(words):
            if word == "RECT":
                (x0, y0), (x1, y1) = point_pairs(words[index + 1:index + 9])[:2]
                design.blockages.append((kind, Box(float(x0) * scale, float(y0) * scale,
                                                   float(x1) * scale, float(y1) * scale)))

    # Supply wiring layers
    for line in sections["SPECIALNETS"]:
        for layer in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", line):
            design.special_layers.add(layer)

    # Signal nets
    for words in statements(sections["NETS"]):
        if words[0] != "-":
            continue
        name = words[1]
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[name] = connections
        for connection in connections:
            design.pin_net[connection] = name
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                design.signal_wire_layers.add(words[position + 1])
    return design


# ============================================================================
# Flow settings
# ============================================================================

# Plain NAME = value assignments of a make fragment
def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read settings {path}: {error}")
    text = text.replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def numbers_of(settings, name, count):
    value = settings.get(name, "")
    try:
        numbers = [float(word) for word in value.split()]
    except ValueError:
        numbers = []
    if len(numbers) != count:
        raise CheckError(f"settings give no {name} of {count} numbers (found '{value}')")
    return numbers


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.items = []

    def add(self, status, name, text):
        self.items.append((status, name, text))

    def check(self, passed, name, text):
        self.add("PASS" if passed else "FAIL", name, text)


def instances_of(design, masters, predicate):
    found = []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is not None and predicate(master):
            found.append((name, component, master))
    return sorted(found)


def component_box(component, master):
    return placed_box(component["x"], component["y"], component["orient"],
                      master.width, master.height)


def check_aspect(report, design, target):
    ratio_target, tolerance, longer = target
    die = design.die
    ratio = die.height / die.width if longer == "height" else die.width / die.height
    report.check(abs(ratio - ratio_target) <= tolerance, "aspect",
                 f"{die.width:.3f} x {die.height:.3f} um, {longer} over "
                 f"{'width' if longer == 'height' else 'height'} {ratio:.3f} "
                 f"(target {ratio_target} +- {tolerance})")


def utilization(design, masters, core):
    cell_area = 0.0
    missing = set()
    for component in design.components.values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if not master.kind.startswith("CORE SPACER"):
            cell_area += master.area
    if missing:
        raise CheckError(f"no LEF for masters: {', '.join(sorted(missing)[:5])}")
    return 100.0 * cell_area / core.area


def check_utilization(report, design, start_design, masters, core, target):
    placed = utilization(design, masters, core)
    if target is None:
        report.add("INFO", "utilization", f"{placed:.1f}% of the core "
                   f"({core.width:.3f} x {core.height:.3f} um) after placement")
        return
    value, tolerance = target
    if start_design is None:
        report.add("FAIL", "utilization", "no floorplan DEF given, so the starting "
                   f"utilization is unknown ({placed:.1f}% after placement)")
        return
    start = utilization(start_design, masters, core)
    report.check(abs(start - value) <= tolerance, "utilization",
                 f"{start:.1f}% at the floorplan (target {value} +- {tolerance}), "
                 f"{placed:.1f}% after placement")


def check_pins(report, design, sides):
    misplaced = []
    count = 0
    for name, pin in sorted(design.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        side = next((edge for pattern, edge in sides
                     if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            misplaced.append(f"{name} (no side given)")
            continue
        if pin["status"] is None or not pin["ports"]:
            misplaced.append(f"{name} (not placed)")
            continue
        edges = set()
        for _, rect in pin["ports"]:
            x0, y0 = ORIENT_MAP[pin["orient"]](rect.x0, rect.y0)
            x1, y1 = ORIENT_MAP[pin["orient"]](rect.x1, rect.y1)
            absolute = Box(pin["x"] + x0, pin["y"] + y0, pin["x"] + x1, pin["y"] + y1)
            edges.add(touching_edge(absolute, design.die))
        if edges != {side}:
            found = "/".join(sorted(edge or "inside" for edge in edges))
            misplaced.append(f"{name} ({found}, wants {side})")
    if count == 0:
        report.add("FAIL", "pin sides", "the DEF has no signal pins")
        return
    report.check(not misplaced, "pin sides",
                 f"{count} pins on their edges" if not misplaced else
                 f"{len(misplaced)} of {count} pins off their edge: "
                 + ", ".join(misplaced[:6]))


def check_layers(report, design, settings, layers, target):
    signal_top = target["signal_layer"]
    supply_top = target["supply_layer"]
    if signal_top not in layers or supply_top not in layers:
        raise CheckError(f"the LEFs define no routing layer {signal_top} or {supply_top}")
    level = {layer: index for index, layer in enumerate(layers)}
    problems = []
    setting = settings.get("MAX_ROUTING_LAYER", "")
    if setting != signal_top:
        problems.append(f"MAX_ROUTING_LAYER is '{setting}', wants {signal_top}")
    high_pins = sorted(name for name, pin in design.pins.items()
                       if not pin["special"] and pin["use"] not in ("POWER", "GROUND")
                       and any(level.get(layer, 99) > level[signal_top]
                               for layer, _ in pin["ports"]))
    if high_pins:
        problems.append(f"{len(high_pins)} signal pins above {signal_top}: "
                        + ", ".join(high_pins[:4]))
    high_wires = sorted(layer for layer in design.signal_wire_layers
                        if level.get(layer, -1) > level[signal_top])
    if high_wires:
        problems.append(f"signal wires on {', '.join(high_wires)}")
    supply_pin_layers = {layer for pin in design.pins.values()
                         if pin["special"] or pin["use"] in ("POWER", "GROUND")
                         for layer, _ in pin["ports"]}
    supply_levels = [level[layer] for layer in design.special_layers if layer in level]
    if not supply_levels:
        problems.append("no supply wiring")
    elif max(supply_levels) != level[supply_top]:
        problems.append(f"supply wiring tops out on {layers[max(supply_levels)]}, "
                        f"wants {supply_top}")
    if supply_pin_layers and supply_pin_layers != {supply_top}:
        problems.append(f"supply pins on {', '.join(sorted(supply_pin_layers))}, "
                        f"wants {supply_top}")
    report.check(not problems, "routing layers",
                 "; ".join(problems) if problems else
                 f"signals up to {signal_top}, supply up to {supply_top}")


def check_keepouts(report, design, settings, masters, sites, target):
    minimum = target["macro_keepout_um"]
    try:
        halo_x = numbers_of(settings, "MACRO_ROWS_HALO_X", 1)[0]
        halo_y = numbers_of(settings, "MACRO_ROWS_HALO_Y", 1)[0]
    except CheckError as error:
        report.add("FAIL", "keep-outs", str(error))
        return
    problems = []
    if min(halo_x, halo_y) < minimum:
        problems.append(f"row halo {halo_x} x {halo_y} um is under {minimum} um")
    rows = []
    for site, x, y, count_x, count_y, step_x in design.rows:
        if site not in sites:
            raise CheckError(f"the LEFs define no site {site}")
        site_width, site_height = sites[site]
        width = max(count_x * step_x / design.units, site_width)
        rows.append(Box(x / design.units, y / design.units,
                        x / design.units + width, y / design.units + site_height * count_y))
    macros = instances_of(design, masters, lambda master: master.kind.startswith("BLOCK"))
    slack = 0.06
    for name, component, master in macros:
        box = component_box(component, master)
        halo = component["halo"]
        keep_x = max(halo_x, halo[0] if halo else 0.0)
        keep_y = max(halo_y, halo[1] if halo else 0.0)
        ring = box.grow(keep_x - slack, keep_y - slack)
        if any(ring.overlap(row) for row in rows):
            problems.append(f"rows reach into the keep-out of {name}")
    if not macros:
        problems.append("the design has no macros")
    if "channel_max_um" in target:
        problems.extend(channel_keepouts(design, masters, macros))
    report.check(not problems, "keep-outs",
                 "; ".join(problems[:6]) if problems else
                 f"rows kept {halo_x} x {halo_y} um from {len(macros)} macros"
                 + (", channels blocked, only repeaters in them"
                    if "channel_max_um" in target else ""))


# Gaps between neighbouring partitions of a row
def channels_of(design, masters):
    partitions = instances_of(design, masters, lambda master: master.name == PARTITION_MASTER)
    rows = defaultdict(list)
    for name, component, master in partitions:
        box = component_box(component, master)
        rows[round(box.y0, 1)].append((box, name))
    channels = []
    for row in rows.values():
        row.sort(key=lambda item: item[0].x0)
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            channels.append((f"{left_name}|{right_name}",
                             Box(left.x1, max(left.y0, right.y0),
                                 right.x0, min(left.y1, right.y1))))
    return channels


def channel_keepouts(design, masters, macros):
    problems = []
    channels = channels_of(design, masters)
    if not channels:
        return ["no channels between partitions"]
    for name, channel in channels:
        if channel.width <= 0:
            continue
        covered = sum(overlap.area for _, blockage in design.blockages
                      for overlap in [channel.overlap(blockage)] if overlap)
        if covered < 0.9 * channel.area:
            problems.append(f"channel {name} {100 * covered / channel.area:.0f}% blocked")
    intruders = Counter()
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or master.kind.startswith("BLOCK") or component["status"] is None:
            continue
        x, y = component_box(component, master).centre
        if any(channel.contains_point(x, y) for _, channel in channels) \
                and not REPEATER_MASTER.match(master.name):
            intruders[master.name] += 1
    if intruders:
        problems.append(f"{sum(intruders.values())} logic cells in channels "
                        f"({', '.join(name for name, _ in intruders.most_common(3))})")
    return problems


def check_part_macros(report, design, masters):
    banks = instances_of(design, masters, lambda master: master.name == BANK_MASTER)
    coarse = instances_of(design, masters, lambda master: master.name == COARSE_MASTER)
    problems = []
    if len(banks) != 4 or len(coarse) != 1:
        report.add("FAIL", "macro orientation",
                   f"{len(banks)} banks and {len(coarse)} coarse stores, wants 4 and 1")
        return
    pin_edge = masters[BANK_MASTER].pin_edge()
    if pin_edge is None:
        raise CheckError(f"{BANK_MASTER} pins are not on one edge")
    boxes = [component_box(component, master) for _, component, master in banks]
    middle = (min(box.x0 for box in boxes) + max(box.x1 for box in boxes)) / 2
    for (name, component, _), box in zip(banks, boxes):
        wanted = "E" if box.centre[0] < middle else "W"
        edge = turn_edge(pin_edge, component["orient"])
        if component["status"] not in ("PLACED", "FIXED"):
            problems.append(f"{name} not placed")
        elif edge != wanted:
            problems.append(f"{name} in {ORIENT_NAME[component['orient']]} "
                            f"has its pins {edge}, away from the channel")
    west = max(box.x1 for box in boxes if box.centre[0] < middle)
    east = min(box.x0 for box in boxes if box.centre[0] >= middle)
    name, component, master = coarse[0]
    store = component_box(component, master)
    lowest_top = min(box.y1 for box in boxes)
    if not (store.x0 >= west - EDGE_TOLERANCE and store.x1 <= east + EDGE_TOLERANCE):
        problems.append(f"{name} is outside the channel ({west:.3f} to {east:.3f} um)")
    elif store.centre[1] > lowest_top:
        problems.append(f"{name} is not at the spine end of the channel")
    report.check(not problems, "macro orientation",
                 "; ".join(problems) if problems else
                 f"bank pins face the {east - west:.3f} um channel, "
                 f"coarse store at its spine end")


def check_top_macros(report, design, masters, target):
    partitions = instances_of(design, masters,
                              lambda master: master.name == PARTITION_MASTER)
    wanted = set(target["north_row"] + target["south_row"])
    found = {name for name, _, _ in partitions}
    if found != wanted:
        report.add("FAIL", "macro orientation",
                   f"partitions {sorted(found)} differ from {sorted(wanted)}")
        report.add("FAIL", "floorplan geometry", "partitions missing")
        return
    pin_edge = masters[PARTITION_MASTER].pin_edge()
    if pin_edge is None:
        raise CheckError(f"{PARTITION_MASTER} pins are not on one edge")
    boxes = {name: component_box(component, master) for name, component, master in partitions}
    orients = {name: component["orient"] for name, component, _ in partitions}
    problems = []
    for row, orient, facing in ((target["north_row"], "N", "S"),
                                (target["south_row"], "FS", "N")):
        for name in row:
            edge = turn_edge(pin_edge, orients[name])
            if orients[name] != orient or edge != facing:
                problems.append(f"{name} in {ORIENT_NAME[orients[name]]} has its pins "
                                f"{edge}, wants {ORIENT_NAME[orient]} with pins {facing}")
    north_bottom = min(boxes[name].y0 for name in target["north_row"])
    south_top = max(boxes[name].y1 for name in target["south_row"])
    if north_bottom <= south_top:
        problems.append("the north row is not above the south row")
    report.check(not problems, "macro orientation",
                 "; ".join(problems[:4]) if problems else
                 "north row R0 and south row MX, pin edges on the spine")

    # Rows, channels, spine and end zones
    problems = []
    core = design.core
    channels = [(name, box.width) for name, box in channels_of(design, masters)]
    for row in (target["north_row"], target["south_row"]):
        if max(boxes[name].y0 for name in row) - min(boxes[name].y0 for name in row) > 0.5:
            problems.append(f"{row[0]}..{row[-1]} do not stand in one row")
    widths = [width for _, width in channels]
    if len(channels) != 6:
        problems.append(f"{len(channels)} channels, wants 6")
    too_wide = [f"{name} {width:.3f} um" for name, width in channels
                if width > target["channel_max_um"] or width <= 0]
    if too_wide:
        problems.append(f"channels outside 0 to {target['channel_max_um']} um: "
                        + ", ".join(too_wide))
    spine = north_bottom - south_top
    spine_target, spine_tolerance = target["spine_um"]
    if abs(spine - spine_target) > spine_tolerance:
        problems.append(f"spine {spine:.3f} um, wants {spine_target} +- {spine_tolerance}")
    west_zone = min(box.x0 for box in boxes.values()) - core.x0
    east_zone = core.x1 - max(box.x1 for box in boxes.values())
    for side, zone in (("west", west_zone), ("east", east_zone)):
        zone_target, zone_tolerance = target[f"{side}_zone_um"]
        if abs(zone - zone_target) > zone_tolerance:
            problems.append(f"{side} end zone {zone:.3f} um, wants {zone_target} "
                            f"+- {zone_tolerance}")
    summary = (f"channels {min(widths, default=0):.3f} to {max(widths, default=0):.3f} um, "
               f"spine {spine:.3f} um, end zones {west_zone:.3f} and {east_zone:.3f} um")
    report.check(not problems, "floorplan geometry",
                 "; ".join(problems[:4]) if problems else summary)


def check_slvt(report, design, masters, limit):
    logic = 0
    slvt = 0
    for component in design.components.values():
        master = masters.get(component["master"])
        if master is None or master.kind.startswith("BLOCK") \
                or PHYSICAL_MASTER.match(master.name):
            continue
        logic += 1
        if SLVT_MASTER.search(master.name):
            slvt += 1
    if logic == 0:
        report.add("FAIL", "SLVT share", "no standard cells")
        return
    share = 100.0 * slvt / logic
    report.check(share <= limit, "SLVT share",
                 f"{slvt} of {logic} cells, {share:.1f}% (limit {limit}%)")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Scan inputs fed from net through buffers, and whether the chain ends there
def next_on_chain(design, net, end_port):
    found = []
    ends = False
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design.nets.get(current, []):
            if instance == "PIN":
                ends = ends or pin == end_port
                continue
            component = design.components.get(instance)
            if component is None:
                continue
            master = component["master"]
            if SCAN_MASTER.match(master) and pin == "SI":
                found.append((instance, "QN", True))
            elif master == PARTITION_MASTER and pin.startswith("scan_in["):
                found.append((instance, pin.replace("scan_in", "scan_out"), False))
            elif re.match(r"^(BUF|HB)", master) and pin == "A":
                buffered = design.pin_net.get((instance, "Y"))
                if buffered:
                    queue.append(buffered)
    return found, ends


# Scan flops of a chain, partitions passed, and the first fault
def trace_chain(design, chain):
    net = design.pin_net.get(("PIN", f"scan_in[{chain}]"))
    end_port = f"scan_out[{chain}]"
    flops = []
    hops = 0
    seen = set()
    while net is not None:
        if net in seen:
            return flops, hops, "the chain loops"
        seen.add(net)
        found, ends = next_on_chain(design, net, end_port)
        if ends and not found:
            return flops, hops, None
        if ends:
            return flops, hops, f"{end_port} taps the chain before its end"
        if len(found) != 1:
            where = "stops" if not found else f"forks into {len(found)}"
            return flops, hops, f"the chain {where} at net {net}"
        instance, out_pin, is_flop = found[0]
        if is_flop:
            flops.append(instance)
        else:
            hops += 1
        net = design.pin_net.get((instance, out_pin))
    return flops, hops, "scan_in has no net"


def check_scan(report, design, masters, target):
    flops = [name for name, component in design.components.items()
             if SCAN_MASTER.match(component["master"])]
    if not flops:
        report.add("FAIL", "scan chains", "no scan flops in the design")
        return
    stitched = [name for name in flops if (name, "SI") in design.pin_net]
    if not stitched:
        report.add("OPEN", "scan chains",
                   f"not stitched: none of {len(flops)} scan flops has SI connected")
        return
    expected = target["scan_chains"]
    ports_in = sorted(int(match.group(1)) for name in design.pins
                      for match in [re.match(r"^scan_in\[(\d+)\]$", name)] if match)
    problems = []
    if ports_in != list(range(expected)):
        problems.append(f"{len(ports_in)} scan_in ports, wants {expected}")
    lengths = {}
    on_chains = Counter()
    for chain in ports_in:
        chain_flops, hops, error = trace_chain(design, chain)
        if error:
            problems.append(f"chain {chain}: {error} after {len(chain_flops)} flops")
        wanted_hops = target["partition_hops"] if chain in target["balanced_chains"] else 0
        if not error and hops != wanted_hops:
            problems.append(f"chain {chain} passes {hops} partitions, wants {wanted_hops}")
        lengths[chain] = len(chain_flops)
        on_chains.update(chain_flops)
    twice = [name for name, count in on_chains.items() if count > 1]
    off = len(flops) - len(on_chains)
    if twice:
        problems.append(f"{len(twice)} flops on more than one chain")
    if off:
        problems.append(f"{off} of {len(flops)} scan flops on no chain")
    balanced = [lengths[chain] for chain in target["balanced_chains"] if chain in lengths]
    if balanced:
        fraction, flop_count = CHAIN_BALANCE
        allowed = max(flop_count, fraction * max(balanced))
        if max(balanced) - min(balanced) > allowed:
            problems.append(f"chains {target['balanced_chains'][0]}.."
                            f"{target['balanced_chains'][-1]} hold {min(balanced)} to "
                            f"{max(balanced)} flops (spread above {allowed:.0f})")
    summary = ", ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items()))
    report.check(not problems, "scan chains",
                 "; ".join(problems[:4]) if problems else
                 f"{len(lengths)} chains, flops per chain {summary}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Holds a DEF written by openroad to its level's floorplan and scan targets.",
        epilog="Exit status: 0 pass, 1 a target missed, 2 the check could not run, "
               "3 all met but the scan chains are not stitched.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        masters, layers, sites = read_lefs(arguments.lef)
        design = read_def(arguments.def_path)
        start_design = read_def(arguments.floorplan_def) if arguments.floorplan_def else None
        settings = read_settings(arguments.config)
        target = TARGETS.get(design.name)
        if target is None:
            raise CheckError(f"no targets for design '{design.name}'")
        design.core = Box(*numbers_of(settings, "CORE_AREA", 4))

        check_aspect(report, design, target["aspect"])
        check_utilization(report, design, start_design, masters, design.core,
                          target["start_utilization"])
        check_keepouts(report, design, settings, masters, sites, target)
        check_pins(report, design, target["pin_sides"])
        if design.name == "hzc_part":
            check_part_macros(report, design, masters)
        else:
            check_top_macros(report, design, masters, target)
        check_layers(report, design, settings, layers, target)
        check_scan(report, design, masters, target)
        check_slvt(report, design, masters, target["slvt_max_pct"])
    except CheckError as error:
        print(f"check_floorplan: {error}")
        print("FLOORPLAN CHECK ERROR")
        return NOT_RUN

    print(f"{design.name} floorplan check of {arguments.def_path}")
    for status, name, text in report.items:
        print(f"  {status:<5} {name:<19} {text}")
    statuses = Counter(status for status, _, _ in report.items)
    if statuses["FAIL"]:
        print(f"FLOORPLAN CHECK FAIL ({statuses['FAIL']} of "
              f"{len(report.items) - statuses['INFO']} targets missed)")
        return MISSED
    if statuses["OPEN"]:
        print("FLOORPLAN CHECK OPEN (scan chains not stitched)")
        return UNSTITCHED
    print("FLOORPLAN CHECK PASS")
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
