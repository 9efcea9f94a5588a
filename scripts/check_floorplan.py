#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                    "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}
ALLOWED_ORIENTATIONS = {"R0", "MX", "R180", "MY"}
SIDES = ("west", "north", "south", "east")
SPARE_SHARE = (0.01, 0.02)
SPARE_NAME = re.compile(r"^spare_([a-z_]+?)_(\d+)_(.+)$")


class CheckError(Exception):
    pass


# settings

def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index
            while index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            if depth:
                raise CheckError("settings: unbalanced braces")
            words.append(text[start + 1:index - 1])
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 1
        words.append(text[start:index])
    return words


def substitute(text, values):
    def variable(match):
        name = match.group(1)
        if name.startswith("::env("):
            key = name[6:-1]
            if key not in os.environ:
                raise CheckError(f"settings: environment variable {key} is not set")
            return os.environ[key]
        if name not in values:
            raise CheckError(f"settings: ${name} is used before it is set")
        return values[name]
    return re.sub(r"\$(::env\(\w+\)|\w+)", variable, text)


def read_settings(path):
    values = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    statement = ""
    for number, line in enumerate(lines, 1):
        if not statement and (not line.strip() or line.lstrip().startswith("#")):
            continue
        statement += line.rstrip("\\") + " "
        if line.endswith("\\") or statement.count("{") > statement.count("}") \
                or statement.count("[") > statement.count("]"):
            continue
        match = re.match(r"\s*set\s+([\w:]+(?:\(\w+\))?)\s+(.*)$", statement, re.S)
        statement_text, statement = statement, ""
        if not match:
            raise CheckError(f"settings: line {number} is not a plain set: {statement_text.strip()[:60]}")
        name, value = match.group(1), match.group(2).strip()
        if value.startswith("[") and value.endswith("]"):
            inner = tcl_words(value[1:-1])
            if inner[:1] == ["list"]:
                value = " ".join(substitute(word, values) for word in inner[1:])
            elif inner[:2] == ["dict", "create"]:
                value = " ".join(inner[2:])
            else:
                raise CheckError(f"settings: line {number} has a command that this check can't read")
        elif value.startswith("{"):
            value = tcl_words(value)[0]
        else:
            value = substitute(value, values)
        values[name] = value
    return values


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"settings: {name} is not set")
    return settings[name]


# LEF and DEF

def read_lef_masters(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"LEF: {path} not found")
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set(), "supplies": set()}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] in ("OUTPUT", "INPUT"):
                    masters[name][words[1].lower() + "s"].add(pin)
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[name]["supplies"].add(pin)
    return masters


