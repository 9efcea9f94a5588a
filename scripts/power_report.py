#!/usr/bin/env python3
"""Writes the power report of a signed-off layout: power by part, window and corner, the two ratios,
the gated share and the core supply current."""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown  # noqa: E402
import power_ratio  # noqa: E402
from power_ratio import CheckError, RATIO_WINDOWS, WINDOWS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

CORNERS = ["slow", "typ", "fast"]
CORNER_LIBS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib", f"{SRAM}_slow_1p08V_125C.lib"],
    "typ": ["sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib", f"{SRAM}_typ_1p20V_25C.lib"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", "sg13g2_io_fast_1p32V_3p6V_m40C.lib", f"{SRAM}_fast_1p32V_m55C.lib"],
}
TITLES = {"idle": "idle", "chan_off": "Y channel off", "chan_off_x": "X channel off", "full": "full load"}
ORDER = ["idle", "chan_off", "chan_off_x", "full"]
CORNER_TITLES = {"slow": "slow", "typ": "typical", "fast": "fast"}
VOLTS = {"slow": 1.08, "typ": 1.2, "fast": 1.32}
PARTS = [("clock tree", "clock"), ("registers", "registers"), ("logic", "logic"), ("standard cells", "cells"),
         ("SRAMs (estimate)", "sram"), ("pads", "pads"), ("total (estimate)", "total")]
SUPPLY_NETS = ["VDD", "VSS"]

CORNER_TCL = """\
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
puts "clk period [format %g [get_property [get_clocks clk] period]]"
source $platform_dir/setRC.tcl
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

read_vcd -scope churubusco_tb/dut $::env(POWER_VCD)
report_activity_annotation

# ideal clocks, as the breakdown and the ratio check take them
report_power -digits 6
puts "CORNER POWER DONE"
"""


# inputs

def need(path, what):
    if not os.path.exists(path):
        raise CheckError(f"{what} {path} not found")
    return path


def corner_spef(signoff_dir, corner):
    found = glob.glob(os.path.join(signoff_dir, "parasitics", f"{corner}_*.spef"))
    if len(found) != 1:
        raise CheckError(f"{len(found)} SPEF files for the {corner} corner in {signoff_dir}/parasitics, expected 1")
    return found[0]


def checkout_name(path):
    # build/ may be a link to another disk, so the name is kept as given and not resolved
    name = os.path.relpath(os.path.abspath(path), ROOT)
    if name == ".." or name.startswith(".." + os.sep):
        raise CheckError(f"{path} is outside the checkout; run from the checkout whose build/ holds the layout")
    return name


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_figures(signoff_dir, def_file, grade_files):
    path = need(os.path.join(signoff_dir, "report.json"), "sign-off report")
    report = json.load(open(path))
    for file in [def_file] + grade_files:
        if sha256(file) not in report.get("inputs", {}).values():
            raise CheckError(f"{path} was not run on {file} (no input with its sha256)")
    figures = report.get("figures", {})
    try:
        values = {key: float(figures[key]) for key in ("power_mw", "macro_power_mw", "pad_power_mw")}
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path} lacks power_mw, macro_power_mw or pad_power_mw")
    values["cells_mw"] = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    values["verdict"] = report.get("verdict", "unknown")
    return values


def commit_of(paths):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--"] + paths, cwd=ROOT, capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"cannot read the commit: {error}")
    return head + (" with local changes" if changed else "")


# runs

def run_breakdown(args, netlist, def_file, spef):
    out = os.path.join(args.out, "typ")
    reuse = {"none": "none", "vcd": "vcd", "reports": "tables"}[args.reuse]
    command = [sys.executable, os.path.join(ROOT, "scripts", "power_breakdown.py"), netlist, "--def", def_file,
               "--spef", spef, "--design", args.design, "--sdc", args.sdc, "--out", out, "--reuse", reuse,
               "--keep-vcd", "--sim-timeout", str(args.sim_timeout), "--power-timeout", str(args.power_timeout),
               "--tolerance", str(args.split_tolerance)] + (["--grade", args.grade] if args.grade else [])
    status, text = power_ratio.run(command, os.path.join(args.out, "breakdown.log"),
                                   args.sim_timeout * 2 + args.power_timeout * len(WINDOWS))
    if status != 0 or "power breakdown: done" not in text:
        raise CheckError(f"power breakdown failed (exit {status}, see {args.out}/breakdown.log)")
    result = json.load(open(need(os.path.join(out, "breakdown.json"), "breakdown result")))
    logs = {window: power_breakdown.read_log(argparse.Namespace(out=out, min_annotated=args.min_annotated,
                                                                 period=args.period), window)
            for window in WINDOWS}
    return out, result, logs


