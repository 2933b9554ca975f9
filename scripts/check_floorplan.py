#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level and of its flow settings."""
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
PLATFORM_CONFIG = PLATFORM / "config.mk"
KIT_LEFS = [
    PDK / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    PDK / "sg13g2_io" / "lef" / "sg13g2_io.lef",
    PLATFORM / "lef" / "bondpad_70x70.lef",
    *sorted((PDK / "sg13g2_sram" / "lef").glob("RM_IHPSG13_*.lef")),
]

# targets
# Utilization at placement, after its repairs, over the L-shaped core with
# the SRAMs and the spares counted: at most 52.0%, the statement of work's
# figure. From release 1.3 the outline is kept (the next revision keeps the
# die and package), so the lower bound no longer sizes anything; it stands
# 3 points below, 106,000 um2 of cells, more than any recovery of area in
# release 1.3 gave and about the logic of the tracker, so that a placement
# under it means logic lost on the way (a unit swept away, a netlist cut
# short) and not a better layout.
UTILIZATION = (49.0, 52.0)
CHANNEL_UM = 40.0
GRID_UM = 0.005
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CHAINS = 4
CHAIN_SPREAD = 0.03

CAL_BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
RUN_LIST = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TRACK_STATE = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PARTITION = "aoi_tracker"
SUPPLY_PADS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd",
               "sg13g2_IOPadIOVss": "iovss", "sg13g2_IOPadAnalog": "reserved"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf)")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")


class Cannot(Exception):
    """An input that the check needs is missing or unreadable."""


# flow settings