def read_def(path, row_height):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "layer_blockages": defaultdict(list), "special_wires": [], "wires": []}
    if not os.path.exists(path):
        raise CheckError(f"DEF: {path} not found")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError(f"DEF: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, rows, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, (x + columns * step_x) / scale, y / scale + rows * row_height))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            layout["components"][name] = (master, None, None, None)

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            layout["pins"][match.group(1)] = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None

    for entry in section("BLOCKAGES").split(";"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(int(value) / scale for value in rect.groups())
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        if layer:
            layout["layer_blockages"][layer.group(1)].append(box)
        elif re.search(r"-\s+PLACEMENT", entry):
            layout["blockages"].append(box)

    point = r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"
    for kind, key in (("SPECIALNETS", "special_wires"), ("NETS", "wires")):
        for entry in section(kind).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            net = head.group(1)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            layout["nets"].setdefault(net, []).extend(connections)
            for segment in re.finditer(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW)\s+(\S+)\s+(\d+)?\s*(?:\+ SHAPE \S+\s+)?((?:" + point + r"\s*)+)", entry):
                layer, width = segment.group(1), int(segment.group(2) or 0) / scale
                points = []
                for x, y in re.findall(point, segment.group(3)):
                    previous = points[-1] if points else (0.0, 0.0)
                    points.append((previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale))
                layout[key].append((net, layer, width, points))
    return layout


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def segment_box(points, width):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    half = width / 2
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


# checks

def core_of(layout):
    if not layout["rows"]:
        raise CheckError("DEF: no rows")
    return (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[3] for row in layout["rows"]))


def check(settings, layout, masters, failures, notes):
    die = layout["die"]
    core = core_of(layout)
    components = layout["components"]
    unknown = {master for master, *_ in components.values() if master not in masters}
    if unknown:
        raise CheckError(f"DEF: masters without LEF: {', '.join(sorted(unknown)[:5])}")

    # keep-out
    if len(layout["blockages"]) != 1:
        failures.append(f"keep-out: {len(layout['blockages'])} placement blockages, expected 1")
        return
    keepout = layout["blockages"][0]
    width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
    quarter = (core[2] - core[0]) * float(setting(settings, "keepout_fraction"))
    if abs(width - quarter) > 2 or abs(height - quarter) > 4:
        failures.append(f"keep-out: {width:.2f} x {height:.2f} um, expected about {quarter:.2f} on a side")
    if abs(keepout[2] - core[2]) > 0.01 or abs(keepout[1] - core[1]) > 0.01:
        failures.append("keep-out: not in the core's south-east corner")
    for layer in tcl_words(setting(settings, "keepout_layers")):
        if not any(box == keepout for box in layout["layer_blockages"].get(layer, [])):
            failures.append(f"keep-out: no routing blockage on {layer}")
    inside = [name for name, (master, x, y, orient) in components.items()
              if x is not None and masters[master]["class"] != "COVER"
              and overlaps(component_box(masters[master], x, y, orient), keepout)]
    if inside:
        failures.append(f"keep-out: {len(inside)} instances inside, for example {inside[0]}")
    rows_inside = [row for row in layout["rows"] if overlaps(row, keepout)]
    if rows_inside:
        failures.append(f"keep-out: {len(rows_inside)} rows reach into it")
    low_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "TopVia1"}
    for key, kind in (("wires", "signal"), ("special_wires", "supply")):
        crossing = [net for net, layer, wire_width, points in layout[key]
                    if (layer in low_layers or layer.lower().startswith("via")) and not layer.lower().startswith("via5")
                    and "TopMetal" not in layer and overlaps(segment_box(points, wire_width), keepout)]
        if crossing:
            failures.append(f"keep-out: {kind} wiring below TopMetal1 on {len(crossing)} segments, for example {crossing[0]}")

    # utilization
    cell_area = macro_area = 0.0
    for master, *_ in components.values():
        kind = masters[master]["class"]
        if kind.startswith("PAD") or kind == "COVER":
            continue
        area = masters[master]["size"][0] * masters[master]["size"][1]
        if kind == "BLOCK":
            macro_area += area
        elif kind == "CORE" and not re.search(r"fill|decap|tap", master):
            cell_area += area
    free = (core[2] - core[0]) * (core[3] - core[1]) - width * height
    utilization = (cell_area + macro_area) / free
    notes.append(f"utilization {100 * utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                 f"core less keep-out {free:.0f} um2)")
    if utilization > float(setting(settings, "utilization_max")):
        failures.append(f"utilization: {100 * utilization:.2f}% is over {100 * float(settings['utilization_max']):.0f}%")

    # macros
    allowed = set(setting(settings, "macro_orientations").split())
    if not allowed <= ALLOWED_ORIENTATIONS:
        failures.append(f"macros: settings allow {' '.join(sorted(allowed - ALLOWED_ORIENTATIONS))}")
    for name, (master, x, y, orient) in components.items():
        if masters[master]["class"] != "BLOCK":
            continue
        if x is None:
            failures.append(f"macros: {name} is not placed")
            continue
        if DEF_ORIENTATIONS.get(orient) not in ALLOWED_ORIENTATIONS:
            failures.append(f"macros: {name} is placed {DEF_ORIENTATIONS.get(orient, orient)}")
        box = component_box(masters[master], x, y, orient)
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            failures.append(f"macros: {name} is not inside the core")
        if overlaps(box, keepout):
            failures.append(f"macros: {name} overlaps the keep-out")

    # pad sides
    pad_of_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance in components and masters[components[instance][0]]["class"].startswith("PAD") and pin == "pad":
                pad_of_net[net] = instance
    port_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net

    def side_of(x, y):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def pad_side(name):
        master, x, y, orient = components[name]
        if x is None:
            return "unplaced"
        box = component_box(masters[master], x, y, orient)
        return side_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    supplies = dict(zip(*[iter(setting(settings, "supply_masters").split())] * 2))
    for side in SIDES:
        counts = defaultdict(int)
        for token in setting(settings, f"pad_order({side})").split():
            if token in supplies:
                counts[supplies[token]] += 1
                continue
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", token)
            ports = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)] if bus else [token]
            for port in ports:
                net = port_net.get(port)
                pad = pad_of_net.get(net)
                if pad is None:
                    failures.append(f"pads: port {port} reaches no pad")
                    continue
                found = pad_side(pad)
                if found != side:
                    failures.append(f"pads: {port} is on the {found} side, expected {side}")
                pin_place = layout["pins"].get(port)
                if pin_place and side_of(*pin_place) != side:
                    failures.append(f"pads: pin {port} is on the {side_of(*pin_place)} side, expected {side}")
        for master, count in counts.items():
            placed = sum(1 for name, (component_master, *_) in components.items()
                         if component_master == master and pad_side(name) == side)
            if placed != count:
                failures.append(f"pads: {placed} {master} on the {side} side, expected {count}")

    # routing layers
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    signal_top = setting(settings, "signal_layer_max")
    supply_top = setting(settings, "supply_layer_max")
    if signal_top not in order or order.index(signal_top) > order.index("Metal5"):
        failures.append(f"routing: signals may reach {signal_top}, above Metal5")
    if supply_top not in order or order.index(supply_top) > order.index("TopMetal2"):
        failures.append(f"routing: supplies may reach {supply_top}, above TopMetal2")
    high = [net for net, layer, *_ in layout["wires"] if layer in ("TopMetal1", "TopMetal2")]
    if high:
        failures.append(f"routing: {len(high)} signal segments above Metal5, for example {high[0]}")

    # scan chains
    scan_masters = set(setting(settings, "scan_map").split()[1::2])
    flops = {name: master for name, (master, *_) in components.items() if master in scan_masters}
    if not flops:
        failures.append("scan: no scan registers")
        return
    driver = {}
    scan_in = {}
    instance_inputs = defaultdict(list)
    pin_nets = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance in flops and pin == "SCD":
                scan_in[instance] = net
            if instance not in components:
                continue
            pin_nets[instance, pin] = net
            if pin in masters[components[instance][0]]["outputs"]:
                driver[net] = instance
            if pin in masters[components[instance][0]]["inputs"]:
                instance_inputs[instance].append(net)

    # the pad that a net comes from through buffers and inverters
    enable_pad = f"u_pad_{setting(settings, 'scan_enable_port')}.u_cell"

    def enable_root(net):
        for _ in range(40):
            instance = driver.get(net)
            if instance is None or instance == enable_pad or len(instance_inputs[instance]) != 1:
                return instance
            net = instance_inputs[instance][0]
        return None

    # Repair may have put buffers between a register and the next scan input, and a long hop starts
    # with a gate that the scan enable opens.
    hop_gate = setting(settings, "scan_hop_gate")
    bad_hops = set()

    def source_register(net):
        for _ in range(20):
            instance = driver.get(net)
            if instance in flops or instance is None:
                return instance
            if components[instance][0] == hop_gate and instance.startswith("scan_hop_"):
                if enable_root(pin_nets.get((instance, "B"))) != enable_pad:
                    bad_hops.add(instance)
                    return instance
                net = pin_nets.get((instance, "A"))
                continue
            if len(instance_inputs[instance]) != 1:
                return instance
            net = instance_inputs[instance][0]
        return None

    sources = {name: source_register(net) for name, net in scan_in.items()}
    open_inputs = [name for name in flops if name not in scan_in]
    if open_inputs:
        failures.append(f"scan: {len(open_inputs)} registers have no scan input, for example {open_inputs[0]}")
    heads = [name for name, source in sources.items() if source not in flops]
    followers = defaultdict(list)
    for name, source in sources.items():
        if source in flops:
            followers[source].append(name)
    branched = [name for name, after in followers.items() if len(after) > 1]
    if branched:
        failures.append(f"scan: {len(branched)} registers feed more than one scan input, for example {branched[0]}")
    lengths = []
    first_stage = setting(settings, "sync_first_stage").replace("*", ".*")
    for head in heads:
        length, current = 1, head
        while followers.get(current) and length <= len(flops):
            current = followers[current][0]
            length += 1
        lengths.append(length)
        if re.fullmatch(first_stage, current):
            failures.append(f"scan: the chain from {head} ends on the synchronizer stage {current}")
    tails = set()
    for pattern in setting(settings, "scan_out_cells").split():
        hooks = [name for name in components if re.fullmatch(pattern.replace("*", ".*"), name)]
        if len(hooks) != 1:
            failures.append(f"scan: {pattern} matches {len(hooks)} scan-out buffers")
            continue
        hook_inputs = instance_inputs[hooks[0]]
        tail = source_register(hook_inputs[0]) if hook_inputs else None
        if tail not in flops:
            failures.append(f"scan: {hooks[0]} is not driven by a chain")
        tails.add(tail)
    if bad_hops:
        failures.append(f"scan: {len(bad_hops)} hop gates are not opened by {enable_pad}, for example {sorted(bad_hops)[0]}")
    expected = int(setting(settings, "scan_chains"))
    notes.append(f"scan: {len(heads)} chains of {', '.join(str(length) for length in sorted(lengths))} registers")
    if len(heads) != expected:
        failures.append(f"scan: {len(heads)} chains, expected {expected}")
    if sum(lengths) != len(flops):
        failures.append(f"scan: chains hold {sum(lengths)} of {len(flops)} scan registers")


