#!/usr/bin/env python3
"""Idle, channel-off and full-load standard-cell power split by clock branch and unit."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

# the shared check is imported without leaving a bytecode cache beside the scripts
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_ratio  # noqa: E402
from power_ratio import CheckError, RATIO_WINDOWS, WINDOWS  # noqa: E402

TITLES = {"idle": "idle", "chan_off": "Y off", "chan_off_x": "X off", "full": "full load"}
DISPLAY = ["idle", "chan_off", "chan_off_x", "full"]
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
PAD = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")

BRANCHES = [
    "clk trunk",
    "clk branch gates",
    "clk branch to fine gates",
    "clk fine gates",
    "clk below fine gates",
    "clk below branch gates",
    "clk ungated sinks",
    "sample_clk trunk",
    "sample_clk ungated sinks",
    "sample_clk gates",
    "sample_clk below gates",
    "result_launch_clk tree",
]


def read_table(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} not written")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path} is empty")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unreadable number '{text}' in {where}")


def optional(text, where):
    return None if text == "-" else number(text, where)


# power tool runs

def clock_frequencies(design, path):
    clk = power_ratio.clock_period(design, path)
    # result_launch_clk is clk divided by two
    return {"clk": 1e9 / clk, "sample_clk": 1e9 / power_ratio.clock_period(design, path, "sample_clk"),
            "result_launch_clk": 1e9 / (2 * clk)}


def run_power(args, window, vcd_file):
    env = dict(os.environ, POWER_VCD=vcd_file, POWER_DEF=args.def_file, POWER_SPEF=args.spef, POWER_SDC=args.sdc,
               BREAKDOWN_DIR=args.out, BREAKDOWN_WINDOW=window)
    log_path = os.path.join(args.out, f"{window}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    status, text = power_ratio.run([args.openroad, "-no_init", "-no_splash", "-exit", script],
                                   log_path, args.power_timeout, env)
    if status != 0 or f"BREAKDOWN WRITTEN {window}" not in text:
        raise CheckError(f"power run for {window} failed (exit {status}, see {log_path})")


def read_log(args, window):
    log_path = os.path.join(args.out, f"{window}.log")
    if not os.path.exists(log_path):
        raise CheckError(f"{log_path} not found")
    text = open(log_path, errors="replace").read()
    if f"BREAKDOWN WRITTEN {window}" not in text:
        raise CheckError(f"{log_path} did not finish")
    power_ratio.check_timer_period(text, args.period, log_path)
    ideal, _, rest = text.partition("power ideal")[2].partition("power propagated")
    if not rest:
        raise CheckError(f"{log_path} lacks one of its two power reports")
    share = power_ratio.annotation(text, log_path)
    if share < args.min_annotated:
        raise CheckError(f"{window}: activity of {100 * share:.1f}% of pins from the VCD (see {log_path})")
    spef = re.search(r"Found (\d+) unannotated drivers", text)
    if not spef:
        raise CheckError(f"{log_path} has no parasitic annotation count")
    slack = re.findall(r"^worst slack (max|min) (\S+)$", text, re.M)
    return {
        "ideal": power_ratio.parse_power(ideal, log_path),
        "propagated": power_ratio.parse_power(rest, log_path),
        "annotated": share,
        "unannotated_drivers": int(spef.group(1)),
        "worst_slack": {kind: float(value) for kind, value in slack},
    }


# units

def unit_of_name(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return "u_core." + parts[1]
    if len(parts) > 1:
        return parts[0]
    return None


def resolve_owners(rows, kinds):
    """Gives a cell without a unit in its name the unit of the cells that it drives, else of its drivers."""
    loads = {row["instance"]: row["loads"].split() for row in rows}
    drivers = {row["instance"]: row["drivers"].split() for row in rows}
    owner = {}

    def known(name):
        if kinds.get(name) == "pad":
            return None
        return owner.get(name) or unit_of_name(name)

    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for name in loads:
                if name in owner:
                    continue
                votes = Counter(unit for unit in map(known, neighbours[name]) if unit)
                if votes:
                    owner[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
    return owner


# clock trees

class Node:
    def __init__(self, row, where):
        self.clock = row["clock"]
        self.kind = row["kind"]
        self.name = row["instance"]
        self.cell = row["cell"]
        self.driver = row["driver"]
        self.gate = row["gate"]
        self.arrival_max = optional(row["arrival_max_ns"], where)
        self.arrival_min = optional(row["arrival_min_ns"], where)
        self.setup = optional(row["setup_slack_ns"], where)
        self.hold = optional(row["hold_slack_ns"], where)
        self.toggles = {}
        self.children = []
        self.branch = None


def build_tree(rows_by_window):
    nodes = {}
    for window, rows in rows_by_window.items():
        where = f"{window}.clock.tsv"
        for row in rows:
            key = (row["clock"], row["instance"], row["pin"])
            if key not in nodes:
                if window != WINDOWS[0]:
                    raise CheckError(f"clock node {key} only in {where}")
                nodes[key] = Node(row, where)
            nodes[key].toggles[window] = optional(row["toggle_per_s"], where)
    cells = {}
    for node in nodes.values():
        if node.kind in ("pad", "buffer", "gate"):
            if node.name in cells:
                raise CheckError(f"{node.name} reached twice in the clock walk")
            cells[node.name] = node
    for node in nodes.values():
        if node.driver in cells:
            cells[node.driver].children.append(node)
        elif node.driver != "(port)" and not node.driver.endswith("clock_mux.u_cell"):
            raise CheckError(f"clock node {node.name} has an unknown driver {node.driver}")
    return nodes, cells


def gate_level(cells, name):
    level = 0
    while name:
        level += 1
        name = cells[name].gate
    return level


def classify(nodes, cells):
    def gates_below(node):
        for child in node.children:
            if child.kind == "gate":
                return True
            if child.kind in ("buffer", "pad") and gates_below(child):
                return True
        return False

    for node in cells.values():
        if node.kind == "pad":
            node.branch = "pad"
            continue
        if node.clock == "result_launch_clk":
            node.branch = "result_launch_clk tree"
            continue
        above = gate_level(cells, node.gate)
        if node.clock == "sample_clk":
            if node.kind == "gate":
                node.branch = "sample_clk gates"
            elif above == 0:
                node.branch = "sample_clk trunk" if gates_below(node) else "sample_clk ungated sinks"
            else:
                node.branch = "sample_clk below gates"
            continue
        if node.kind == "gate":
            node.branch = "clk branch gates" if above == 0 else "clk fine gates"
        elif above == 0:
            node.branch = "clk trunk" if gates_below(node) else "clk ungated sinks"
        elif above == 1:
            node.branch = "clk branch to fine gates" if gates_below(node) else "clk below branch gates"
        else:
            node.branch = "clk below fine gates"
    for node in nodes.values():
        if node.kind == "mux":
            node.branch = "result_launch_clk tree"


def reaches(node, pattern):
    for child in node.children:
        if child.kind == "gate" and re.search(pattern, child.name):
            return True
        if child.kind in ("buffer", "pad") and reaches(child, pattern):
            return True
    return False


def sink_class(node, cells):
    level = gate_level(cells, node.gate)
    kind = "memories" if node.kind == "memory" else "registers"
    if node.clock != "clk":
        return f"{node.clock} {kind}, " + ("ungated" if level == 0 else "gated")
    if level == 0:
        return f"clk {kind}, ungated"
    if level == 1:
        return f"clk {kind}, branch gate only"
    return f"clk {kind}, below fine gates"


def branch_delays(cells):
    """Series buffers and delay added by each branch, from its entry pins to the pins it drives."""
    figures = {}
    for branch in BRANCHES:
        members = [node for node in cells.values() if node.branch == branch]
        if not members:
            continue
        exits = []
        depth = 0
        for node in members:
            entry = node
            levels = 1
            while entry.driver in cells and cells[entry.driver].branch == branch:
                entry = cells[entry.driver]
                levels += 1
            depth = max(depth, levels)
            for child in node.children:
                if child.branch == branch or child.arrival_max is None or entry.arrival_max is None:
                    continue
                exits.append((child.arrival_min, child.arrival_max, child.arrival_max - entry.arrival_max))
        if not exits:
            raise CheckError(f"branch {branch} drives no timed pin")
        figures[branch] = {
            "cells": len(members),
            "buffers": sum(node.kind == "buffer" for node in members),
            "series": depth,
            "end_arrival_min": min(item[0] for item in exits),
            "end_arrival_max": max(item[1] for item in exits),
            "added_median": statistics.median(item[2] for item in exits),
            "added_max": max(item[2] for item in exits),
            "ends": len(exits),
        }
        setups = [node.setup for node in members if node.kind == "gate" and node.setup is not None]
        holds = [node.hold for node in members if node.kind == "gate" and node.hold is not None]
        if setups:
            figures[branch]["enable_setup_ns"] = min(setups)
            figures[branch]["enable_hold_ns"] = min(holds)
    return figures


# breakdown

def breakdown(args, windows, frequency):
    logs = {window: read_log(args, window) for window in WINDOWS}
    cell_rows = {window: read_table(os.path.join(args.out, f"{window}.cells.tsv")) for window in WINDOWS}
    clock_rows = {window: read_table(os.path.join(args.out, f"{window}.clock.tsv")) for window in WINDOWS}
    owner_rows = read_table(os.path.join(args.out, f"{WINDOWS[0]}.owners.tsv"))

    nodes, cells = build_tree(clock_rows)
    classify(nodes, cells)
    clock_cells = {node.name: node for node in nodes.values() if node.branch and node.branch != "pad"}
    for name, node in clock_cells.items():
        if node.branch not in BRANCHES:
            raise CheckError(f"{name} falls in no branch")

    kinds = {}
    timer_clock = set()
    for row in cell_rows[WINDOWS[0]]:
        cell = row["cell"]
        if "outputs" not in row:
            raise CheckError(f"{WINDOWS[0]}.cells.tsv has no output counts, rerun the power runs")
        outputs = int(row["outputs"])
        if not PAD.match(cell) and not cell.startswith("RM_") and outputs > 0 and int(row["clock_outputs"]) == outputs:
            timer_clock.add(row["instance"])
        if PAD.match(cell):
            kinds[row["instance"]] = "pad"
        elif cell.startswith("RM_"):
            kinds[row["instance"]] = "macro"
        elif outputs == 0:
            kinds[row["instance"]] = "no output"
        elif row["instance"] in clock_cells:
            kinds[row["instance"]] = "clock"
        elif REGISTER.match(cell):
            kinds[row["instance"]] = "register"
        else:
            kinds[row["instance"]] = "logic"
    # the walk must reach exactly the cells whose outputs the timer takes for clock pins
    for names, label in ((timer_clock - set(clock_cells), "the timer's clock network, not the walk"),
                         (set(clock_cells) - timer_clock, "the walk, not the timer's clock network")):
        if names:
            shown = ", ".join(sorted(names)[:5])
            raise CheckError(f"{len(names)} cells in {label}: {shown}")
    owner = resolve_owners(owner_rows, kinds)

    def unit(name):
        return unit_of_name(name) or owner.get(name) or "top level"

    gate_chain = {}

    def chain(gate):
        if gate not in gate_chain:
            gate_chain[gate] = [] if not gate else chain(cells[gate].gate) + [gate]
        return gate_chain[gate]

    register_gates = {}
    sink_classes = defaultdict(list)
    for node in nodes.values():
        if node.kind in ("register", "memory"):
            register_gates[node.name] = chain(node.gate)
            sink_classes[sink_class(node, cells)].append(node)

    side_trunk = {node.name for node in cells.values()
                  if node.branch in ("clk trunk", "sample_clk trunk") and not reaches(node, r"u_channel_\w+\.u_(clk|sample_clk)_gate")}
    parts = {}
    units = {}
    subtree = {}
    check = {}
    for window in WINDOWS:
        power = defaultdict(float)
        by_unit = defaultdict(lambda: [0.0, 0.0])
        below_gate = defaultdict(float)
        below_gate_clock = defaultdict(float)
        total = 0.0
        seen = set()
        for row in cell_rows[window]:
            name = row["instance"]
            if name in seen:
                raise CheckError(f"{name} twice in {window}.cells.tsv")
            seen.add(name)
            kind = kinds.get(name)
            if kind is None:
                raise CheckError(f"{name} appears only in {window}.cells.tsv")
            watts = number(row["total_w"], f"{window}.cells.tsv")
            if kind in ("pad", "macro"):
                continue
            total += watts
            if kind == "no output":
                power["no output"] += watts
            elif kind == "clock":
                node = clock_cells[name]
                power["clock " + node.branch] += watts
                if name in side_trunk:
                    power["side trunk " + node.clock] += watts
                gates = chain(node.gate) + ([name] if node.kind == "gate" else [])
                for gate in gates:
                    below_gate[gate] += watts
                    below_gate_clock[gate] += watts
            elif kind == "register":
                by_unit[unit(name)][0] += watts
                for gate in register_gates.get(name, []):
                    below_gate[gate] += watts
            else:
                by_unit[unit(name)][1] += watts
        if len(seen) != len(kinds):
            raise CheckError(f"{window}.cells.tsv lists {len(seen)} cells, {WINDOWS[0]} lists {len(kinds)}")
        groups = logs[window]["ideal"]
        reported = sum(groups[group] for group in CELL_GROUPS)
        if abs(total - reported) > args.tolerance * reported:
            raise CheckError(f"{window}: cells sum to {1e3 * total:.4f} mW, the power report gives {1e3 * reported:.4f} mW")
        clock_sum = sum(value for key, value in power.items() if key.startswith("clock "))
        bare = power["no output"]
        if abs(clock_sum + bare - groups["Clock"]) > args.tolerance * reported:
            raise CheckError(f"{window}: clock tree cells and cells without outputs sum to "
                             f"{1e3 * (clock_sum + bare):.4f} mW, the power report's clock group to {1e3 * groups['Clock']:.4f} mW")
        check[window] = {"cells_mw": 1e3 * total, "report_mw": 1e3 * reported,
                         "clock_mw": 1e3 * clock_sum, "no_output_mw": 1e3 * bare, "report_clock_mw": 1e3 * groups["Clock"],
                         "propagated_mw": 1e3 * sum(logs[window]["propagated"][group] for group in CELL_GROUPS)}
        parts[window] = {key: 1e3 * value for key, value in power.items()}
        units[window] = {key: [1e3 * value for value in values] for key, values in by_unit.items()}
        subtree[window] = {key: (1e3 * value, 1e3 * below_gate_clock[key]) for key, value in below_gate.items()}

    # gate openness from the toggle rate of each gate's output
    branch_gates = []
    for node in cells.values():
        if node.kind != "gate" or node.gate:
            continue
        open_share = {}
        for window in WINDOWS:
            rate = node.toggles.get(window)
            open_share[window] = None if rate is None else rate / (2 * frequency[node.clock])
        branch_gates.append({
            "gate": node.name, "clock": node.clock, "loads": len(node.children),
            "registers": sum(node.name in gates for gates in register_gates.values()),
            "open": open_share,
            "power_mw": {window: subtree[window].get(node.name, (0.0, 0.0))[0] for window in WINDOWS},
            "clock_mw": {window: subtree[window].get(node.name, (0.0, 0.0))[1] for window in WINDOWS},
            "enable_setup_ns": node.setup, "enable_hold_ns": node.hold,
            "clock_arrival_ns": node.arrival_max,
        })

    sinks = {}
    for name, members in sorted(sink_classes.items()):
        arrivals = [node.arrival_max for node in members if node.arrival_max is not None]
        setups = [node.setup for node in members if node.setup is not None]
        holds = [node.hold for node in members if node.hold is not None]
        if not arrivals:
            raise CheckError(f"no clock arrival at {name}")
        sinks[name] = {"count": len(members), "arrival_min": min(arrivals), "arrival_max": max(arrivals),
                       "arrival_median": statistics.median(arrivals),
                       "worst_setup_ns": min(setups) if setups else None,
                       "worst_hold_ns": min(holds) if holds else None}

    return {
        "windows": windows,
        "check": check,
        "logs": {window: {key: value for key, value in logs[window].items() if key in ("annotated", "unannotated_drivers", "worst_slack")}
                 for window in WINDOWS},
        "parts": parts,
        "units": units,
        "branches": branch_delays(cells),
        "branch_gates": sorted(branch_gates, key=lambda item: (item["clock"], item["gate"])),
        "sinks": sinks,
    }


# estimates

def ratios(cell_power, saving):
    after = {window: cell_power[window] - saving.get(window, 0.0) for window in WINDOWS}
    return {window: after[window] / after["full"] for window in RATIO_WINDOWS}


def estimates(result):
    cell_power = {window: result["check"][window]["cells_mw"] for window in WINDOWS}
    parts = result["parts"]
    units = result["units"]
    gates = {item["gate"]: item for item in result["branch_gates"]}
    directions = []

    def add(name, saving, note):
        directions.append({"direction": name, "saving_mw": saving, "ratios": ratios(cell_power, saving), "note": note})

    # coarse gates of the channels closed in the idle window, with registers and logic below them
    clock_gates = [gate for gate in gates if re.search(r"u_channel_\w+\.u_clk_gate", gate)]
    sample_gates = [gate for gate in gates if re.search(r"u_channel_\w+\.u_sample_clk_gate", gate)]
    for label, chosen in (("clk", clock_gates), ("sample_clk", sample_gates)):
        saving = sum(gates[gate]["power_mw"]["idle"] for gate in chosen)
        add(f"channel {label} coarse gates closed while idle (clock and registers below them)",
            {"idle": saving}, "lower bound, logic fed by those registers not counted")
    channel_logic = sum(units["idle"].get(f"u_core.u_channel_{name}", [0.0, 0.0])[1] for name in ("x", "y", "ref"))
    both = sum(gates[gate]["power_mw"]["idle"] for gate in clock_gates + sample_gates)
    add("both coarse gates of every channel closed while idle, with the channels' logic",
        {"idle": both + channel_logic}, "upper bound")

    for keys, label in ((["clock clk ungated sinks"], "balancing buffers of the ungated clk sinks removed"),
                        (["clock sample_clk ungated sinks"], "balancing buffers of the ungated sample_clk sinks removed"),
                        (["clock clk ungated sinks", "clock sample_clk ungated sinks", "side trunk clk", "side trunk sample_clk"],
                         "ungated sinks and their side branches of both trunks removed"),
                        (["clock clk branch to fine gates"], "buffers between branch gates and fine gates removed"),
                        (["clock sample_clk trunk", "clock sample_clk ungated sinks"], "sample_clk tree above the gates removed"),
                        (["clock sample_clk below gates"], "sample_clk buffers below the gates removed")):
        saving = {window: sum(parts[window].get(key, 0.0) for key in keys) for window in WINDOWS}
        add(label, saving, "upper bound, the wire load of the sinks stays")
    return directions


# report

def format_report(result, directions):
    lines = [result["clock"], ""]
    check = result["check"]
    lines.append("window      from ns    to ns   cells mW  report mW  propagated mW  VCD pins")
    for window in DISPLAY:
        lines.append(f"{window:10s} {result['windows'][window + '_start_ns']:8.0f} {result['windows'][window + '_end_ns']:8.0f} "
                     f"{check[window]['cells_mw']:10.4f} {check[window]['report_mw']:10.4f} {check[window]['propagated_mw']:14.4f} "
                     f"{100 * result['logs'][window]['annotated']:8.2f}%")
    for window in RATIO_WINDOWS:
        ideal = check[window]["cells_mw"] / check["full"]["cells_mw"]
        propagated = check[window]["propagated_mw"] / check["full"]["propagated_mw"]
        lines.append(f"{window} / full {100 * ideal:.2f}%, with propagated clocks {100 * propagated:.2f}%")
    _, checks = power_ratio.ratio_checks({window: check[window]["cells_mw"] for window in WINDOWS}, "typ")
    for name, value, limit, passed in checks:
        lines.append(f"{name} / full {100 * value:.2f}% (limit {limit} at typ): {'met' if passed else 'missed'}")

    lines.append("")
    lines.append("window      clock tree mW  no output mW     sum mW  clock group mW  difference")
    for window in DISPLAY:
        item = check[window]
        together = item["clock_mw"] + item["no_output_mw"]
        lines.append(f"{window:10s} {item['clock_mw']:14.6f} {item['no_output_mw']:13.6f} {together:10.6f} "
                     f"{item['report_clock_mw']:15.6f} {100 * (together / item['report_clock_mw'] - 1):+10.5f}%")

    lines.append("")
    lines.append(f"{'part':44s}" + "".join(f"{TITLES[w] + ' mW':>15s}{'%':>7s}" for w in DISPLAY))

    def row(label, values):
        lines.append(f"{label:44s}" + "".join(f"{values[w]:15.4f}{100 * values[w] / check[w]['cells_mw']:7.2f}" for w in DISPLAY))

    for branch in BRANCHES:
        row("clock " + branch, {w: result["parts"][w].get("clock " + branch, 0.0) for w in DISPLAY})
    for clock in ("clk", "sample_clk"):
        row(f"  of the trunk, {clock} buffers to no channel gate", {w: result["parts"][w].get("side trunk " + clock, 0.0) for w in DISPLAY})
    row("cells without outputs (decap, antenna, fill)", {w: result["parts"][w].get("no output", 0.0) for w in DISPLAY})
    names = sorted({unit for w in DISPLAY for unit in result["units"][w]})
    for index, label in ((0, "registers"), (1, "logic")):
        for name in names:
            values = {w: result["units"][w].get(name, [0.0, 0.0])[index] for w in DISPLAY}
            if max(values.values()) >= 0.0005:
                row(f"{label} {name}", values)
    row("total", {w: check[w]["cells_mw"] for w in DISPLAY})

    lines.append("")
    lines.append(f"{'branch':26s} {'cells':>5s} {'buffers':>7s} {'series':>6s} {'ends':>5s} {'end arrival ns':>15s} "
                 f"{'added ns med/max':>16s} {'enable setup/hold':>18s}" + "".join(f"{TITLES[w] + ' mW':>15s}" for w in DISPLAY))
    for branch, item in result["branches"].items():
        enable = f"{item['enable_setup_ns']:.3f} / {item['enable_hold_ns']:.3f}" if "enable_setup_ns" in item else "-"
        lines.append(f"{branch:26s} {item['cells']:5d} {item['buffers']:7d} {item['series']:6d} {item['ends']:5d} "
                     f"{item['end_arrival_min']:6.3f} to {item['end_arrival_max']:5.3f} "
                     f"{item['added_median']:7.3f} / {item['added_max']:6.3f} {enable:>18s}"
                     + "".join(f"{result['parts'][w].get('clock ' + branch, 0.0):15.4f}" for w in DISPLAY))

    lines.append("")
    lines.append(f"{'sinks':40s} {'count':>6s} {'arrival ns min/median/max':>26s} {'setup ns':>9s} {'hold ns':>8s}")
    for name, item in result["sinks"].items():
        setup = "-" if item["worst_setup_ns"] is None else f"{item['worst_setup_ns']:.3f}"
        hold = "-" if item["worst_hold_ns"] is None else f"{item['worst_hold_ns']:.3f}"
        lines.append(f"{name:40s} {item['count']:6d} {item['arrival_min']:8.3f} {item['arrival_median']:8.3f} "
                     f"{item['arrival_max']:8.3f} {setup:>9s} {hold:>8s}")

    lines.append("")
    lines.append(f"{'branch gate':50s} {'regs':>5s} {'arrival':>8s} {'setup':>7s} {'hold':>7s}"
                 + "".join(f"{TITLES[w] + ' open':>18s}{'mW':>8s}{'clock':>8s}" for w in DISPLAY))
    for item in result["branch_gates"]:
        setup = "-" if item["enable_setup_ns"] is None else f"{item['enable_setup_ns']:.3f}"
        hold = "-" if item["enable_hold_ns"] is None else f"{item['enable_hold_ns']:.3f}"
        lines.append(f"{item['gate']:50s} {item['registers']:5d} {item['clock_arrival_ns']:8.3f} {setup:>7s} {hold:>7s}"
                     + "".join(f"{100 * (item['open'][w] or 0.0):17.1f}%{item['power_mw'][w]:8.4f}{item['clock_mw'][w]:8.4f}"
                               for w in DISPLAY))

    lines.append("")
    lines.append(f"{'direction':86s} {'idle mW':>8s} {'off mW':>8s} {'full mW':>8s} {'idle':>7s} {'off':>7s}")
    for item in directions:
        saving = item["saving_mw"]
        lines.append(f"{item['direction']:86s} {saving.get('idle', 0.0):8.4f} {saving.get('chan_off', 0.0):8.4f} "
                     f"{saving.get('full', 0.0):8.4f} {100 * item['ratios']['idle']:6.2f}% {100 * item['ratios']['chan_off']:6.2f}%")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist to simulate")
    parser.add_argument("--design", required=True, help="the grade's design file, with the bench and the clock periods")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--grade", help="name of the grade, for the output")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout with the same instances")
    parser.add_argument("--spef", required=True, help="extracted parasitics at the typical corner")
    parser.add_argument("--out", default="build/checks/power_breakdown")
    parser.add_argument("--reuse", choices=["none", "vcd", "tables"], default="none",
                        help="take the window VCDs, or also the power tables, from an earlier run in --out")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the window VCDs for a later --reuse vcd")
    parser.add_argument("--tolerance", type=float, default=0.001, help="allowed difference from the power report")
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--allow-bench-fail", action="store_true")
    parser.add_argument("--sim-timeout", type=int, default=1800)
    parser.add_argument("--power-timeout", type=int, default=1800)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    os.makedirs(args.out, exist_ok=True)
    args.openroad = os.environ.get("OPENROAD", "openroad")
    windows_path = os.path.join(args.out, "windows.json")

    try:
        design, args.period, period_line = power_ratio.read_grade(args.design, args.sdc, args.grade)
        frequency = clock_frequencies(design, args.design)
        for path in (args.netlist, args.def_file, args.spef):
            if not os.path.exists(path):
                raise CheckError(f"{path} not found")
        if args.reuse == "none":
            windows = power_ratio.dump_windows(args, design, args.out)
            with open(windows_path, "w") as stream:
                json.dump(windows, stream, indent=1)
        else:
            if not os.path.exists(windows_path):
                raise CheckError(f"{windows_path} not found for --reuse")
            windows = json.load(open(windows_path))
        if args.reuse != "tables":
            for window in WINDOWS:
                if not os.path.exists(os.path.join(args.out, f"{window}.vcd")):
                    raise CheckError(f"{window}.vcd not found in {args.out}")
            with concurrent.futures.ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
                jobs = [pool.submit(run_power, args, window, os.path.join(args.out, f"{window}.vcd")) for window in WINDOWS]
                for job in jobs:
                    job.result()
            if not args.keep_vcd:
                for window in WINDOWS:
                    os.remove(os.path.join(args.out, f"{window}.vcd"))
        result = breakdown(args, windows, frequency)
        directions = estimates(result)
    except (CheckError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"power breakdown: FAIL ({error})")
        return 1

    result["directions"] = directions
    result["clock"] = period_line
    result["inputs"] = {"netlist": args.netlist, "def": args.def_file, "spef": args.spef, "design": args.design,
                        "sdc": args.sdc}
    with open(os.path.join(args.out, "breakdown.json"), "w") as stream:
        json.dump(result, stream, indent=1)
    text = format_report(result, directions)
    with open(os.path.join(args.out, "breakdown.txt"), "w") as stream:
        stream.write(text)
    print(f"netlist {args.netlist}, layout {args.def_file}, SPEF {args.spef}, constraints {args.sdc}, typical corner")
    print(text, end="")
    print("power breakdown: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