def make_settings(paths, known):
    values = dict(known)

    def expand(text):
        for _ in range(10):
            new = re.sub(r"\$[({](\w+)[)}]", lambda m: values.get(m[1], os.environ.get(m[1], "")), text)
            if new == text:
                break
            text = new
        return text.strip()

    def read(path, weak):
        for line in Path(path).read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            include = re.match(r"-?include\s+(.+)", line)
            if include:
                for name in expand(include[1]).split():
                    if Path(name).is_file():
                        read(name, weak)
                continue
            match = re.match(r"(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*)", line)
            if not match or re.search(r"\$\(\w+\s", match[3]):
                continue
            name, how, value = match[1], match[2], expand(match[3])
            if how == "+=":
                values[name] = (values.get(name, "") + " " + value).strip()
            elif how == "?=" or weak:
                values.setdefault(name, os.environ.get(name, value))
            else:
                values[name] = value

    for path, weak in paths:
        read(path, weak)
    return values


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        skipping = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            elif skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = masters[words[1]] = {"name": words[1], "class": "CORE", "subclass": "", "size": (0.0, 0.0), "pins": {}}
            elif pin is not None:
                if words[0] == "END" and len(words) == 2 and words[1] == pin[0]:
                    macro["pins"][pin[0]] = tuple(pin[1:])
                    pin = None
                elif words[0] == "DIRECTION":
                    pin[1] = words[1]
                elif words[0] == "USE":
                    pin[2] = words[1]
                elif words[0] == "RECT":
                    numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
                    pin[3].append(tuple(numbers[-4:]))
            elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
            elif words[0] == "CLASS":
                macro["class"], macro["subclass"] = words[1], " ".join(words[2:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = [words[1], "INPUT", "SIGNAL", []]
    return masters


# DEF

def clean(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match[1] if match else ""


def statements(block):
    return re.split(r"(?m)^\s*-\s+", block)[1:]


def routing_shapes(text, special):
    """Rectangles (layer, x0, y0, x1, y1) of the routed wires, in DEF units."""
    tokens = re.findall(r"[()]|[^\s()]+", text)
    shapes = []
    layer, width, point, index = None, 0, None, 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "NOSHIELD"):
            index += 1
            if token == "SHIELD":
                index += 1
            layer, point = tokens[index], None
            if special and index + 1 < len(tokens) and re.fullmatch(r"\d+", tokens[index + 1]):
                width = int(tokens[index + 1])
                index += 1
            else:
                width = 0
        elif token == "RECT" and layer:
            if tokens[index + 1] == "(":
                values = [int(v) for v in tokens[index + 2:index + 6]]
                base = point or (0, 0)
                shapes.append((layer, base[0] + values[0], base[1] + values[1], base[0] + values[2], base[1] + values[3]))
                index += 6
            else:
                rect_layer = tokens[index + 1]
                values = [int(v) for v in tokens[index + 3:index + 5] + tokens[index + 7:index + 9]]
                shapes.append((rect_layer, min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])))
                index += 9
            continue
        elif token == "(" and layer:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) >= 2:
                x = point[0] if values[0] == "*" and point else int(values[0]) if values[0] != "*" else 0
                y = point[1] if values[1] == "*" and point else int(values[1]) if values[1] != "*" else 0
                if point is not None:
                    half = width // 2
                    x0, x1 = sorted((point[0], x))
                    y0, y1 = sorted((point[1], y))
                    if y0 == y1:
                        y0, y1 = y0 - half, y1 + half
                    if x0 == x1:
                        x0, x1 = x0 - half, x1 + half
                    shapes.append((layer, x0, y0, x1, y1))
                point = (x, y)
            index = close
        elif token in ("+", ";"):
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "PROPERTY"):
                layer = None
        elif layer and point is not None and re.fullmatch(r"[A-Za-z_][\w\[\]$.-]*", token) and token not in (
                "SHAPE", "STYLE", "TAPER", "TAPERRULE", "MASK", "VIRTUAL", "RECT", "POLYGON", "DO", "BY", "STEP") and not tokens[index - 1] in (
                "SHAPE", "STYLE", "TAPERRULE", "MASK"):
            shapes.append(("via:" + token, point[0], point[1], point[0], point[1]))
        index += 1
    return shapes


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise Cannot(f"no layout at {path}")
    text = path.read_text(errors="replace")
    design = {"path": path}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design["dbu"] = int(units[1]) if units else 1000
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        raise Cannot(f"{path} has no DIEAREA")
    points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    design["die"] = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
    design["rows"] = []
    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups()[2:])
        design["rows"].append((row[1], row[2], x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
    design["components"] = {}
    for body in statements(section(text, "COMPONENTS")):
        words = body.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        design["components"][clean(words[0])] = {
            "master": words[1], "placed": bool(place),
            "origin": (int(place[2]), int(place[3])) if place else None, "orient": place[4] if place else None,
        }
    design["pins"] = {}
    for body in statements(section(text, "PINS")):
        name = clean(body.split()[0])
        net = re.search(r"\+\s*NET\s+(\S+)", body)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        layers = re.findall(r"\+\s*LAYER\s+(\w+)", body)
        design["pins"][name] = {"net": clean(net[1]) if net else name, "use": use[1] if use else "SIGNAL",
                                "direction": direction[1] if direction else "INPUT",
                                "special": "+ SPECIAL" in body, "layers": layers}
    design["nets"], design["wires"] = {}, []
    for body in statements(section(text, "NETS")):
        head, plus, rest = body.partition("+")
        name = clean(head.split()[0])
        design["nets"][name] = [(clean(a), clean(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if "ROUTED" in rest or "FIXED" in rest or "COVER" in rest:
            design["wires"] += [(name,) + shape for shape in routing_shapes(plus + rest, False)]
    design["special"] = []
    for body in statements(section(text, "SPECIALNETS")):
        head = body.partition("+")[0]
        name = clean(head.split()[0])
        design["nets"].setdefault(name, []).extend((clean(a), clean(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if a != "*")
        design["special"] += [(name,) + shape for shape in routing_shapes(body, True)]
    return design


# geometry

def box_of(component, masters, dbu):
    master = masters.get(component["master"])
    if master is None or component["origin"] is None:
        return None
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def inside_open(box, area):
    """True where the box reaches into the open interior of the area."""
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def gap(one, two):
    return max(two[0] - one[2], one[0] - two[2], two[1] - one[3], one[1] - two[3])


def pins_face(component, masters):
    """The side that a memory's signal pins face once placed: 'down', 'up' or 'side'."""
    master = masters[component["master"]]
    height = master["size"][1]
    ys = [rect[1] for direction, use, rects in master["pins"].values() if use == "SIGNAL" for rect in rects]
    ys += [rect[3] for direction, use, rects in master["pins"].values() if use == "SIGNAL" for rect in rects]
    if not ys:
        return "side"
    bottom = max(ys) < height / 2
    top = min(ys) > height / 2
    if component["orient"] in ("N", "FN"):
        return "down" if bottom else "up" if top else "side"
    if component["orient"] in ("S", "FS"):
        return "up" if bottom else "down" if top else "side"
    return "side"


# report

class Report:
    def __init__(self, level, pending, quiet=False):
        self.level, self.pending, self.quiet = level, pending, quiet
        self.counts, self.seen = {"PASS": 0, "FAIL": 0, "OPEN": 0}, set()

    def item(self, name, good, detail):
        # the project's own rows: the sign-off takes a row under a configuration's
        # name for one of its own checks, so these go under the check's name
        key = f"floorplan:{self.level}:{name}"
        self.seen.add(key)
        state = "PASS" if good else "FAIL"
        if key in self.pending:
            state = "FAIL" if good else "OPEN"
            detail += f" (pending: {self.pending[key]})" if not good else " (passes, so its pending row must go)"
        self.counts[state] += 1
        if not self.quiet:
            print(f"{state} {name}: {detail}")

    def cannot(self, name, reason):
        self.item(name, False, f"could not run: {reason}")

    def close(self):
        for key in sorted(set(self.pending) - self.seen):
            if key.startswith(f"floorplan:{self.level}:"):
                self.counts["FAIL"] += 1
                print(f"FAIL {key.split(':', 2)[2]}: pending row names no item of this check")
        passed = self.counts["PASS"] + self.counts["OPEN"]
        print(f"{passed} passed, {self.counts['FAIL']} failed" + (f" ({self.counts['OPEN']} open)" if self.counts["OPEN"] else ""))
        return 1 if self.counts["FAIL"] else 0


def read_pending(path):
    rows = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and not line.startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# checks

def area_of(text, what):
    values = [float(v) for v in text.split()] if text else []
    if len(values) != 4:
        raise Cannot(f"the flow gives no {what}")
    return tuple(values)


def check_outline(report, design, settings, masters):
    core = area_of(settings.get("CORE_AREA"), "CORE_AREA")
    notch = area_of(settings.get("NOTCH_AREA"), "NOTCH_AREA")
    width, height = core[2] - core[0], core[3] - core[1]
    expected = (core[2] - width / 3, core[3] - height / 3, core[2], core[3])
    # the flow snaps the core's height to three rows
    step = 3 * 3.78
    square = abs(width - height) <= step
    fits = all(abs(a - b) <= step for a, b in zip(notch, expected))
    report.item("outline", square and fits,
                f"core {width:.1f} x {height:.1f} um, notch {notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um at its northeast corner"
                + ("" if fits else f", expected {expected}") + ("" if square else ", core not square"))
    return core, notch


def check_notch(report, design, masters, notch):
    dbu = design["dbu"]
    found = []
    for name, site, x0, y0, x1, y1 in design["rows"]:
        if inside_open((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu), notch):
            found.append(f"row {name}")
    for name, component in design["components"].items():
        box = box_of(component, masters, dbu)
        if box and masters[component["master"]]["class"] != "PAD" and inside_open(box, notch):
            found.append(f"{masters[component['master']]['class'].lower()} {name}")
    for kind, shapes in (("grid", design["special"]), ("wire", design["wires"])):
        for net, layer, x0, y0, x1, y1 in shapes:
            if inside_open((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu), notch) or (
                    x0 == x1 and y0 == y1 and notch[0] < x0 / dbu < notch[2] and notch[1] < y0 / dbu < notch[3]):
                found.append(f"{kind} {net} on {layer.replace('via:', '')}")
    report.item("notch", not found, "nothing in the northeast notch" if not found else
                f"{len(found)} shapes in the notch: " + ", ".join(sorted(set(found))[:8]))


def cell_area(design, masters):
    cells = srams = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise Cannot(f"no LEF for {component['master']}")
        width, height = master["size"]
        if component["master"].startswith("RM_IHPSG13_"):
            srams += width * height
        elif master["class"] == "CORE" and master["subclass"] != "SPACER" and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cells += width * height
    return cells, srams


def check_utilization(report, design, partition, masters, core, notch):
    top_cells, top_srams = cell_area(design, masters)
    part_cells, part_srams = cell_area(partition, masters)
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    value = 100 * (top_cells + part_cells + top_srams + part_srams) / l_area
    low, high = UTILIZATION
    report.item("utilization", low <= value <= high,
                f"{value:.2f}% over the L ({(top_cells + part_cells) / 1e6:.3f} mm2 of cells, {(top_srams + part_srams) / 1e6:.3f} mm2 of SRAM,"
                f" {l_area / 1e6:.3f} mm2), allowed {low:.1f} to {high:.1f}%")


def pad_list(path):
    text = Path(path).read_text()
    found = re.search(r"^Pad list\n-+\n(.*?)(?=^\S[^\n]*\n-{3,}\n|\Z)", text, re.M | re.S)
    part = found[1] if found else ""
    rows = re.findall(r"^\s+\* - (\d+)\n((?:\s+- .*\n)+)", part, re.M)
    if len(rows) != 20:
        raise Cannot(f"{path} has no Pad list of 20 positions")
    sides = {"west": [], "south": [], "east": [], "north": []}
    for _, cells in rows:
        names = [cell.strip().lstrip("- ").strip("`") for cell in cells.strip().splitlines()]
        for side, name in zip(sides, names):
            sides[side].append(name)
    return sides


def check_pads(report, design, masters, manual):
    expected = pad_list(manual)
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    ports = {}
    for pin, info in design["pins"].items():
        ports.setdefault(info["net"], pin)
    pad_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "pad" and instance != "PIN":
                pad_pin[instance] = ports.get(net, net)
    found = {side: [] for side in expected}
    for name, component in design["components"].items():
        if not component["master"].startswith("sg13g2_IOPad"):
            continue
        box = box_of(component, masters, dbu)
        if box is None:
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distance = {"west": centre[0] - die[0], "east": die[2] - centre[0], "south": centre[1] - die[1], "north": die[3] - centre[1]}
        side = min(distance, key=distance.get)
        label = SUPPLY_PADS.get(component["master"]) or pad_pin.get(name, f"{name} (unconnected)")
        along = {"west": -centre[1], "south": centre[0], "east": centre[1], "north": centre[0]}[side]
        found[side].append((along, label))
    wrong = []
    for side, names in expected.items():
        placed = [label for _, label in sorted(found[side])]
        if placed != names:
            first = next((i for i, (a, b) in enumerate(zip(placed, names)) if a != b), min(len(placed), len(names)))
            wrong.append(f"{side} position {first + 1}: {placed[first] if first < len(placed) else 'nothing'}"
                         f" where the Pad list has {names[first] if first < len(names) else 'nothing'}")
    report.item("pads", not wrong, "every pad on its side in the Pad list's order" if not wrong else "; ".join(wrong))


def check_macros(report, design, masters, core, notch):
    dbu = design["dbu"]
    grid = round(GRID_UM * dbu)
    macros = {name: c for name, c in design["components"].items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    problems = []
    boxes = {}
    for name, component in macros.items():
        if not component["placed"]:
            problems.append(f"{name} unplaced")
            continue
        box = boxes[name] = box_of(component, masters, dbu)
        if any(v % grid for v in component["origin"]):
            problems.append(f"{name} off the {GRID_UM} um grid")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} outside the core")
        if notch and inside_open(box, notch):
            problems.append(f"{name} in the notch")
    names = sorted(boxes)
    narrowest = None
    for i, one in enumerate(names):
        for two in names[i + 1:]:
            space = gap(boxes[one], boxes[two])
            narrowest = space if narrowest is None else min(narrowest, space)
            if space < 0:
                problems.append(f"{one} overlaps {two}")
            elif space < CHANNEL_UM - 1e-6:
                problems.append(f"{one} and {two} {space:.1f} um apart")
    report.item("macros", not problems and bool(macros),
                (f"{len(macros)} macros in the core, channels of {narrowest:.1f} um or more" if narrowest is not None else f"{len(macros)} macros")
                if not problems and macros else "; ".join(problems[:8]) or "no macro placed")
    return boxes


def check_rows_of_memories(report, design, masters, groups, core):
    problems, told = [], []
    for label, members, columns, corner in groups:
        if not members:
            problems.append(f"no {label}")
            continue
        ys = sorted((c["origin"][1], n) for n, c in members.items())
        middle = (ys[0][0] + ys[-1][0]) / 2
        for name, component in members.items():
            upper = component["origin"][1] > middle or len(members) == 1
            wanted = "down" if upper else "up"
            facing = pins_face(component, masters)
            if facing != wanted:
                problems.append(f"{name} ({component['orient']}) has its pins {facing}, its row wants them {wanted}")
        if columns:
            west, east = columns
            west_x = [design["components"][n]["origin"][0] for n in members if design["components"][n]["master"] == west]
            east_x = [design["components"][n]["origin"][0] for n in members if design["components"][n]["master"] == east]
            if west_x and east_x and max(west_x) >= min(east_x):
                problems.append(f"{label}: {west} not west of {east}")
        if corner:
            dbu = design["dbu"]
            x = sum(c["origin"][0] for c in members.values()) / len(members) / dbu
            y = sum(c["origin"][1] for c in members.values()) / len(members) / dbu
            if not (x < (core[0] + core[2]) / 2 and y > (core[1] + core[3]) / 2):
                problems.append(f"{label} not in the northwest part of the core")
        told.append(f"{len(members)} {label}")
    report.item("orientation", not problems, ", ".join(told) + ": upper rows R0 with pins down, lower rows MX with pins up"
                if not problems else "; ".join(problems))


def check_layers(report, design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    wires = {layer for _, layer, *_ in design["wires"] if not layer.startswith("via:")}
    pins = {layer for pin in design["pins"].values() if not pin["special"] and pin["use"] == "SIGNAL" for layer in pin["layers"]}
    stray = sorted((wires | pins) - SIGNAL_LAYERS)
    good = low in SIGNAL_LAYERS and high == "Metal5" and not stray
    detail = f"the flow routes signals on {low or '(unset)'} to {high or '(unset)'}"
    if stray:
        detail += f", and signals lie on {', '.join(stray)}"
    else:
        detail += f"; wires on {', '.join(sorted(wires)) or 'no layer yet'}, pins on {', '.join(sorted(pins)) or 'no layer'}"
    report.item("layers", good, detail)


# scan

class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of, self.loads, self.driver = {}, {}, {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    outward = design["pins"].get(pin, {}).get("direction") == "OUTPUT"
                elif self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    continue
                else:
                    outward = True
                if outward:
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.design["components"].get(instance, {}).get("master", "")

    def pins(self, instance):
        return self.masters.get(self.master(instance), {}).get("pins", {})

    def direction(self, instance, pin):
        return self.pins(instance).get(pin, ("INPUT",))[0]

    def kind(self, instance):
        pins, master = self.pins(instance), self.master(instance)
        if self.masters.get(master, {}).get("class") == "BLOCK" and not master.startswith("RM_"):
            return "block"
        if "SCD" in pins and "SCE" in pins:
            return "scan"
        if "D" in pins and "CLK" in pins:
            return "flop"
        if "D" in pins and ("GATE_N" in pins or "GATE" in pins):
            return "latch"
        return "gate"

    def outputs(self, instance):
        return [pin for pin, info in self.pins(instance).items() if info[0] == "OUTPUT" and info[1] == "SIGNAL"]

    def clock_root(self, instance):
        """The first driver of the element's clock that is not a buffer, an
        inverter or a clock gate, which passes every edge in shift."""
        pin = next((p for p in ("CLK", "GATE_N", "GATE", "clk_core") if p in self.pins(instance)), None)
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver or ("undriven", net)
            master = self.master(driver[0])
            if CLOCK_GATE.match(master):
                net = self.net_of.get((driver[0], "CLK"))
            elif PASS_THROUGH.match(master):
                net = self.net_of.get((driver[0], "A"))
            else:
                return driver
        return ("undriven", net)


def trace_chain(netlist, start_net, is_end, test_net):
    """Walks a chain from a net: (elements, end label or None, problem)."""
    elements, net, seen = [], start_net, set()
    while True:
        found, frontier, visited = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for instance, pin in netlist.loads.get(current, []):
                end = is_end(instance, pin)
                if end is not None:
                    found.append(("end", end))
                    continue
                kind = netlist.kind(instance) if instance != "PIN" else "port"
                if kind == "scan" and pin == "SCD" or kind == "latch" and pin == "D" or kind == "block" and pin.startswith("scan_in"):
                    found.append((instance, pin))
                elif kind == "gate" and PASS_THROUGH.match(netlist.master(instance)):
                    frontier += [netlist.net_of.get((instance, out)) for out in netlist.outputs(instance)]
                elif kind == "gate" and re.match(r"sg13g2_mux2", netlist.master(instance)) and pin == "A1" and test_net(netlist.net_of.get((instance, "S"))):
                    frontier += [netlist.net_of.get((instance, "X"))]
        if not found:
            return elements, None, f"stops after {len(elements)} elements" if elements else "not stitched"
        if len(found) > 1:
            return elements, None, f"forks after {len(elements)} elements"
        step = found[0]
        if step[0] == "end":
            return elements, step[1], None
        instance, pin = step
        if instance in seen:
            return elements, None, "loops"
        seen.add(instance)
        elements.append((instance, pin))
        if netlist.kind(instance) == "block":
            net = netlist.net_of.get((instance, pin.replace("scan_in", "scan_out")))
        else:
            outputs = [netlist.net_of.get((instance, out)) for out in ("Q", "Q_N") if (instance, out) in netlist.net_of]
            net = outputs[0] if len(outputs) == 1 else next((n for n in outputs if any(
                p == "SCD" or p == "D" and netlist.kind(i) == "latch" for i, p in netlist.loads.get(n, []))), outputs[0] if outputs else None)


def test_mode_net(netlist, port):
    """Recognizes nets driven from a port through its pad and buffers."""
    cache = {}

    def reaches(net):
        if net in cache:
            return cache[net]
        result, current = False, net
        for _ in range(32):
            driver = netlist.driver.get(current)
            if driver is None:
                break
            if driver == ("PIN", port):
                result = True
                break
            master = netlist.master(driver[0])
            if master.startswith("sg13g2_IOPadIn") or PASS_THROUGH.match(master):
                current = netlist.net_of.get((driver[0], "pad" if master.startswith("sg13g2_IOPad") else "A"))
            else:
                break
        cache[net] = result
        return result
    return reaches


def check_scan(report, design, masters, level, partition_segments=None):
    netlist = Netlist(design, masters)
    ports = {info["net"]: pin for pin, info in design["pins"].items()}
    test_net = test_mode_net(netlist, "test_mode")
    chains, problems = {}, []

    if level == PARTITION:
        starts = {i: design["pins"].get(f"scan_in[{i}]", {}).get("net") for i in range(CHAINS)}

        def is_end(instance, pin):
            if instance == "PIN" and pin.startswith("scan_out["):
                return int(pin[9:-1])
            return None
    else:
        pad_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if pin == "pad" and netlist.master(instance).startswith("sg13g2_IOPad"):
                    pad_of[ports.get(net, net)] = instance
        starts = {i: netlist.net_of.get((pad_of.get(f"prof_a[{i}]"), "p2c")) for i in range(CHAINS)}
        out_pads = {pad_of.get(f"out_data[{i}]"): i for i in range(CHAINS)}

        def is_end(instance, pin):
            if pin == "c2p" and instance in out_pads:
                return out_pads[instance]
            return None

    for index, net in starts.items():
        if net is None:
            problems.append(f"chain {index} has no scan input")
            continue
        elements, end, problem = trace_chain(netlist, net, is_end, test_net)
        if problem:
            problems.append(f"chain {index} {problem}")
            continue
        if end != index:
            problems.append(f"chain {index} ends on output {end}")
        chains[index] = elements

    # spare flops have a tied clock and stay off the chains
    registers = {name for name in design["components"] if netlist.kind(name) in ("scan", "flop")}
    spares = {name for name in registers if name.startswith("spare_")}
    registers -= spares
    plain = sorted(name for name in registers if netlist.kind(name) == "flop")
    chained = {instance for elements in chains.values() for instance, _ in elements}
    if spares & chained:
        problems.append(f"{len(spares & chained)} spare flops on a chain ({', '.join(sorted(spares & chained)[:3])})")
    lengths, summary = {}, {}
    for index, elements in chains.items():
        flops = [i for i, _ in elements if netlist.kind(i) == "scan"]
        count = len(flops)
        blocks = [(i, p) for i, p in elements if netlist.kind(i) == "block"]
        if level != PARTITION:
            if len(blocks) != 1:
                problems.append(f"chain {index} passes the partition {len(blocks)} times")
            for instance, pin in blocks:
                segment = (partition_segments or {}).get(int(pin[8:-1]))
                if segment is None:
                    problems.append(f"chain {index}: no traced partition segment behind {instance}/{pin}")
                else:
                    count += segment["flops"]
        if flops and re.search(r"stage1_q", flops[-1]):
            problems.append(f"chain {index} ends on {flops[-1]}, a synchronizer's first stage")
        previous = None
        for instance, pin in elements:
            kind = netlist.kind(instance)
            if kind == "latch":
                previous = None
                continue
            root = ("block", instance) if kind == "block" else netlist.clock_root(instance)
            if previous is not None and previous[1] != root:
                entry = kind == "block" and (partition_segments or {}).get(int(pin[8:-1]), {}).get("latch_first")
                leaving = previous[0] and netlist.kind(previous[0]) == "block" and (partition_segments or {}).get(
                    int(previous[2][8:-1]), {}).get("latch_last")
                if not entry and not leaving:
                    problems.append(f"chain {index} passes from {previous[0]} to {instance} across clock branches with no lockup latch")
            previous = (instance, root, pin)
        lengths[index] = count
        summary[index] = {"flops": len(flops), "latch_first": bool(elements) and netlist.kind(elements[0][0]) == "latch",
                          "latch_last": bool(elements) and netlist.kind(elements[-1][0]) == "latch"}
    loose = sorted(registers - chained - set(plain))
    if plain:
        problems.append(f"{len(plain)} registers are not scan flops ({', '.join(plain[:3])})")
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain ({', '.join(loose[:3])})")
    if len(lengths) == CHAINS and level != PARTITION:
        mean = sum(lengths.values()) / CHAINS
        spread = max(lengths.values()) - min(lengths.values())
        if spread > max(2, CHAIN_SPREAD * mean):
            problems.append(f"chain lengths {sorted(lengths.values())} differ by {spread}, over {100 * CHAIN_SPREAD:.0f}% of {mean:.0f}")
    report.item("scan", not problems,
                f"{CHAINS} chains of {', '.join(str(lengths[i]) for i in sorted(lengths))} flops" if not problems else "; ".join(problems[:6]))
    return summary


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[PARTITION, "svendborg_aoi"])
    parser.add_argument("--def", dest="layout", help="placed DEF (default build/LEVEL/placed.def)")
    parser.add_argument("--partition-def", help="the partition's placed DEF, for the top's utilization and scan")
    parser.add_argument("--config", help="flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (the partition's abstract)")
    parser.add_argument("--manual", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    args = parser.parse_args()

    level = args.level
    layout = args.layout or str(ROOT / "build" / level / "placed.def")
    config = args.config or str(ROOT / "flow" / level / "config.mk")
    report = Report(level, read_pending(args.pending))
    print(f"floorplan check of {level} on {layout}")
    try:
        known = {"PROJECT_DIR": str(ROOT), "DESIGN_DIR": str(Path(config).resolve().parent), "FLOW_HOME": str(PLATFORM_CONFIG.parents[2])}
        if not Path(config).is_file():
            raise Cannot(f"no flow settings at {config}")
        settings = make_settings([(config, False), (PLATFORM_CONFIG, True)], known)
        lefs = KIT_LEFS + [Path(p) for p in args.lef]
        partition_lef = ROOT / "build" / PARTITION / f"{PARTITION}.lef"
        if level != PARTITION and partition_lef.is_file() and not args.lef:
            lefs.append(partition_lef)
        masters = read_lefs(lefs)
        design = read_def(layout)
    except Cannot as problem:
        report.cannot("inputs", str(problem))
        return report.close()

    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        report.cannot("inputs", f"no LEF for {', '.join(unknown[:5])}")
        return report.close()
    unplaced = [name for name, c in design["components"].items() if not c["placed"]]
    report.item("placed", not unplaced, f"{len(design['components'])} instances placed" if not unplaced else
                f"{len(unplaced)} instances unplaced ({', '.join(unplaced[:3])})")

    core = notch = None
    if level != PARTITION:
        try:
            core, notch = check_outline(report, design, settings, masters)
            check_notch(report, design, masters, notch)
        except Cannot as problem:
            report.cannot("outline", str(problem))
    else:
        dbu = design["dbu"]
        core = area_of(settings["CORE_AREA"], "CORE_AREA") if settings.get("CORE_AREA") else tuple(v / dbu for v in design["die"])

    partition_segments = None
    partition = None
    if level != PARTITION:
        partition_def = args.partition_def or str(ROOT / "build" / PARTITION / "placed.def")
        try:
            partition = read_def(partition_def)
        except Cannot as problem:
            report.cannot("utilization", str(problem))
        if partition and core and notch:
            try:
                check_utilization(report, design, partition, masters, core, notch)
            except Cannot as problem:
                report.cannot("utilization", str(problem))
        try:
            check_pads(report, design, masters, args.manual)
        except Cannot as problem:
            report.cannot("pads", str(problem))

    check_macros(report, design, masters, core, notch)
    memories = {name: c for name, c in design["components"].items() if c["placed"]}
    if level == PARTITION:
        group = {n: c for n, c in memories.items() if c["master"] in (RUN_LIST, TRACK_STATE)}
        check_rows_of_memories(report, design, masters, [("run lists and track-state memories", group, (RUN_LIST, TRACK_STATE), False)], core)
    else:
        group = {n: c for n, c in memories.items() if c["master"] == CAL_BANK}
        check_rows_of_memories(report, design, masters, [("calibration banks", group, None, True)], core)
    check_layers(report, design, settings)

    if level != PARTITION and partition is not None:
        partition_segments = check_scan(Report(PARTITION, {}, quiet=True), partition, masters, PARTITION)
    check_scan(report, design, masters, level, partition_segments)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