def run_corner(args, corner, window, def_file, spef, vcd_dir):
    folder = os.path.join(args.out, corner)
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, f"{window}.log")
    if args.reuse != "reports":
        script = os.path.join(folder, "power.tcl")
        with open(script, "w") as stream:
            stream.write(CORNER_TCL)
        libs = " ".join(need(os.path.join(LIB_DIR, name), "Liberty") for name in CORNER_LIBS[corner])
        env = dict(os.environ, REPORT_LIBS=libs, POWER_DEF=def_file, POWER_SPEF=spef, POWER_SDC=args.sdc,
                   POWER_VCD=need(os.path.join(vcd_dir, f"{window}.vcd"), "window VCD"))
        status, _ = power_ratio.run([args.openroad, "-no_init", "-no_splash", "-exit", script],
                                    log_path, args.power_timeout, env)
        if status != 0:
            raise CheckError(f"power run {corner} {window} failed (exit {status}, see {log_path})")
    text = open(need(log_path, "power log"), errors="replace").read()
    if "CORNER POWER DONE" not in text:
        raise CheckError(f"{log_path} did not finish")
    return parse_corner(text, log_path, args.min_annotated, args.period)


def parse_corner(text, log_path, min_annotated, period):
    power_ratio.check_timer_period(text, period, log_path)
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    if not unannotated:
        raise CheckError(f"{log_path} has no parasitic annotation count")
    share = power_ratio.annotation(text, log_path)
    if share < min_annotated:
        raise CheckError(f"{log_path}: activity of {100 * share:.1f}% of pins from the VCD")
    groups = power_ratio.parse_power(text.partition("Group")[2], log_path)
    return {"groups": groups, "annotated": share, "unannotated_drivers": int(unannotated.group(1))}


def spare_power(typ_dir):
    """Leakage and total power of the spare cells in each window, from the breakdown's cell tables."""
    found = {}
    for window in WINDOWS:
        path = need(os.path.join(typ_dir, f"{window}.cells.tsv"), "cell power table")
        cells = leakage = total = 0
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            columns = {name: header.index(name) for name in ("instance", "leakage_w", "total_w")}
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if not fields[columns["instance"]].startswith("spare_"):
                    continue
                cells += 1
                leakage += float(fields[columns["leakage_w"]])
                total += float(fields[columns["total_w"]])
        if not cells:
            raise CheckError(f"{path} holds no spare cell")
        found[window] = {"cells": cells, "leakage": 1e3 * leakage, "total": 1e3 * total}
    return found


def gated_share(args, netlist):
    command = [sys.executable, os.path.join(ROOT, "scripts", "gated_share.py"), netlist]
    _, text = power_ratio.run(command, os.path.join(args.out, "gated_share.log"), args.power_timeout)
    found = re.search(r"^flip-flops (\d+), behind a clock gate (\d+), share ([\d.]+)% \(limit (\d+)%\)$", text, re.M)
    if not found:
        raise CheckError(f"no share line in {args.out}/gated_share.log")
    flops, gated = int(found.group(1)), int(found.group(2))
    return {"flops": flops, "gated": gated, "share": gated / flops, "limit": float(found.group(4)) / 100}


def supply_pads(def_file):
    counts = {"VDD": 0, "VSS": 0}
    masters = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"\s*-\s+\S+\s+(sg13g2_IOPadV(?:dd|ss))\b", line)
            if found:
                counts[masters[found.group(1)]] += 1
    for net, count in counts.items():
        if count == 0:
            raise CheckError(f"no {net} pad in {def_file}")
    return counts


def supply_run(signoff_dir, pads):
    labels = {"power_w": "Total power", "volts": "Supply voltage", "drop_v": "Worstcase IR drop",
              "segment_a": "Maximum current"}
    figures = {}
    for net in SUPPLY_NETS:
        path = need(os.path.join(signoff_dir, "ir", f"{net}.log"), "IR log")
        text = open(path, errors="replace").read()
        values = {"pads": pads[net]}
        for key, label in labels.items():
            found = re.search(rf"^{label}\s*:\s*(\S+) [WVA]$", text, re.M)
            if not found:
                raise CheckError(f"{path} has no '{label}' line")
            values[key] = float(found.group(1))
        figures[net] = values
    return figures