def check_spares(settings, layout, masters, failures, notes):
    core = core_of(layout)
    components = layout["components"]
    mix = tcl_words(setting(settings, "spare_mix"))
    tie_low, tie_high = setting(settings, "spare_tie_low"), setting(settings, "spare_tie_high")
    ties_low, ties_high = int(setting(settings, "spare_ties_low")), int(setting(settings, "spare_ties_high"))
    fanout = int(setting(settings, "spare_tie_fanout"))
    distance_max = float(setting(settings, "spare_distance_max"))
    halo = float(setting(settings, "macro_halo"))
    table = tcl_words(setting(settings, "spare_regions"))
    if not mix or not table or len(table) % 5:
        raise CheckError("settings: spare_mix or spare_regions can't be read")
    planned = {region: int(count) for region, _, _, _, count in zip(*[iter(table)] * 5)}

    # the cells of each island, by name
    expected = {}
    for slot, master in enumerate(mix):
        expected[f"{slot:02d}_{master.removeprefix('sg13g2_')}"] = master
    for tie in range(ties_low):
        expected[f"tie_low_{tie}"] = tie_low
    for tie in range(ties_high):
        expected[f"tie_high_{tie}"] = tie_high
    islands = defaultdict(dict)
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in planned:
            failures.append(f"spares: {name} does not name a region of the plan")
            continue
        islands[match.group(1), int(match.group(2))][match.group(3)] = name

    # islands and their contents
    for region, count in planned.items():
        indices = sorted(index for found, index in islands if found == region)
        cells = sum(len(islands[region, index]) for index in indices)
        notes.append(f"spares: {region} {len(indices)} islands of {count} planned, {cells} cells")
        if indices != list(range(count)):
            missing = sorted(set(range(count)) - set(indices))
            extra = sorted(set(indices) - set(range(count)))
            failures.append(f"spares: {region} has {len(indices)} islands, planned {count}"
                            + (f" (missing {' '.join(map(str, missing))})" if missing else "")
                            + (f" (beyond the plan {' '.join(map(str, extra))})" if extra else ""))
    for (region, index), cells in sorted(islands.items()):
        found = Counter(components[name][0] for name in cells.values())
        wanted = Counter(expected.values())
        if found != wanted:
            counts = [f"{count} {master} too few" for master, count in (wanted - found).items()]
            counts += [f"{count} {master} too many" for master, count in (found - wanted).items()]
            failures.append(f"spares: island {region} {index} has {', '.join(counts)}")
        misnamed = sorted(cells[slot] for slot in cells if expected.get(slot) != components[cells[slot]][0])
        if misnamed:
            failures.append(f"spares: island {region} {index} has {len(misnamed)} cells named against the mix, "
                            f"for example {misnamed[0]}")

    # placement
    spares = [name for cells in islands.values() for name in cells.values()]
    blockages = layout["blockages"]
    macros = []
    for name, (master, x, y, orient) in components.items():
        if masters[master]["class"] == "BLOCK" and x is not None:
            box = component_box(masters[master], x, y, orient)
            macros.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    misplaced = defaultdict(list)
    for name in spares:
        master, x, y, orient = components[name]
        if x is None:
            misplaced["not placed"].append(name)
            continue
        box = component_box(masters[master], x, y, orient)
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            misplaced["outside the core"].append(name)
        if any(overlaps(box, blockage) for blockage in blockages):
            misplaced["in the keep-out"].append(name)
        if any(overlaps(box, grown) for _, grown in macros):
            misplaced["on a macro or its halo"].append(name)
    for reason, names in misplaced.items():
        failures.append(f"spares: {len(names)} cells {reason}, for example {names[0]}")

    # ties and open outputs
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                net_of[instance, pin] = net
    loose = []
    for (region, index), cells in islands.items():
        prefix = f"spare_{region}_{index}_"
        for slot, name in cells.items():
            master = components[name][0]
            info = masters[master]
            if slot.startswith("tie_"):
                net = net_of.get((name, next(iter(info["outputs"]), "")))
                loads = [connection for connection in layout["nets"].get(net, []) if connection[0] != name]
                if len(loads) > fanout:
                    loose.append(f"{name} drives {len(loads)} pins, more than {fanout}")
                foreign = [instance for instance, _ in loads if not instance.startswith(prefix)]
                if foreign:
                    loose.append(f"{name} drives {foreign[0]}, outside its island")
                continue
            for pin in sorted(info["inputs"] - info["supplies"]):
                net = net_of.get((name, pin))
                drivers = [instance for instance, driver_pin in layout["nets"].get(net, [])
                           if instance in components and driver_pin in masters[components[instance][0]]["outputs"]]
                low = "CLK" in info["inputs"]
                tie = drivers[0].removeprefix(prefix) if len(drivers) == 1 and drivers[0].startswith(prefix) else ""
                if not tie.startswith("tie_low_" if low else "tie_"):
                    loose.append(f"{name} {pin} is on {net or 'no net'}, not on a {'low ' if low else ''}tie of its island")
            for pin in sorted(info["outputs"]):
                net = net_of.get((name, pin))
                if net and len(layout["nets"][net]) > 1:
                    loose.append(f"{name} {pin} drives {net}")
    for problem in sorted(loose)[:10]:
        failures.append(f"spares: {problem}")
    if len(loose) > 10:
        failures.append(f"spares: {len(loose) - 10} more tie or output faults")

    # reach from the functional registers
    def centre(name):
        master, x, y, orient = components[name]
        box = component_box(masters[master], x, y, orient)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    flop_masters = {name for name, info in masters.items() if "CLK" in info["inputs"] and "Q" in info["outputs"]}
    registers = [name for name, (master, x, *_) in components.items()
                 if master in flop_masters and x is not None
                 and not name.startswith("spare_") and not name.startswith("scan_head_")]
    if not registers:
        failures.append("spares: no functional registers to measure from")
    by_kind = defaultdict(list)
    for name in spares:
        master = components[name][0]
        if components[name][1] is not None and master in mix:
            by_kind[master].append(centre(name))
    points = [(name, centre(name)) for name in registers]
    for master in dict.fromkeys(mix):
        kind = master.removeprefix("sg13g2_")
        if not by_kind[master]:
            failures.append(f"spares: no placed {kind}")
            continue
        worst, farthest = 0.0, ""
        for name, (x, y) in points:
            nearest = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in by_kind[master])
            if nearest > worst:
                worst, farthest = nearest, name
        notes.append(f"spares: {kind} at most {worst:.1f} um from a register ({farthest})")
        if worst > distance_max:
            failures.append(f"spares: {farthest} is {worst:.1f} um from the nearest {kind}, over {distance_max:.0f} um")

    # share of the standard cells
    standard = sum(1 for master, x, *_ in components.values()
                   if x is not None and masters[master]["class"] == "CORE"
                   and not re.search(r"fill|decap|tap|antenna", master, re.I))
    share = len(spares) / standard if standard else 0.0
    notes.append(f"spares: {len(spares)} cells, {100 * share:.2f}% of {standard} placed standard cells")
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        failures.append(f"spares: {100 * share:.2f}% of the standard cells, outside "
                        f"{100 * SPARE_SHARE[0]:.0f}% to {100 * SPARE_SHARE[1]:.0f}%")


