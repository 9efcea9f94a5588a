#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SUPPLY_ROLES = {
    "VDD": "core supply",
    "VSS": "core ground",
    "IOVDD": "I/O supply",
    "IOVSS": "I/O ground",
}
TEST_ROLES = {
    "test_mode": "test mode select",
    "scan_en": "scan shift enable",
    "rst_n": "reset of every register, synchronizers bypassed",
}
SIDES = ("west", "north", "south", "east")


class PinoutError(Exception):
    pass


def section(text, name):
    match = re.search(r"^%s\b.*?$(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        raise PinoutError("DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise PinoutError("DEF has no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orient)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        header = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not header:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            if place.group(3) != "N":
                raise PinoutError("pin %s is placed in %s, only N is read" % (header.group(1), place.group(3)))
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x + int(x1)) / scale, (y + int(y1)) / scale,
                               (x + int(x2)) / scale, (y + int(y2)) / scale))
        pins[header.group(1)] = {
            "net": header.group(2),
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "",
            "shapes": shapes,
        }

    pad_nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))+)", section(text, name), re.M):
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
                if pin == "pad" and inst not in ("PIN", "*"):
                    pad_nets[inst] = match.group(1)
    return die, components, pins, pad_nets, hashlib.sha256(text.encode()).hexdigest()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    pads = {}
    for master, inst, body in re.findall(r"\b(sg13g2_IOPad\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        net = re.search(r"\.pad\(\s*(\\\S+\s|[^\s)]+)\s*\)", body)
        pads[inst.lstrip("\\")] = (master, net.group(1).strip().lstrip("\\") if net else None)
    return pads


def read_bond_size(path):
    with open(path) as handle:
        match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", handle.read())
    if not match:
        raise PinoutError("no SIZE in %s" % path)
    return float(match.group(1)), float(match.group(2))


def read_sdc_value(path, command, target):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*%s\s+([\d.]+)\s+\[%s\]" % (command, target), line)
            if match:
                return float(match.group(1))
    raise PinoutError("%s has no '%s ... [%s]'" % (path, command, target))


def read_scan_chains(spec_path, settings_path):
    with open(spec_path) as handle:
        text = handle.read()
    scan = re.search(r"^Scan\n=+\n(.*?)^\S[^\n]*\n=+\n", text, re.M | re.S)
    if not scan:
        raise PinoutError("%s has no section Scan" % spec_path)
    chains = []
    for match in re.finditer(r"^(\d+)\s+``(\w+)``\s+``(\S+?)``\s+``(\S+?)``", scan.group(1), re.M):
        chains.append((int(match.group(1)), match.group(2), match.group(3), match.group(4)))
    if not chains or [chain[0] for chain in chains] != list(range(len(chains))):
        raise PinoutError("the chain table of section Scan is not read as chains 0 to N")

    with open(settings_path) as handle:
        settings = handle.read()
    inputs = re.search(r"^set scan_inputs \{(.*?)\}", settings, re.M)
    if not inputs or inputs.group(1).split() != [chain[2] for chain in chains]:
        raise PinoutError("scan inputs of %s differ from section Scan of %s" % (settings_path, spec_path))
    return chains


def test_roles(chains):
    roles = dict(TEST_ROLES)
    clocks = {}
    for number, clock, scan_in, scan_out in chains:
        roles[scan_in] = "scan input, chain %d" % number
        roles[scan_out] = "scan output, chain %d" % number
        clocks.setdefault(clock, []).append(number)
    for clock, numbers in clocks.items():
        if len(numbers) == 1:
            roles[clock] = "shift clock, chain %d" % numbers[0]
        else:
            roles[clock] = "shift clock, chains %d to %d" % (numbers[0], numbers[-1])
    return roles


