#!/usr/bin/env python3
"""Share of flip-flops whose clock passes an integrated clock gate, on a flat gate-level netlist."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
SELECT_PINS = {"S", "S0", "S1"}
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
DEFAULT_LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{KIT}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
]


class CheckError(Exception):
    pass


def is_spare(instance):
    return instance.startswith("spare_")


def is_tie(cell):
    inputs = [pin for pin in cell.pins.values() if pin["direction"] == "input"]
    outputs = [pin for pin in cell.pins.values() if pin["direction"] == "output"]
    return not inputs and bool(outputs) and all(pin["function"] in ("0", "1") for pin in outputs)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "logic"


def liberty_cells(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    pin_names = None
    for match in re.finditer(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n{}]*)\s*;?|\}', text):
        if match.group(1):
            group = match.group(1)
            argument = match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[cell.name] = cell
            elif cell is not None and group in ("pin", "bus") and stack[-2] == "cell":
                pin_names = [name.strip().strip('"') for name in argument.split(",")]
                for name in pin_names:
                    cell.pins[name] = {"direction": None, "clock": False, "function": None}
            elif cell is not None and group in ("ff", "ff_bank") and stack[-2] == "cell":
                if cell.kind == "logic":
                    cell.kind = "flop"
            elif cell is not None and group in ("latch", "latch_bank") and stack[-2] == "cell":
                if cell.kind == "logic":
                    cell.kind = "latch"
            elif cell is not None and group == "memory" and stack[-2] == "cell":
                if cell.kind == "logic":
                    cell.kind = "macro"
        elif match.group(3):
            if cell is None:
                continue
            key, value = match.group(3), match.group(4).strip().strip('"')
            if len(stack) == 2:
                if key == "clock_gating_integrated_cell":
                    cell.kind = "gate"
                elif key == "is_macro_cell" and value == "true" and cell.kind == "logic":
                    cell.kind = "macro"
                elif key == "pad_cell" and value == "true" and cell.kind == "logic":
                    cell.kind = "pad"
            elif len(stack) == 3 and stack[-1] in ("pin", "bus") and pin_names:
                for name in pin_names:
                    if key == "direction":
                        cell.pins[name]["direction"] = value
                    elif key == "clock" and value == "true":
                        cell.pins[name]["clock"] = True
                    elif key == "function":
                        cell.pins[name]["function"] = value
        else:
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group in ("pin", "bus"):
                pin_names = None
    if not cells:
        raise CheckError(f"{path}: no cells read")
    for cell in cells.values():
        if cell.kind == "logic" and any(pin["clock"] for pin in cell.pins.values()):
            cell.kind = "clocked"
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}


def parse_netlist(path):
    stream = list(tokens(path))
    position = 0
    netlist = Netlist()
    modules = 0

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < len(stream) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            context = " ".join(t[1] for t in stream[max(0, position - 8):position + 4])
            raise CheckError(f"{path}: expected {value or kind}, found '{token[1]}' near: {context}")
        position += 1
        return token

    def range_bits():
        take("mark", "[")
        high = int(take("number")[1])
        take("mark", ":")
        low = int(take("number")[1])
        take("mark", "]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def net_reference():
        token = peek()
        if token[0] == "number":
            take()
            return ["const:" + token[1]]
        if token == ("mark", "{"):
            take()
            bits = []
            while True:
                bits.extend(net_reference())
                if peek() == ("mark", ","):
                    take()
                    continue
                take("mark", "}")
                return bits
        name = take("name")[1]
        if peek() == ("mark", "["):
            if peek(2) == ("mark", ":"):
                return [f"{name}[{bit}]" for bit in range_bits()]
            take()
            index = take("number")[1]
            take("mark", "]")
            return [f"{name}[{index}]"]
        if name in declared_buses:
            return [f"{name}[{bit}]" for bit in declared_buses[name]]
        return [name]

    declared_buses = {}
    while peek()[0] != "end":
        token = peek()
        if token == ("name", "module"):
            modules += 1
            if modules > 1:
                raise CheckError(f"{path}: more than one module; flatten the netlist first")
            while take()[1] != ";":
                pass
        elif token == ("name", "endmodule"):
            take()
        elif token[1] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            direction = take()[1]
            bits = range_bits() if peek() == ("mark", "[") else None
            while True:
                name = take("name")[1]
                if bits is not None:
                    declared_buses[name] = bits
                if direction in ("input", "output", "inout"):
                    for net in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                        netlist.ports[net] = direction
                if peek() == ("mark", ","):
                    take()
                    continue
                take("mark", ";")
                break
        elif token == ("name", "assign"):
            take()
            left = net_reference()
            take("mark", "=")
            right = net_reference()
            take("mark", ";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for index, (target, source) in enumerate(zip(left, right)):
                netlist.instances[f"assign:{target}"] = ("<assign>", {"Y": [target], "A": [source]})
        elif token[0] == "name":
            cell = take()[1]
            if peek() == ("mark", "#"):
                raise CheckError(f"{path}: parameterised instance of {cell}")
            instance = take("name")[1]
            take("mark", "(")
            pins = {}
            while peek() != ("mark", ")"):
                take("mark", ".")
                pin = take("name")[1]
                take("mark", "(")
                pins[pin] = net_reference() if peek() != ("mark", ")") else []
                take("mark", ")")
                if peek() == ("mark", ","):
                    take()
            take("mark", ")")
            take("mark", ";")
            netlist.instances[instance] = (cell, pins)
        else:
            raise CheckError(f"{path}: cannot read statement starting '{token[1]}'")
    if modules != 1:
        raise CheckError(f"{path}: no module found")
    return netlist


# tracing

def measure(netlist, cells):
    unknown = Counter(cell for cell, _ in netlist.instances.values()
                      if cell != "<assign>" and cell not in cells)
    if unknown:
        listing = ", ".join(f"{name} ({count})" for name, count in unknown.most_common())
        raise CheckError(f"cell types without a Liberty model, any of which may be a register: {listing}")
    clocked = Counter(cell for cell, _ in netlist.instances.values()
                      if cell != "<assign>" and cells[cell].kind == "clocked")
    if clocked:
        listing = ", ".join(f"{name} ({count})" for name, count in clocked.most_common())
        raise CheckError(f"cell types with a clock pin but no flip-flop, latch or memory model: {listing}")

    drivers = {}
    for instance, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if cell == "<assign>":
                output = pin == "Y"
            else:
                if pin not in cells[cell].pins:
                    raise CheckError(f"{instance}: pin {pin} is not on {cell}")
                output = cells[cell].pins[pin]["direction"] in ("output", "inout")
            if not output:
                continue
            for net in nets:
                if net.startswith("const:"):
                    continue
                if net in drivers and drivers[net][0] != instance:
                    raise CheckError(f"net {net} has two drivers, {drivers[net][0]} and {instance}")
                drivers[net] = (instance, pin)

    memo = {}
    through = Counter()

    # every path from a net back to its sources: (all paths gated, source names)
    def trace(net, depth):
        if net in memo:
            if memo[net] is None:
                raise CheckError(f"combinational loop in a clock path at {net}")
            return memo[net]
        if depth > 200:
            raise CheckError(f"clock path deeper than 200 cells at {net}")
        memo[net] = None
        if net.startswith("const:"):
            result = (False, {"constant"})
        elif net in netlist.ports and netlist.ports[net] != "output" and net not in drivers:
            result = (False, {net})
        elif net not in drivers:
            raise CheckError(f"clock net {net} has no driver")
        else:
            instance, pin = drivers[net]
            cell, pins = netlist.instances[instance]
            kind = "logic" if cell == "<assign>" else cells[cell].kind
            if kind == "gate":
                result = (True, {instance})
            elif kind in ("flop", "latch", "macro"):
                result = (False, {instance})
            else:
                if cell == "<assign>":
                    inputs = ["A"]
                else:
                    inputs = [name for name, info in cells[cell].pins.items()
                              if info["direction"] == "input" and name in pins and name not in SELECT_PINS]
                if not inputs:
                    result = (False, {instance})
                else:
                    gated, roots = True, set()
                    for name in inputs:
                        for source in pins[name]:
                            source_gated, source_roots = trace(source, depth + 1)
                            gated = gated and source_gated
                            roots |= source_roots
                    result = (gated, roots)
                through[cell] += 1
        memo[net] = result
        return result

    flops = {}
    spare_clocks = {}
    latches = 0
    macros = 0
    for instance, (cell, pins) in netlist.instances.items():
        if cell == "<assign>":
            continue
        kind = cells[cell].kind
        if kind == "latch":
            latches += 1
        if kind == "macro":
            macros += 1
        if kind != "flop":
            continue
        clock_pins = [name for name, info in cells[cell].pins.items() if info["clock"]]
        if len(clock_pins) != 1 or clock_pins[0] not in pins or len(pins[clock_pins[0]]) != 1:
            raise CheckError(f"{instance} ({cell}): no single connected clock pin")
        if is_spare(instance):
            spare_clocks[instance] = pins[clock_pins[0]][0]
        else:
            flops[instance] = trace(pins[clock_pins[0]][0], 0)

    # spares, traced after the count of clock path cells is taken
    counted = Counter(through)
    loose = {}
    for instance, net in spare_clocks.items():
        _, roots = trace(net, 0)
        ties = {root for root in roots if root == "constant"
                or (root in netlist.instances and netlist.instances[root][0] != "<assign>"
                    and is_tie(cells[netlist.instances[root][0]]))}
        if ties != roots:
            loose[instance] = roots - ties
    through.clear()
    through.update(counted)
    return flops, spare_clocks, loose, latches, macros, through


def group_of(instance):
    parts = instance.split(".")
    return ".".join(parts[:3]) if len(parts) > 3 else ".".join(parts[:-1]) or "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file (repeatable); default: the kit's typical views")
    parser.add_argument("--min-share", type=float, default=0.85)
    parser.add_argument("--list", help="write every flop with its verdict to this file")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty or DEFAULT_LIBERTY:
            cells.update(liberty_cells(path))
        for name in GATE_CELLS:
            if cells.get(name) is None or cells[name].kind != "gate":
                raise CheckError(f"{name} is not read as a clock gate from the Liberty files")
        netlist = parse_netlist(args.netlist)
        flops, spares, loose, latches, macros, through = measure(netlist, cells)
    except (CheckError, OSError) as error:
        print(f"gated share: FAIL ({error})")
        return 1

    # A spare whose clock is not tied off would be a working register hidden from the count.
    if loose:
        for instance, roots in sorted(loose.items())[:5]:
            print(f"spare flip-flop {instance} is clocked from {', '.join(sorted(roots)[:3])}, not from a tie cell")
        print(f"gated share: FAIL ({len(loose)} of {len(spares)} spare flip-flops are not tied off)")
        return 1

    if not flops:
        print(f"gated share: FAIL (no flip-flops found in {args.netlist})")
        return 1

    gated = sum(1 for is_gated, _ in flops.values() if is_gated)
    share = gated / len(flops)
    print(f"netlist {args.netlist}")
    print(f"flip-flops {len(flops)}, behind a clock gate {gated}, share {100 * share:.2f}% (limit {100 * args.min_share:.0f}%)")
    print(f"spare flip-flops left out {len(spares)}")
    if latches:
        print(f"latches outside clock gates {latches} (not counted)")
    if macros:
        print(f"memory macros {macros} (not counted)")
    print("clock path cells passed (distinct nets): " + ", ".join(f"{cell} {count}" for cell, count in through.most_common()))

    ungated = defaultdict(list)
    for instance, (is_gated, roots) in flops.items():
        if not is_gated:
            ungated[group_of(instance)].append(roots)
    if ungated:
        print("ungated flip-flops by unit:")
        for group, entries in sorted(ungated.items(), key=lambda item: -len(item[1])):
            sources = sorted(set().union(*entries))
            shown = ", ".join(sources[:3]) + (" ..." if len(sources) > 3 else "")
            print(f"  {len(entries):6d}  {group}  (from {shown})")

    if args.list:
        with open(args.list, "w") as listing:
            for instance, (is_gated, roots) in sorted(flops.items()):
                listing.write(f"{'gated' if is_gated else 'ungated'}\t{instance}\t{' '.join(sorted(roots))}\n")

    if share < args.min_share:
        print("gated share: FAIL")
        return 1
    print("gated share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
