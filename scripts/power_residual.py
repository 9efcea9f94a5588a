#!/usr/bin/env python3
"""What a disabled dipole channel still draws, and the part of every window that no channel owns,
from the per-cell tables of a power breakdown run (scripts/power_breakdown.py --out FOLDER)."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown  # noqa: E402
from power_ratio import CheckError, WINDOWS  # noqa: E402

CHANNELS = ["x", "y", "ref"]
OFF_WINDOW = {"y": "chan_off", "x": "chan_off_x"}
OWNED = re.compile(r"^u_core\.u_(?:channel|capture)_(x|y|ref)\.")
SYNC_GATE = re.compile(r"^u_core\.u_channel_(x|y|ref)\.u_sync_clk_gate\.")
DISPLAY = ["full", "chan_off", "chan_off_x", "idle"]
TITLES = {"full": "full", "chan_off": "Y off", "chan_off_x": "X off", "idle": "idle"}
RESIDUAL_GROUPS = [
    "trunk segment to the channel's gates",
    "coarse gate cells",
    "clock below the coarse gates",
    "registers below the coarse gates",
    "synchronizers (own clk branch)",
    "logic of the channel",
    "capture port, ungated registers",
    "capture port, gated registers",
    "capture port, logic",
]


def channel_of(name):
    match = OWNED.match(name)
    return match.group(1) if match else None


def read(folder):
    rows = {}
    for window in WINDOWS:
        path = os.path.join(folder, f"{window}.cells.tsv")
        if not os.path.exists(path):
            raise CheckError(f"{path} not found (run scripts/power_breakdown.py first)")
        rows[window] = {row["instance"]: row for row in power_breakdown.read_table(path)}
    first = rows[WINDOWS[0]]
    for window in WINDOWS[1:]:
        if rows[window].keys() != first.keys():
            raise CheckError(f"{window}.cells.tsv lists other cells than {WINDOWS[0]}.cells.tsv")
    clock_rows = {window: power_breakdown.read_table(os.path.join(folder, f"{window}.clock.tsv")) for window in WINDOWS}
    owner_rows = power_breakdown.read_table(os.path.join(folder, f"{WINDOWS[0]}.owners.tsv"))
    return rows, clock_rows, owner_rows


def below_owners(cells):
    """For each clock cell, the channels and the shared logic that its subtree clocks."""
    found = {}

    def walk(node):
        if node.name in found:
            return found[node.name]
        owners = set()
        for child in node.children:
            if child.kind in ("buffer", "pad", "gate"):
                if child.kind == "gate" and channel_of(child.name):
                    owners.add(channel_of(child.name))
                else:
                    owners |= walk(child)
            else:
                owners.add(channel_of(child.name) or "shared")
        found[node.name] = owners
        return owners

    for node in cells.values():
        walk(node)
    return found


def classify_cells(rows, clock_rows, owner_rows):
    nodes, cells = power_breakdown.build_tree(clock_rows)
    power_breakdown.classify(nodes, cells)
    owners_below = below_owners(cells)
    sinks = {node.name: node for node in nodes.values() if node.kind in ("register", "memory")}
    first = rows[WINDOWS[0]]
    kinds = {name: ("pad" if power_breakdown.PAD.match(row["cell"]) else "cell") for name, row in first.items()}
    unit_owner = power_breakdown.resolve_owners(owner_rows, kinds)

    groups = {}
    for name, row in first.items():
        if power_breakdown.PAD.match(row["cell"]) or row["cell"].startswith("RM_IHPSG13"):
            continue
        unit = power_breakdown.unit_of_name(name) or unit_owner.get(name) or "unassigned"
        channel = channel_of(name)
        if name in cells:
            node = cells[name]
            below = owners_below[name]
            gated_by = node.gate
            if node.kind == "gate" and channel and not gated_by:
                groups[name] = (channel, "coarse gate cells")
            elif gated_by and channel_of(gated_by):
                groups[name] = (channel_of(gated_by), "clock below the coarse gates")
            elif not gated_by and len(below) == 1 and next(iter(below)) in CHANNELS:
                groups[name] = (next(iter(below)), "trunk segment to the channel's gates")
            else:
                groups[name] = ("shared", f"clock, {node.branch}")
            continue
        if name in sinks and sinks[name].kind == "register":
            gate = sinks[name].gate
            if channel and unit.startswith("u_core.u_capture_"):
                groups[name] = (channel, "capture port, gated registers" if gate else "capture port, ungated registers")
            elif gate and SYNC_GATE.match(gate):
                groups[name] = (channel_of(gate), "synchronizers (own clk branch)")
            elif channel:
                groups[name] = (channel, "registers below the coarse gates")
            elif gate and channel_of(gate):
                groups[name] = (channel_of(gate), "registers below the coarse gates")
            else:
                groups[name] = ("shared", f"registers, {unit}")
            continue
        owner = channel or channel_of(unit + ".")
        if owner:
            kind = "capture port, logic" if "capture" in unit else "logic of the channel"
            groups[name] = (owner, kind)
        else:
            groups[name] = ("shared", f"logic, {unit}")
    return groups


def sums(rows, groups):
    total = {window: defaultdict(lambda: [0.0, 0.0]) for window in WINDOWS}
    for window in WINDOWS:
        for name, key in groups.items():
            row = rows[window][name]
            leakage = float(row["leakage_w"]) * 1e3
            total[window][key][0] += float(row["total_w"]) * 1e3 - leakage
            total[window][key][1] += leakage
    return total


def report(rows, groups, total):
    lines = []
    cell_power = {window: sum(float(row["total_w"]) for name, row in rows[window].items() if name in groups) * 1e3
                  for window in WINDOWS}
    lines.append("standard-cell power, mW: " + ", ".join(f"{TITLES[w]} {cell_power[w]:.4f}" for w in DISPLAY))
    lines.append("")
    for channel in ("y", "x"):
        off = OFF_WINDOW[channel]
        lines.append(f"channel {channel.upper()} disabled ({TITLES[off]} window) against full load, mW "
                     f"(dynamic + leakage)")
        lines.append(f"{'group':40s} {'full':>9s} {TITLES[off]:>9s} {'of it leak':>10s} {'saved':>9s}")
        residual = 0.0
        for group in RESIDUAL_GROUPS:
            full = sum(total["full"][(channel, group)])
            left = sum(total[off][(channel, group)])
            residual += left
            lines.append(f"{group:40s} {full:9.4f} {left:9.4f} {total[off][(channel, group)][1]:10.4f} {full - left:9.4f}")
        lines.append(f"{'residual of the disabled channel':40s} {'':9s} {residual:9.4f}   "
                     f"{100 * residual / cell_power['full']:.2f}% of full load")
        lines.append("")

    lines.append("shared part (no channel owns it), mW")
    keys = sorted({key for key in groups.values() if key[0] == "shared"}, key=lambda key: key[1])
    lines.append(f"{'group':60s}" + "".join(f"{TITLES[w]:>9s}" for w in DISPLAY))
    shared = {w: 0.0 for w in DISPLAY}
    for key in keys:
        values = {w: sum(total[w][key]) for w in DISPLAY}
        if max(values.values()) < 0.0005:
            continue
        for w in DISPLAY:
            shared[w] += values[w]
        lines.append(f"{key[1]:60s}" + "".join(f"{values[w]:9.4f}" for w in DISPLAY))
    small = {w: sum(sum(total[w][key]) for key in keys) - shared[w] for w in DISPLAY}
    lines.append(f"{'groups under 0.5 uW':60s}" + "".join(f"{small[w]:9.4f}" for w in DISPLAY))
    lines.append(f"{'shared part':60s}" + "".join(f"{shared[w] + small[w]:9.4f}" for w in DISPLAY))
    lines.append(f"{'  of full load':60s}" + "".join(f"{100 * (shared[w] + small[w]) / cell_power['full']:8.2f}%" for w in DISPLAY))
    lines.append("")

    lines.append("each channel's own part, mW")
    lines.append(f"{'channel':60s}" + "".join(f"{TITLES[w]:>9s}" for w in DISPLAY))
    for channel in CHANNELS:
        values = {w: sum(sum(total[w][(channel, group)]) for group in RESIDUAL_GROUPS) for w in DISPLAY}
        lines.append(f"{channel:60s}" + "".join(f"{values[w]:9.4f}" for w in DISPLAY))
    return "\n".join(lines) + "\n", cell_power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of scripts/power_breakdown.py")
    args = parser.parse_args()
    try:
        rows, clock_rows, owner_rows = read(args.folder)
        groups = classify_cells(rows, clock_rows, owner_rows)
        total = sums(rows, groups)
        text, cell_power = report(rows, groups, total)
        reference = json.load(open(os.path.join(args.folder, "breakdown.json")))["check"]
        for window in WINDOWS:
            if abs(cell_power[window] - reference[window]["cells_mw"]) > 1e-3 * reference[window]["cells_mw"]:
                raise CheckError(f"{window}: cells sum to {cell_power[window]:.4f} mW, the breakdown has "
                                 f"{reference[window]['cells_mw']:.4f} mW")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"power residual: FAIL ({error})")
        return 1
    with open(os.path.join(args.folder, "residual.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    print("power residual: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