def match_pads(components, pins, pad_nets, netlist, bond_size, die):
    errors = []
    pads = []
    bonds = {name for name, (master, *_) in components.items() if master == "bondpad_70x70"}
    matched_pins = set()
    for name, (master, *_) in sorted(components.items()):
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = "IO_BOND_" + name
        if bond not in components:
            errors.append("%s: no bond pad %s" % (name, bond))
            continue
        bonds.discard(bond)
        _, x, y, orient = components[bond]
        width, height = bond_size if orient in ("N", "S", "FN", "FS") else bond_size[::-1]
        box = (x, y, x + width, y + height)
        centre = (round(x + width / 2, 3), round(y + height / 2, 3))

        signal = pad_nets.get(bond)
        if signal is None:
            errors.append("%s: bond pad %s is on no net" % (name, bond))
            continue
        if master in SUPPLY_NETS:
            if SUPPLY_NETS[master] != signal:
                errors.append("%s: %s pad with its bond pad on %s" % (name, master, signal))
                continue
        else:
            if pad_nets.get(name) != signal:
                errors.append("%s: pad pin on %s, bond pad on %s" % (name, pad_nets.get(name), signal))
                continue
            if netlist.get(name) != (master, signal):
                errors.append("%s: the netlist has %s, the DEF %s" % (name, netlist.get(name), (master, signal)))
                continue
        pin = pins.get(signal)
        if pin is None:
            errors.append("%s: no pin %s" % (name, signal))
            continue
        if not any(all(abs(a - b) < 1e-3 for a, b in zip(shape[1:], box)) for shape in pin["shapes"]):
            errors.append("%s: pin %s has no shape on the bond pad at %s" % (name, signal, centre))
            continue
        if master.startswith("sg13g2_IOPadIn") and pin["direction"] != "INPUT" or \
                master.startswith("sg13g2_IOPadOut") and pin["direction"] != "OUTPUT":
            errors.append("%s: %s pad on %s pin %s" % (name, master, pin["direction"].lower(), signal))
            continue
        matched_pins.add(signal)

        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                     "south": centre[1] - die[1], "north": die[3] - centre[1]}
        side = min(distances, key=distances.get)
        pads.append({"name": name, "master": master, "signal": signal, "centre": centre, "side": side,
                     "direction": pin["direction"], "use": pin["use"]})

    placed = {name for name, (master, *_) in components.items() if master.startswith("sg13g2_IOPad")}
    for name in sorted(set(netlist) - placed):
        errors.append("%s: in the netlist, not placed in the DEF" % name)
    for bond in sorted(bonds):
        errors.append("%s: bond pad without a pad cell" % bond)
    for name, pin in sorted(pins.items()):
        if name not in matched_pins and pin["use"] not in ("POWER", "GROUND"):
            errors.append("pin %s: reaches no pad" % name)
    if errors:
        raise PinoutError("%d pads or pins are not matched:\n  %s" % (len(errors), "\n  ".join(errors)))
    return pads


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_pinout(path, run, digest, die, pads, roles, load, transition):
    along = {"west": 1, "east": 1, "north": 0, "south": 0}
    counts = []
    lines = [
        "Generated by scripts/pinout.py from the final DEF of layout run %s (sha256 %s)." % (run, digest[:12]),
        "",
        "======================",
        "Churubusco-BPM pinout",
        "======================",
        "",
        "The die is %g by %g um and carries %d pads, %d of them for signals. Each pad cell of the I/O row"
        % (die[2] - die[0], die[3] - die[1], len(pads), sum(pad["use"] == "SIGNAL" for pad in pads)),
        "has its bond pad between it and the die edge. Bond-pad centres are given in um from the",
        "lower-left corner of the die. Pads are counted along the west and east sides from south to north,",
        "and along the north and south sides from west to east.",
        "",
        "Outputs drive a board load of %g pF and inputs are timed with a transition of %g ns at the pad,"
        % (load, transition),
        "as in the functional constraints. The test-mode column gives the role of a pad while",
        "``test_mode`` is high. A pad with no entry there keeps its functional role.",
        "",
    ]
    for side in SIDES:
        side_pads = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["centre"][along[side]])
        rows = []
        for position, pad in enumerate(side_pads, 1):
            if pad["use"] == "SIGNAL":
                direction = {"INPUT": "in", "OUTPUT": "out"}[pad["direction"]]
                drive = re.search(r"Out(\d+)mA", pad["master"])
                detail = ("%s mA into %g pF" % (drive.group(1), load)) if drive else ("%g ns transition" % transition)
                role = roles.get(pad["signal"], "")
            else:
                direction = "supply"
                detail = SUPPLY_ROLES[pad["signal"]]
                role = ""
            rows.append([str(position), "%.3f" % pad["centre"][0], "%.3f" % pad["centre"][1],
                         "``%s``" % pad["master"], "``%s``" % pad["signal"], direction, detail, role])
        supplies = sum(pad["use"] != "SIGNAL" for pad in side_pads)
        counts.append([side, str(len(side_pads) - supplies), str(supplies), str(len(side_pads))])
        title = "%s side" % side.capitalize()
        lines += [title, "=" * len(title), ""]
        lines += table(["position", "x (um)", "y (um)", "cell", "signal", "dir", "drive, load or use", "test mode"], rows)
        lines.append("")
    lines += ["Pad count", "=========", ""]
    counts.append(["total", str(sum(int(row[1]) for row in counts)), str(sum(int(row[2]) for row in counts)),
                   str(len(pads))])
    lines += table(["side", "signal pads", "supply pads", "total"], counts)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="pinout of the final layout as a reStructuredText table")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="name of the layout run, printed in the document")
    parser.add_argument("--output", required=True)
    parser.add_argument("--sdc", default=os.path.join(root, "constraints", "func.sdc"))
    parser.add_argument("--spec", default=os.path.join(root, "doc", "specification.rst"))
    parser.add_argument("--settings", default=os.path.join(root, "flow", "settings.tcl"))
    parser.add_argument("--bond-lef", default=os.path.join(platform, "lef", "bondpad_70x70.lef"))
    args = parser.parse_args()

    try:
        die, components, pins, pad_nets, digest = read_def(args.def_path)
        netlist = read_netlist(args.netlist)
        bond_size = read_bond_size(args.bond_lef)
        load = read_sdc_value(args.sdc, "set_load", "all_outputs")
        transition = read_sdc_value(args.sdc, "set_input_transition", "all_inputs")
        roles = test_roles(read_scan_chains(args.spec, args.settings))
        pads = match_pads(components, pins, pad_nets, netlist, bond_size, die)
    except (OSError, PinoutError) as error:
        print("pinout: %s" % error, file=sys.stderr)
        return 1
    write_pinout(args.output, args.run, digest, die, pads, roles, load, transition)
    print("pinout: %d pads, %d signal pins, written to %s" % (
        len(pads), sum(pad["use"] == "SIGNAL" for pad in pads), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
