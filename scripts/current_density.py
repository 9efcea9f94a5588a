#!/usr/bin/env python3
"""Current density of each supply segment from the IR solver's current files, against the technology LEF's DC limits."""

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
TECH_LEF = os.path.join(LEF_DIR, "sg13g2_tech.lef")
CELL_LEFS = [os.path.join(LEF_DIR, name) for name in
             ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
SLACK_UM = 0.002
VIA_REACH_UM = 2.0


class CheckError(Exception):
    pass


# technology

def read_tech(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    layers = []
    limits = {}
    kinds = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1(?=\s|\Z)", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        kinds[name] = kind.group(1)
        layers.append(name)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            value = density.group(1).split()
            if len(value) != 1:
                raise CheckError(f"{path}: layer {name} has a DCCURRENTDENSITY table, which this check does not read")
            limits[name] = float(value[0])
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1(?=\s|\Z)", text, re.M | re.S | re.I):
        cuts = []
        for layer_match in re.finditer(r"\bLAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\Z)", match.group(2), re.S):
            if layer_match.group(1) not in kinds:
                continue
            for rect in re.finditer(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", layer_match.group(2)):
                x1, y1, x2, y2 = map(float, rect.groups())
                cuts.append((layer_match.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        if cuts:
            vias[match.group(1)] = cuts
    if not layers:
        raise CheckError(f"{path}: no routing or cut layers")
    return layers, kinds, limits, vias


def read_macros(paths):
    macros = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1(?=\s|\Z)", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1(?=\s|\Z)", body, re.M | re.S):
                shapes = defaultdict(list)
                layer = None
                for item in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;|\b(POLYGON)\b",
                                        pin.group(2)):
                    if item.group(1):
                        layer = item.group(1)
                    elif item.group(6):
                        raise CheckError(f"{path}: pin {pin.group(1)} of {name} has polygons, which this check does not read")
                    else:
                        x1, y1, x2, y2 = map(float, item.groups()[1:5])
                        shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                pins[pin.group(1)] = shapes
            macros[name] = ((float(size.group(1)), float(size.group(2))), pins)
    return macros


def place_box(box, origin, orient, size):
    width, height = size
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moves = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in moves:
        raise CheckError(f"orientation {orient} is not known")
    (a, b), (c, d) = (moves[orient](x, y) for x, y in corners)
    return (origin[0] + min(a, c), origin[1] + min(b, d), origin[0] + max(a, c), origin[1] + max(b, d))


# layout

def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not match:
        return None
    return [statement.strip() for statement in re.split(r";\s*(?=-|\Z)", match.group(1)) if statement.strip()]


def read_layout(path, nets, tech_vias, kinds):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))

    # via masters: cut rectangles relative to the via origin, in um
    masters = {name: list(cuts) for name, cuts in tech_vias.items()}
    for statement in def_statements(text, "VIAS") or []:
        name = statement.split()[1]
        rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?\+\s*CUTSPACING\s+(\d+)\s+(\d+)",
                         statement, re.S)
        if rule:
            width, height = int(rule.group(1)) * scale, int(rule.group(2)) * scale
            cut_layer = rule.group(4)
            spacing_x, spacing_y = int(rule.group(6)) * scale, int(rule.group(7)) * scale
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            if re.search(r"\+\s*(PATTERN|ORIGIN|OFFSET)\b", statement):
                offset = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", statement)
                if re.search(r"\+\s*(PATTERN|OFFSET)\b", statement) or not offset:
                    raise CheckError(f"{path}: via {name} has a cut pattern or offset, which this check does not read")
            span_x = columns * width + (columns - 1) * spacing_x
            span_y = rows * height + (rows - 1) * spacing_y
            origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", statement)
            shift_x, shift_y = (int(origin.group(1)) * scale, int(origin.group(2)) * scale) if origin else (0.0, 0.0)
            cuts = []
            for row in range(rows):
                for column in range(columns):
                    x1 = -span_x / 2 + column * (width + spacing_x) + shift_x
                    y1 = -span_y / 2 + row * (height + spacing_y) + shift_y
                    cuts.append((cut_layer, (x1, y1, x1 + width, y1 + height)))
            enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            if not enclosure:
                raise CheckError(f"{path}: via {name} has no ENCLOSURE")
            bottom_x, bottom_y, top_x, top_y = (int(value) * scale for value in enclosure.groups())
            for metal, grow_x, grow_y in ((rule.group(3), bottom_x, bottom_y), (rule.group(5), top_x, top_y)):
                cuts.append((metal, (-span_x / 2 + shift_x - grow_x, -span_y / 2 + shift_y - grow_y,
                                     span_x / 2 + shift_x + grow_x, span_y / 2 + shift_y + grow_y)))
            masters[name] = cuts
            continue
        cuts = []
        for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if rect.group(1) in kinds:
                x1, y1, x2, y2 = (int(value) * scale for value in rect.groups()[1:])
                cuts.append((rect.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        if re.search(r"\+\s*POLYGON\b", statement):
            raise CheckError(f"{path}: via {name} has polygons, which this check does not read")
        masters[name] = cuts

    components = def_statements(text, "COMPONENTS")
    if components is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    placed = []
    for statement in components:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if match:
            placed.append((match.group(1), match.group(2), (int(match.group(3)) * scale, int(match.group(4)) * scale), match.group(5)))

    statements = def_statements(text, "SPECIALNETS")
    if statements is None:
        raise CheckError(f"{path}: no SPECIALNETS section")
    wires = {net: defaultdict(list) for net in nets}
    vias = {net: [] for net in nets}
    pins = {net: (set(), set()) for net in nets}
    found = set()
    for statement in statements:
        name = statement.split()[1]
        if name not in nets:
            continue
        found.add(name)
        head = re.split(r"\+", statement, maxsplit=1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            (pins[name][0] if instance == "*" else pins[name][1]).add(pin if instance == "*" else (instance, pin))
        if re.search(r"\+\s*POLYGON\b", statement):
            raise CheckError(f"{path}: {name} has polygons, which this check does not read")
        for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x1, y1, x2, y2 = (int(value) * scale for value in rect.groups()[1:])
            wires[name][rect.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        for path_match in re.finditer(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|FIXEDBUMP|PROPERTY|RECT|POLYGON)\b|\Z)",
                                      statement, re.S):
            layer, width = path_match.group(1), int(path_match.group(2)) * scale
            body = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", path_match.group(3))
            x = y = None
            points = []
            for item in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)|(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(-?\d+)\s+(-?\d+))?", body):
                if item.group(1) is not None:
                    x = x if item.group(1) == "*" else int(item.group(1)) * scale
                    y = y if item.group(2) == "*" else int(item.group(2)) * scale
                    if x is None or y is None:
                        raise CheckError(f"{path}: {name} has a path starting with '*'")
                    points.append((x, y))
                    continue
                via = item.group(4)
                if via not in masters:
                    raise CheckError(f"{path}: {name} uses via {via}, which neither the DEF nor the LEF defines")
                repeat_x = int(item.group(5) or 1)
                repeat_y = int(item.group(6) or 1)
                step_x = int(item.group(7) or 0) * scale
                step_y = int(item.group(8) or 0) * scale
                for column in range(repeat_x):
                    for row in range(repeat_y):
                        place_x, place_y = x + column * step_x, y + row * step_y
                        by_layer = defaultdict(list)
                        for via_layer, (x1, y1, x2, y2) in masters[via]:
                            box = (place_x + x1, place_y + y1, place_x + x2, place_y + y2)
                            if kinds[via_layer] == "CUT":
                                by_layer[via_layer].append(box)
                            else:
                                wires[name][via_layer].append(box)
                        for cut_layer, cuts in by_layer.items():
                            vias[name].append((cut_layer, cuts))
            if width > 0:
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = width / 2
                    if x1 != x2 and y1 != y2:
                        raise CheckError(f"{path}: {name} has a diagonal wire on {layer}")
                    wires[name][layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    missing = sorted(set(nets) - found)
    if missing:
        raise CheckError(f"{path}: no special wiring for {', '.join(missing)}")
    return wires, vias, pins, placed


# lookup

class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for i in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for j in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(i, j)].append((box, item))

    def near(self, x, y, radius):
        """Items whose box lies within radius of the point, with their distances."""
        found = {}
        for i in range(int((x - radius) // BIN_UM), int((x + radius) // BIN_UM) + 1):
            for j in range(int((y - radius) // BIN_UM), int((y + radius) // BIN_UM) + 1):
                for box, item in self.bins.get((i, j), []):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= radius:
                        found[id(item)] = (distance, item)
        return list(found.values())

    def at(self, x, y):
        for box, item in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), []):
            if box[0] - SLACK_UM <= x <= box[2] + SLACK_UM and box[1] - SLACK_UM <= y <= box[3] + SLACK_UM:
                yield box, item


def cut_layers_between(layers, kinds, upper, lower):
    if upper not in layers or lower not in layers:
        raise CheckError(f"layer {upper if upper not in layers else lower} is not in the technology LEF")
    first, last = sorted((layers.index(upper), layers.index(lower)))
    between = [name for name in layers[first + 1:last] if kinds[name] == "CUT"]
    if not between:
        raise CheckError(f"no cut layer between {upper} and {lower}")
    return between


def segment_width(index, x0, y0, x1, y1):
    """Width of the widest shape that holds the whole segment, across the segment's direction."""
    widths = []
    for box, _ in index.at(x0, y0):
        if not (box[0] - SLACK_UM <= x1 <= box[2] + SLACK_UM and box[1] - SLACK_UM <= y1 <= box[3] + SLACK_UM):
            continue
        if x0 != x1 and y0 != y1:
            widths.append(min(box[2] - box[0], box[3] - box[1]))
        elif y0 == y1 and x0 != x1:
            widths.append(box[3] - box[1])
        elif x0 == x1 and y0 != y1:
            widths.append(box[2] - box[0])
        else:
            widths.append(min(box[2] - box[0], box[3] - box[1]))
    return max(widths) if widths else None


def pin_width(index, x0, y0, x1, y1):
    """A segment between two pin shapes, of one cell or of two abutting cells, takes the narrower end."""
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        widths = [min(box[2] - box[0], box[3] - box[1]) for box, _ in index.at(x, y)]
        if not widths:
            return None
        ends.append(max(widths))
    return min(ends)


def check_net(net, path, layers, kinds, limits, wires, vias, pins, placed, macros, per_cut):
    wire_index = defaultdict(Index)
    for layer, boxes in wires.items():
        for box in boxes:
            wire_index[layer].add(box, box)
    pin_index = defaultdict(Index)
    global_pins, own_pins = pins
    for instance, master, origin, orient in placed:
        if master not in macros:
            raise CheckError(f"{instance}: cell {master} is in no LEF given")
        size, shapes = macros[master]
        for pin, layers_of_pin in shapes.items():
            if pin in global_pins or (instance, pin) in own_pins:
                for layer, boxes in layers_of_pin.items():
                    for box in boxes:
                        pin_index[layer].add(place_box(box, origin, orient, size), instance)
    inside_cells = [0, 0.0]
    via_index = defaultdict(Index)
    for cut_layer, cuts in vias:
        box = (min(c[0] for c in cuts), min(c[1] for c in cuts), max(c[2] for c in cuts), max(c[3] for c in cuts))
        via_index[cut_layer].add(box, cuts)
    via_currents = {}

    worst = {}
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != 7:
                raise CheckError(f"{path}:{number}: {len(row)} fields")
            try:
                layer0, layer1 = row[0].strip(), row[3].strip()
                x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                raise CheckError(f"{path}:{number}: not a number")
            rows += 1
            milliamps = abs(current) * 1e3

            if layer0 == layer1:
                if layer0 not in limits:
                    raise CheckError(f"{layer0} has no DCCURRENTDENSITY in the technology LEF")
                width = segment_width(wire_index[layer0], x0, y0, x1, y1)
                if width is None:
                    width = segment_width(pin_index[layer0], x0, y0, x1, y1)
                if width is None:
                    width = pin_width(pin_index[layer0], x0, y0, x1, y1)
                if width is None:
                    raise CheckError(f"{path}:{number}: no {net} wire or pin on {layer0} holds the segment "
                                     f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                density, limit, unit, place = milliamps / width, limits[layer0], "mA/um", layer0
            else:
                cut_layers = cut_layers_between(layers, kinds, layer0, layer1)
                if not via_index[cut_layers[0]].near(x0, y0, VIA_REACH_UM) and \
                        any(True for _ in pin_index[layer0].at(x0, y0)) and any(True for _ in pin_index[layer1].at(x0, y0)):
                    # a cell's own connection between two layers of its pin, whose cuts its LEF does not show
                    inside_cells[0] += 1
                    inside_cells[1] = max(inside_cells[1], milliamps)
                    continue
                # The solver may split one via array into several parallel resistors, so the
                # currents are summed per array before they are divided among its cuts.
                for cut_layer in cut_layers:
                    if cut_layer not in limits:
                        raise CheckError(f"{cut_layer} has no DCCURRENTDENSITY in the technology LEF")
                    # The solver's via nodes sit on the metal around the cuts, not always over them.
                    arrays = [entry for x, y in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2))
                              for entry in via_index[cut_layer].near(x, y, VIA_REACH_UM)]
                    if not arrays:
                        raise CheckError(f"{path}:{number}: no {net} via on {cut_layer} near ({x0:g}, {y0:g})")
                    cuts = min(arrays, key=lambda entry: entry[0])[1]
                    entry = via_currents.setdefault(id(cuts), [0.0, cuts, cut_layer, f"({x0:g}, {y0:g})", number])
                    entry[0] += milliamps
                continue

            ratio = density / limit
            if place not in worst or ratio > worst[place][0]:
                worst[place] = (ratio, density, limit, unit, f"({x0:g}, {y0:g})", number)
    if rows == 0:
        raise CheckError(f"{path}: no segments")

    for milliamps, cuts, cut_layer, location, number in via_currents.values():
        if per_cut:
            density, unit = milliamps / len(cuts), "mA/cut"
        else:
            density, unit = milliamps / sum((c[2] - c[0]) * (c[3] - c[1]) for c in cuts), "mA/um2"
        ratio = density / limits[cut_layer]
        if cut_layer not in worst or ratio > worst[cut_layer][0]:
            worst[cut_layer] = (ratio, density, limits[cut_layer], unit, location, number)
    return rows, worst, inside_cells


# grade

def grade_period(design_path, grade, run):
    """The clk period of the grade's design file, checked against the design file that the sign-off run read."""
    with open(design_path) as stream:
        design = json.load(stream)
    periods = [clock.get("period_ns") for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1:
        raise CheckError(f"{design_path} gives no single clk period")
    if run:
        report = os.path.join(run, "report.json")
        if not os.path.exists(report):
            raise CheckError(f"sign-off report {report} not found")
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
        with open(design_path, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        if digest not in inputs.values():
            raise CheckError(f"the sign-off run in {run} did not read {design_path} as it is now")
    return f"clk period {periods[0]:g} ns ({'grade ' + grade if grade else design_path})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", help="sign-off run folder; its ir/NET.current.csv files are read")
    parser.add_argument("--design", required=True, help="the grade's design file, which the sign-off run read")
    parser.add_argument("--grade", help="name of the grade, for the output")
    parser.add_argument("--csv", action="append", default=[], help="NET=FILE, instead of or besides --run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the currents were solved on")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--cell-lef", action="append", help="LEF of the cells, pads and macros (repeatable)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--via-limit-per-cut", action="store_true",
                        help="read a cut layer's limit as mA per cut instead of LEF's mA per square micron")
    args = parser.parse_args()

    try:
        print(grade_period(args.design, args.grade, args.run))
        files = {}
        if args.run:
            for path in glob.glob(os.path.join(args.run, "ir", "*.current.csv")):
                files[os.path.basename(path)[:-len(".current.csv")]] = path
        for entry in args.csv:
            net, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--csv {entry}: expected NET=FILE")
            files[net] = path
        missing = [net for net in args.nets if net not in files or not os.path.exists(files[net])]
        if missing:
            where = os.path.join(args.run, "ir") if args.run else "the --csv arguments"
            raise CheckError(f"no current file for {', '.join(missing)} in {where}")
        layers, kinds, limits, tech_vias = read_tech(args.lef)
        macros = read_macros(args.cell_lef or CELL_LEFS)
        wires, vias, pins, placed = read_layout(args.def_file, args.nets, tech_vias, kinds)
        results = {}
        for net in args.nets:
            results[net] = check_net(net, files[net], layers, kinds, limits, wires[net], vias[net], pins[net],
                                     placed, macros, args.via_limit_per_cut)
    except (CheckError, OSError, ValueError) as error:
        print(f"current density: FAIL ({error})")
        return 1

    overall = None
    print(f"{'net':6s} {'layer':10s} {'worst':>10s} {'limit':>8s} {'unit':7s} {'ratio':>7s}  place (um)")
    for net in args.nets:
        rows, worst, inside_cells = results[net]
        for place in [name for name in layers if name in worst]:
            ratio, density, limit, unit, location, number = worst[place]
            print(f"{net:6s} {place:10s} {density:10.4g} {limit:8g} {unit:7s} {100 * ratio:6.1f}%  {location}")
            if overall is None or ratio > overall[0]:
                overall = (ratio, net, place, location)
        print(f"{net:6s} {rows} segments from {files[net]}")
        if inside_cells[0]:
            print(f"{net:6s} {inside_cells[0]} connections between pin layers inside cells not judged "
                  f"(no cuts in their LEF), at most {inside_cells[1]:.4g} mA")
    ratio, net, place, location = overall
    print(f"worst ratio {100 * ratio:.1f}% of the limit, {net} on {place} at {location}")
    if ratio > 1:
        print("current density: FAIL")
        return 1
    print("current density: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