# figures

def parts(groups):
    mw = {key: 1e3 * value for key, value in groups.items()}
    cells = mw["Clock"] + mw["Sequential"] + mw["Combinational"]
    return {"clock": mw["Clock"], "registers": mw["Sequential"], "logic": mw["Combinational"],
            "cells": cells, "sram": mw["Macro"], "pads": mw["Pad"], "total": mw["Total"]}


def breakdown_split(result):
    split = {}
    for window in WINDOWS:
        parts = result["parts"][window]
        tree = sum(value for key, value in parts.items() if key.startswith("clock "))
        registers = sum(values[0] for values in result["units"][window].values())
        logic = sum(values[1] for values in result["units"][window].values())
        split[window] = {"clock": tree + parts.get("no output", 0.0), "tree": tree,
                         "no output": parts.get("no output", 0.0), "registers": registers, "logic": logic}
    return split


def check_split(power, split, tolerance):
    worst = {}
    for window in WINDOWS:
        typ = power["typ"][window]
        worst[window] = 0.0
        for part in ("clock", "registers", "logic"):
            difference = abs(split[window][part] - typ[part])
            if difference > tolerance * typ["cells"]:
                raise CheckError(f"{window}: the breakdown's {part} ({split[window][part]:.4f} mW) differs from "
                                 f"the power report's group ({typ[part]:.4f} mW)")
            worst[window] = max(worst[window], difference / typ["cells"])
    return worst


# document