def capture_cost(edge, core, macros, width, height, pad_centre, offset):
    depth = 0.0
    moved = True
    while moved:
        moved = False
        for box in macros:
            if edge in ("west", "east"):
                low = pad_centre - height / 2 + offset
                if low >= box[3] or low + height <= box[1]:
                    continue
                inner = (core[0] + depth, core[0] + depth + width) if edge == "west" else (core[2] - depth - width, core[2] - depth)
                if box[0] < inner[1] and box[2] > inner[0]:
                    depth = box[2] - core[0] if edge == "west" else core[2] - box[0]
                    moved = True
            else:
                low = pad_centre - width / 2 + offset
                if low >= box[2] or low + width <= box[0]:
                    continue
                inner = (core[1] + depth, core[1] + depth + height) if edge == "south" else (core[3] - depth - height, core[3] - depth)
                if box[1] < inner[1] and box[3] > inner[0]:
                    depth = box[3] - core[1] if edge == "south" else core[3] - box[1]
                    moved = True
    return abs(offset) + depth


def check_captures(settings, layout, masters, failures, notes):
    components = layout["components"]
    core = core_of(layout)
    halo = float(setting(settings, "macro_halo"))
    inset = float(setting(settings, "capture_inset"))
    row_height = float(setting(settings, "row_height"))
    shift_max = int(setting(settings, "capture_shift_max")) * row_height
    slack = inset + 4 * row_height
    macros = []
    for master, x, y, orient in components.values():
        if x is not None and masters[master]["class"] == "BLOCK":
            box = component_box(masters[master], x, y, orient)
            macros.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))

    # each capture register at the core edge in line with its pad, or at the nearest place past or
    # beside the macro that faces the pad
    held = 0
    worst = 0.0
    for name, (master, x, y, orient) in sorted(components.items()):
        match = re.match(r"^u_core\.u_capture_(x|y|ref)\.(?:sample\\?\[(\d+)\\?\]|marker)", name)
        if not match or "df" not in master:
            continue
        channel, index = match.groups()
        pad_name = f"u_pad_{channel}_sample_{index}.u_cell" if index else f"u_pad_{channel}_marker.u_cell"
        if pad_name not in components or components[pad_name][1] is None:
            failures.append(f"captures: {name} has no placed pad {pad_name}")
            continue
        if x is None:
            failures.append(f"captures: {name} is not placed")
            continue
        held += 1
        pad_master, pad_x, pad_y, pad_orient = components[pad_name]
        pad = component_box(masters[pad_master], pad_x, pad_y, pad_orient)
        cell = component_box(masters[master], x, y, orient)
        width, height = cell[2] - cell[0], cell[3] - cell[1]
        if pad[2] <= core[0] or pad[0] >= core[2]:
            edge = "west" if pad[2] <= core[0] else "east"
            centre = (pad[1] + pad[3]) / 2
            along = (cell[1] + cell[3]) / 2 - centre
            across = cell[0] - core[0] if edge == "west" else core[2] - cell[2]
        else:
            edge = "south" if pad[3] <= core[1] else "north"
            centre = (pad[0] + pad[2]) / 2
            along = (cell[0] + cell[2]) / 2 - centre
            across = cell[1] - core[1] if edge == "south" else core[3] - cell[3]
        steps = int(shift_max / row_height)
        best = min(capture_cost(edge, core, macros, width, height, centre, step * row_height)
                   for step in range(-steps, steps + 1))
        excess = abs(along) + across - best
        worst = max(worst, excess)
        if abs(along) > shift_max:
            failures.append(f"captures: {name} is {abs(along):.1f} um along the edge from {pad_name}")
        if excess > slack:
            failures.append(f"captures: {name} is {abs(along) + across:.1f} um from the core edge at {pad_name}, "
                            f"{excess:.1f} um more than the nearest free place")
    notes.append(f"captures: {held} capture registers, at most {worst:.1f} um further from their pad than the nearest free place")
    if held != 45:
        failures.append(f"captures: {held} capture registers found, 45 expected")


def component_box(master, x, y, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/layout/3_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    failures, notes = [], []
    try:
        settings = read_settings(arguments.settings)
        lefs = [setting(settings, "tech_lef")] + setting(settings, "cell_lefs").split()
        masters = read_lef_masters(lefs)
        layout = read_def(arguments.def_file, float(setting(settings, "row_height")))
        check(settings, layout, masters, failures, notes)
        check_spares(settings, layout, masters, failures, notes)
        check_captures(settings, layout, masters, failures, notes)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1
    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL: {failure}")
    if failures:
        return 1
    print(f"check_floorplan: PASS ({arguments.def_file})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