def table(header, rows, indent=""):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = indent + " ".join("=" * width for width in widths)
    lines = [rule, indent + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(indent + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def percent(value, digits=1):
    return f"{100 * value:.{digits}f}%"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=100, break_long_words=False, break_on_hyphens=False)


def heading(text):
    return [text, "=" * len(text), ""]


def write_doc(path, run, commit, grade, period, inputs, windows, power, ratios, gated, supply, signoff, annotation,
              split, split_tolerance, spares):
    typ = power["typ"]
    title = f"Churubusco-BPM power report, {grade} MHz grade" if grade else "Churubusco-BPM power report"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [paragraph(
        "The Churubusco-BPM draws its core power from VDD, which feeds the standard cells and the seven "
        "SRAMs, and its pad power from the I/O ring. Power is saved by stopping clocks alone: fine clock "
        "gates follow the valid bits of the channel pipelines, each channel's coarse gates stop its clock "
        "branches while it has no work, and a disabled channel's coarse gates stay closed and its SRAMs "
        "are deselected."), ""]
    lines += [paragraph(
        f"The figures are those of layout run {run} with clk at a period of {period:g} ns, taken in the "
        "three windows of the workload run at the slow, typical and fast corners. This file is written by "
        "``scripts/power_report.py`` from the layout folder, its sign-off folder, the run name and the "
        f"grade's design file and constraints, and this version was written at commit {commit}. It is "
        "regenerated for every signed-off layout and is not edited by hand."), ""]
    lines += [paragraph(
        "The activity comes from one simulation of the workload run on the routed netlist, without cell "
        "delays, cut into one VCD per window at the run's FIGURE lines. Every window is then timed at every "
        "corner from the same VCDs, with the layout, the functional constraints with ideal clocks, the "
        "sign-off extraction of that corner and the kit's Liberty of that corner for cells, pads and SRAMs."),
        ""]
    lines += [table(["input", "file"], [[key, f"``{value}``"] for key, value in inputs]), ""]

    lines += heading("Windows")
    lines += [table(["window", "from", "to", "length"],
                    [[TITLES[window], f"{windows[window + '_start_ns']:.0f} ns", f"{windows[window + '_end_ns']:.0f} ns",
                      f"{windows[window + '_end_ns'] - windows[window + '_start_ns']:.0f} ns"] for window in ORDER]), ""]
    lines += [paragraph(
        "The full-load window is a train of 40 bunches at the minimum spacing and 40 at irregular spacing "
        "with every channel enabled. The idle window has the chip armed and the converters running with no "
        "marker. The channel-off windows replay the full-load train with one dipole channel disabled, Y in "
        "the workload run itself and X in a second run of it whose channel-off case disables X instead. "
        "Both second-run windows before it repeat the first run's, and only its channel-off window is "
        "kept."), ""]

    lines += heading("Typical corner")
    lines += [paragraph(
        "Standard-cell power is split as the timer groups it. The clock tree holds the clock buffers, "
        "inverters, clock gates and the clock mux, the registers hold the flip-flops with the internal power "
        "of their clock pins, and the logic holds every other standard cell. Each cell's power contains the "
        "switching of the net that it drives. The timer counts a cell in the clock tree when every output of "
        "it carries a clock, which holds for cells without an output as well, so the clock tree row also "
        f"contains the leakage of the decap, antenna and fill cells ({mw(split['idle']['no output'])} mW "
        "at the typical corner)."), ""]
    rows = [[label] + [mw(typ[window][key]) for window in ORDER] for label, key in PARTS]
    lines += [table(["part, mW"] + [TITLES[window] for window in ORDER], rows), ""]
    lines += [paragraph(
        "At the typical corner the power was also summed cell by cell, with the clock tree found by following "
        "each clock from its pad through buffers, inverters, gates and the mux, and the cells without an "
        "output added to it. The generator stops if a sum differs from its group by more than "
        f"{percent(split_tolerance, 2)} of the standard-cell power. In every run at least "
        f"{percent(annotation['min'], 2)} of the pins took their activity from the VCD."), ""]

    lines += heading("Spare cells")
    counts = {item["cells"] for item in spares.values()}
    if len(counts) != 1:
        raise CheckError("the windows' cell tables hold different numbers of spare cells")
    lines += [paragraph(
        f"The {counts.pop():,} spare cells are tied off and switch in no window, so they draw leakage alone. "
        "Their power was summed cell by cell at the typical corner, and it is counted in the standard-cell "
        "rows above (the flip-flops with the registers, the gates and tie cells with the logic)."), ""]
    rows = [[TITLES[window], f"{1e3 * spares[window]['leakage']:.2f}", f"{1e3 * spares[window]['total']:.2f}",
             percent(spares[window]["total"] / typ[window]["cells"], 3)] for window in ORDER]
    lines += [table(["window", "spare leakage, uW", "spare total, uW", "share of standard cells"], rows), ""]

    lines += heading("Ratios")
    lines += [paragraph(
        "The limits apply to standard-cell power. One channel off is the worse of the two dipole channels."), ""]
    rows = [[f"{TITLES[window]} over full load"] + [percent(ratios[corner][window], 2) for corner in CORNERS]
            for window in RATIO_WINDOWS]
    lines += [table(["ratio", "slow", "typical", "fast"], rows), ""]
    rows = []
    for corner in CORNERS:
        worse, checks = power_ratio.ratio_checks({window: power[corner][window]["cells"] for window in WINDOWS}, corner)
        for name, value, limit, passed in checks:
            label = f"{name}, {TITLES[worse][0]} binds" if name == "channel off" else name
            rows.append([label, CORNER_TITLES[corner], limit, percent(value, 3), "met" if passed else "missed"])
    lines += [table(["ratio", "corner", "limit", "value", "result"], rows), ""]
    worse = max(("chan_off", "chan_off_x"), key=lambda window: ratios["typ"][window])
    lines += [paragraph(
        f"The one-channel-off figure is the worse of the two dipole channels, here the {TITLES[worse]} "
        f"window at {percent(ratios['typ'][worse], 2)} of full load at the typical corner."), ""]
    lines += [paragraph(
        f"Of the {gated['flops']:,} flip-flops of the routed netlist, {gated['gated']:,} have at least one "
        "clock gate between their clock pin and the clock port, a share of "
        f"{percent(gated['share'], 2)} against a limit of {percent(gated['limit'], 0)} or more."), ""]

    lines += heading("Corners")
    lines += [paragraph(
        "The slow corner is 1.08 V and 125 C, the typical corner 1.2 V and 25 C and the fast corner 1.32 V "
        "and -40 C. The kit's fast SRAM view is characterized at -55 C, so the fast SRAM figures are taken "
        "15 C colder than those of the cells and pads."), ""]
    for window in ORDER:
        rows = [[label] + [mw(power[corner][window][key]) for corner in CORNERS] for label, key in PARTS]
        lines += [table([f"{TITLES[window]}, mW", "slow", "typical", "fast"], rows), ""]

    lines += heading("Core supply current")
    lines += [paragraph(
        "VDD carries the standard cells and the SRAMs. Its current below is their power over the corner's "
        "supply voltage, and it is an estimate because it includes the SRAMs."), ""]
    rows = []
    for corner in CORNERS:
        core = {window: power[corner][window]["cells"] + power[corner][window]["sram"] for window in ("full", "idle")}
        rows.append([CORNER_TITLES[corner], f"{VOLTS[corner]:.2f} V", mw(core["full"]),
                     f"{core['full'] / VOLTS[corner]:.1f}", f"{core['idle'] / VOLTS[corner]:.1f}"])
    lines += [table(["corner", "VDD", "full-load core power, mW", "full-load current, mA", "idle current, mA"],
                    rows), ""]
    volts = supply["VDD"]["volts"]
    lines += [paragraph(
        f"The sign-off IR analysis of run {run} took the sign-off power of the full-load window at the "
        "typical corner, without the pads' own power, and fed each net from its supply pads. The current is "
        f"that power over {volts:.2f} V."), ""]
    rows = [[net, mw(1e3 * supply[net]["power_w"]), f"{1e3 * supply[net]['power_w'] / volts:.1f}",
             str(supply[net]["pads"]), f"{1e3 * supply[net]['drop_v']:.2f}", f"{1e3 * supply[net]['segment_a']:.2f}"]
            for net in SUPPLY_NETS]
    lines += [table(["net", "power, mW", "current, mA", "pads", "worst drop, mV", "largest segment current, mA"],
                    rows), ""]

    lines += heading("Agreement with sign-off")
    lines += [paragraph(
        "The sign-off power check times the full-load window at the typical corner from a simulation of its "
        "own. The generator stops if the standard-cell figures differ by more than 10%."), ""]
    rows = []
    for label, key, reference in (("standard cells", "cells", "cells_mw"), ("SRAMs (estimate)", "sram", "macro_power_mw"),
                                  ("pads", "pads", "pad_power_mw")):
        rows.append([label, mw(signoff[reference]), mw(typ["full"][key]),
                     f"{100 * (typ['full'][key] / signoff[reference] - 1):+.1f}%"])
    lines += [table(["full load, mW", "sign-off", "this report", "difference"], rows), ""]

    lines += heading("Models and limits")
    lines += [paragraph(
        "The SRAM's Liberty holds one scalar energy per pin event and state, with no dependence on slew or "
        "load, and one leakage value for the whole macro. Every SRAM figure, and every total that contains "
        "one, is therefore marked as an estimate."), ""]
    lines += [paragraph(
        "The simulation has no cell delays, so glitch power is left out at every corner. The same activity "
        "is used at every corner, because the function does not change with the corner. The pads' power "
        "is that of the I/O cells' Liberty with the 5 pF load of the functional constraints on every "
        "output."), ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="layout folder with 6_final.v and 6_final.def")
    parser.add_argument("signoff", help="sign-off folder of that layout, with report.json, parasitics/ and ir/")
    parser.add_argument("run", help="run name given in the report")
    parser.add_argument("--design", required=True, help="the grade's design file, with the bench and the clock periods")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--grade", help="name of the grade, for the document and the output")
    parser.add_argument("--doc", required=True, help="the report to write, such as doc/power.rst")
    parser.add_argument("--out", default="build/power_report")
    parser.add_argument("--reuse", choices=["none", "vcd", "reports"], default="none",
                        help="take the window VCDs, or also every power report, from an earlier run in --out")
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tolerance", type=float, default=0.10, help="allowed difference from sign-off at full load")
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--split-tolerance", type=float, default=0.001,
                        help="allowed difference of the breakdown's sums from the timer's groups")
    parser.add_argument("--sim-timeout", type=int, default=1800)
    parser.add_argument("--power-timeout", type=int, default=1800)
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    args.openroad = os.environ.get("OPENROAD", "openroad")

    try:
        for folder in (args.layout, args.signoff, args.out):
            checkout_name(folder)
        _, args.period, period_line = power_ratio.read_grade(args.design, args.sdc, args.grade)
        print(period_line)
        netlist = need(os.path.join(args.layout, "6_final.v"), "netlist")
        def_file = need(os.path.join(args.layout, "6_final.def"), "layout")
        spefs = {corner: corner_spef(args.signoff, corner) for corner in CORNERS}
        signoff = signoff_figures(args.signoff, def_file, [args.design, args.sdc])
        supply = supply_run(args.signoff, supply_pads(def_file))
        commit = commit_of(["scripts/power_report.py", "scripts/power_breakdown.py", "scripts/power_breakdown.tcl",
                            "scripts/power_ratio.py", "scripts/power_ratio_tb.sv", "scripts/gated_share.py",
                            checkout_name(args.design), checkout_name(args.sdc), "flow/settings.tcl"])

        # typical corner, with the simulation
        typ_dir, result, logs = run_breakdown(args, netlist, def_file, spefs["typ"])
        windows = result["windows"]
        power = {"typ": {window: parts(logs[window]["ideal"]) for window in WINDOWS}}
        annotation = {"min": min(logs[window]["annotated"] for window in WINDOWS)}
        split = breakdown_split(result)
        agreement = check_split(power, split, args.split_tolerance)
        spares = spare_power(typ_dir)

        # other corners from the same VCDs
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for corner in ("slow", "fast"):
                for window in WINDOWS:
                    jobs[(corner, window)] = pool.submit(run_corner, args, corner, window, def_file, spefs[corner], typ_dir)
            for corner in ("slow", "fast"):
                power[corner] = {}
                for window in WINDOWS:
                    found = jobs[(corner, window)].result()
                    power[corner][window] = parts(found["groups"])
                    annotation["min"] = min(annotation["min"], found["annotated"])
        if not args.keep_vcd:
            for window in WINDOWS:
                vcd = os.path.join(typ_dir, f"{window}.vcd")
                if os.path.exists(vcd):
                    os.remove(vcd)

        ratios = {corner: {window: power[corner][window]["cells"] / power[corner]["full"]["cells"]
                           for window in RATIO_WINDOWS} for corner in CORNERS}
        gated = gated_share(args, netlist)

        difference = power["typ"]["full"]["cells"] / signoff["cells_mw"] - 1
        if abs(difference) > args.tolerance:
            raise CheckError(f"full-load cell power {power['typ']['full']['cells']:.3f} mW differs from sign-off's "
                             f"{signoff['cells_mw']:.3f} mW by {100 * difference:+.1f}%")
    except (CheckError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"power report: FAIL ({error})")
        return 1

    inputs = [("design file", args.design), ("constraints", args.sdc), ("netlist", netlist), ("layout", def_file)] + \
             [(f"parasitics, {CORNER_TITLES[corner]}", spefs[corner]) for corner in CORNERS] + \
             [("sign-off report", os.path.join(args.signoff, "report.json"))]
    inputs = [(key, checkout_name(value)) for key, value in inputs]
    write_doc(args.doc, args.run, commit, args.grade, args.period, inputs, windows, power, ratios, gated, supply,
              signoff, annotation, split, args.split_tolerance, spares)

    print(f"run {args.run}, commit {commit}, {period_line}")
    print(f"{'corner':6s} {'window':9s} {'clock':>8s} {'regs':>8s} {'logic':>8s} {'cells':>8s} {'sram':>8s} {'pads':>8s}")
    for corner in CORNERS:
        for window in ORDER:
            item = power[corner][window]
            print(f"{corner:6s} {window:9s} " + " ".join(f"{item[key]:8.3f}" for key in
                                                         ("clock", "registers", "logic", "cells", "sram", "pads")))
    for corner in CORNERS:
        for window in RATIO_WINDOWS:
            print(f"{window} / full at {corner} {100 * ratios[corner][window]:.2f}%")
        _, checks = power_ratio.ratio_checks({window: power[corner][window]["cells"] for window in WINDOWS}, corner)
        for name, value, limit, passed in checks:
            print(f"{name} at {corner} {100 * value:.3f}% (limit {limit}): {'met' if passed else 'missed'}")
    for window in ORDER:
        print(f"spares at typ {window:9s} {spares[window]['cells']} cells, leakage {1e3 * spares[window]['leakage']:.3f} uW, "
              f"total {1e3 * spares[window]['total']:.3f} uW")
    for window in ORDER:
        item = split[window]
        print(f"split at typ {window:9s} clock tree {item['tree']:.6f} + no output {item['no output']:.6f} "
              f"= {item['clock']:.6f} mW against {power['typ'][window]['clock']:.6f} mW, "
              f"largest difference {100 * agreement[window]:.5f}% of cells")
    print(f"gated share {100 * gated['share']:.2f}%")
    print(f"wrote {args.doc}")
    print("power report: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
