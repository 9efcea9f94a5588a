#!/usr/bin/env python3
"""Fit the layout flow's per-layer wire RC to sign-off's extraction on the worst setup paths.

The timer runs rc_correlation.tcl twice: once on sign-off's layout and parasitics to find the paths,
and once on the global-routed layout to time the same ends under the present and the fitted values.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CUT_PATTERN = re.compile(r"^(Cont|Via\d|TopVia\d)$")


def fail(message):
    sys.exit(f"rc_correlation: {message}")


def plain(name):
    return name.replace("\\", "")


def run_timer(timer, env, log):
    command = timer.split() + ["-no_splash", "-threads", "4", "-exit", str(ROOT / "scripts" / "rc_correlation.tcl")]
    with open(log, "w") as out:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        fail(f"timer exited with {result.returncode}, see {log}")
    text = Path(log).read_text()
    if re.search(r"^(Error|\[ERROR)", text, re.M):
        fail(f"timer reported an error, see {log}")


def read_paths(path):
    worst, ends, nets = None, [], {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst_slack":
            worst = float(fields[1])
        elif fields[0] == "path":
            ends.append((int(fields[1]), float(fields[2]), fields[3]))
        elif fields[0] == "net":
            entry = nets.setdefault(fields[2], {"ranks": set(), "clock": False, "pins": []})
            entry["ranks"].add(int(fields[1]))
            entry["clock"] |= fields[4] == "1"
            if fields[1] == "1":
                entry["pins"].append(fields[3])
        else:
            fail(f"unparsed line in {path}: {line!r}")
    if worst is None or not ends:
        fail(f"{path} holds no worst slack or no paths")
    return worst, ends, nets


def via_layers(lef_paths, def_text):
    layers = {}
    for lef in lef_paths:
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", Path(lef).read_text(), re.M | re.S | re.I):
            layers[name] = (re.findall(r"LAYER\s+(\S+)\s*;", body), 1)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for block in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", block)
            if not match:
                continue
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
            array = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
            count = int(array.group(1)) * int(array.group(2)) if array else 1
            layers[match.group(1)] = (list(found.groups()) if found else re.findall(r"\+ RECT (\S+)", block), count)
    result = {}
    for name, (names, count) in layers.items():
        cuts = [layer for layer in names if CUT_PATTERN.match(layer)]
        metals = [layer for layer in names if not CUT_PATTERN.match(layer)]
        if cuts:
            result[name] = (cuts[0], sorted(set(metals)), count)
    if not result:
        fail("no via definitions found")
    return result


def clip(x0, y0, x1, y1, box):
    # length of an axis-parallel segment inside the box
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0.0
        low, high = sorted((x0, x1))
        return max(0.0, min(high, bx1) - max(low, bx0))
    if not bx0 <= x0 <= bx1:
        return 0.0
    low, high = sorted((y0, y1))
    return max(0.0, min(high, by1) - max(low, by0))


def read_def(def_path, lef_paths, channel_macros):
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = via_layers(lef_paths, text)

    macros = {}
    for name, x, y in re.findall(r"^\s+- (\S+) RM_\S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        macros[plain(name)] = (int(x) / scale, int(y) / scale)
    lef_text = "".join(Path(lef).read_text() for lef in lef_paths)
    width, height = (float(value) for value in re.search(r"MACRO RM_\S+.*?SIZE (\S+) BY (\S+)", lef_text, re.S).groups())
    try:
        west, north = (macros[name] for name in channel_macros)
    except KeyError as missing:
        fail(f"macro {missing} not in {def_path}")
    channel = (west[0] + width, min(west[1], north[1]), north[0], max(west[1], north[1]) + height)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS section in {def_path}")
    nets = {}
    for block in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if not match:
            continue
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", block, re.S)
        lengths = dict.fromkeys(METALS, 0.0)
        cuts = {}
        inside = dict.fromkeys(METALS, 0.0)
        if routed:
            for element in re.split(r"\bNEW\b", routed.group(1)):
                element = re.sub(r"RECT \([^)]*\)|VIRTUAL \([^)]*\)|MASK \d+|TAPER(RULE \S+)?|STYLE \d+", " ", element)
                tokens = re.findall(r"\([^)]*\)|[^\s()+]+", element)
                if not tokens:
                    continue
                layer, previous = tokens[0], None
                for token in tokens[1:]:
                    if token.startswith("("):
                        values = token[1:-1].split()
                        x = previous[0] if values[0] == "*" else int(values[0]) / scale
                        y = previous[1] if values[1] == "*" else int(values[1]) / scale
                        if previous is not None and layer in lengths:
                            lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                            inside[layer] += clip(previous[0], previous[1], x, y, channel)
                        previous = (x, y)
                    elif token in vias:
                        cut, metals, count = vias[token]
                        cuts[cut] = cuts.get(cut, 0) + count
                        others = [metal for metal in metals if metal != layer]
                        if others:
                            layer = others[0]
                    elif token.startswith("USE") or token in ("SHIELD", "NOSHIELD"):
                        break
                    else:
                        fail(f"unparsed route token {token!r} in net {match.group(1)}")
        nets[plain(match.group(1))] = {"length": lengths, "cuts": cuts, "channel": inside, "clock": "+ USE CLOCK" in block}
    return nets, channel


def read_spef(spef_path):
    nets = {}
    names = {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = plain(names.get(key, key))
                nets[net] = {"cap": float(total) * c_unit, "res": 0.0}
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net, section = None, None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and net is not None and line.strip():
                nets[net]["res"] += float(line.split()[3]) * r_unit
            elif net is None and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if c_unit is None or r_unit is None or not nets:
        fail(f"{spef_path} has no units or no nets")
    return nets


def read_setrc(path):
    layers, cuts = {}, {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0]
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
        if not match:
            continue
        resistance = re.search(r"-resistance\s+(\S+)", match.group(3))
        capacitance = re.search(r"-capacitance\s+(\S+)", match.group(3))
        if match.group(1) == "layer":
            # kohm/um and pF/um in the file, ohm/um and fF/um here
            layers[match.group(2)] = (float(resistance.group(1)) * 1e3, float(capacitance.group(1)) * 1e3)
        else:
            cuts[match.group(2)] = float(resistance.group(1)) * 1e3
    missing = [layer for layer in METALS if layer not in layers] + [cut for cut in CUTS if cut not in cuts]
    if missing:
        fail(f"{path} sets no value for {', '.join(missing)}")
    return layers, cuts


def nonnegative_fit(matrix, target):
    # least squares, with columns that come out negative held at zero
    free = list(range(matrix.shape[1]))
    while True:
        solution, *_ = np.linalg.lstsq(matrix[:, free], target, rcond=None)
        if (solution >= 0).all():
            break
        free = [column for column, value in zip(free, solution) if value >= 0]
    coefficients = np.zeros(matrix.shape[1])
    coefficients[free] = solution
    return coefficients


def quality(model, target):
    residual = target - model
    relative = np.abs(residual) / np.maximum(target, 1e-12)
    r_squared = 1 - (residual ** 2).sum() / ((target - target.mean()) ** 2).sum()
    return {"r2": r_squared, "rms": np.sqrt((residual ** 2).mean()), "bias": model.sum() / target.sum() - 1,
            "median": np.median(relative), "p90": np.percentile(relative, 90)}


def quality_row(label, stats, unit):
    return (f"  {label:<30} R2 {stats['r2']:7.4f}  rms {stats['rms']:8.3f} {unit}  total {stats['bias']:+7.1%}  "
            f"median |err| {stats['median']:6.1%}  p90 {stats['p90']:6.1%}")


def worst_path_wires(report, pins_to_nets):
    # input pin rows of report_checks -fields input_pins carry slew, wire delay and time, and no cap
    delays = {}
    rows = re.findall(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \(", Path(report).read_text(), re.M)
    for _, delay, _, pin in rows[1:]:
        if pin not in pins_to_nets:
            fail(f"pin {pin} of {report} is not on the worst path")
        net = pins_to_nets[pin]
        delays[net] = delays.get(net, 0.0) + float(delay)
    if not delays:
        fail(f"no wire delays found in {report}")
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    build = ROOT / "build"
    parser.add_argument("--work", default=build / "rc_work", type=Path)
    parser.add_argument("--timer", default="openroad -no_init", help="OpenROAD-compatible command for the sign-off layout")
    parser.add_argument("--router", default="openroad -no_init", help="OpenROAD-compatible command that reads --grt-db")
    parser.add_argument("--def", dest="def_path", default=build / "final3" / "6_final.def", type=Path)
    parser.add_argument("--signoff-db", default=build / "signoff" / "final3" / "layout" / "final.odb", type=Path)
    parser.add_argument("--signoff-spef", default=build / "signoff" / "final3" / "parasitics" / "slow_1p08V_125C.spef", type=Path)
    parser.add_argument("--flow-spef", default=build / "final3" / "6_final.spef", type=Path)
    parser.add_argument("--grt-db", default=build / "final3" / "5_1_grt.odb", type=Path)
    parser.add_argument("--sdc", default=ROOT / "constraints" / "func.sdc", type=Path)
    parser.add_argument("--count", default=300, type=int)
    parser.add_argument("--channel", nargs=2, default=["u_core.u_channel_x.u_memory.u_weight_ram.u_macro",
                                                       "u_core.u_channel_y.u_memory.u_template_ram.u_macro"],
                        help="memory west and memory east of the channel")
    parser.add_argument("--skip-compare", action="store_true")
    args = parser.parse_args()

    for path in (args.def_path, args.signoff_db, args.signoff_spef, args.flow_spef, args.grt_db, args.sdc):
        if not Path(path).is_file():
            fail(f"missing input {path}")
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]

    # worst setup paths under sign-off's parasitics
    common = {"RC_OUT": str(work), "RC_SDC": str(args.sdc), "RC_SPEF": str(args.signoff_spef)}
    run_timer(args.timer, {**common, "RC_STEP": "paths", "RC_DB": str(args.signoff_db), "RC_COUNT": str(args.count)},
              work / "paths.log")
    worst, ends, path_nets = read_paths(work / "paths.tsv")
    print(f"{len(ends)} setup paths from {ends[0][1]:.4f} to {ends[-1][1]:.4f} ns, {len(path_nets)} nets")

    # lengths, vias and both extractions
    routes, channel = read_def(args.def_path, lefs, args.channel)
    signoff = read_spef(args.signoff_spef)
    flow = read_spef(args.flow_spef)
    present_layers, present_cuts = read_setrc(platform / "setRC.tcl")
    print(f"channel between the X and Y tiles: x {channel[0]:.2f} to {channel[2]:.2f} um, y {channel[1]:.2f} to {channel[3]:.2f} um")

    def table(names, label):
        rows, unextracted = [], []
        for name in names:
            # the pad nets are special nets, which neither the router nor the extraction sees
            if name not in routes or name not in signoff or name not in flow:
                unextracted.append(name)
                continue
            route = routes[name]
            if sum(route["length"].values()) == 0:
                continue
            rows.append((name, [route["length"][layer] for layer in METALS], [route["cuts"].get(cut, 0) for cut in CUTS],
                         signoff[name]["cap"], signoff[name]["res"], flow[name]["cap"], flow[name]["res"]))
        if unextracted:
            print(f"{label}: {len(unextracted)} nets left out, not routed or not in both SPEF files: {' '.join(unextracted[:5])}")
        return rows

    fit_rows = table(sorted(path_nets), "path nets")
    lengths = np.array([row[1] for row in fit_rows])
    cuts = np.array([row[2] for row in fit_rows], dtype=float)
    signoff_cap = np.array([row[3] for row in fit_rows])
    signoff_res = np.array([row[4] for row in fit_rows])
    flow_cap = np.array([row[5] for row in fit_rows])
    flow_res = np.array([row[6] for row in fit_rows])
    present_r = np.array([present_layers[layer][0] for layer in METALS])
    present_c = np.array([present_layers[layer][1] for layer in METALS])
    present_v = np.array([present_cuts[cut] for cut in CUTS])

    # fit
    fitted_c = nonnegative_fit(lengths, signoff_cap)
    fitted_rv = nonnegative_fit(np.hstack([lengths, cuts]), signoff_res)
    fitted_r, fitted_v = fitted_rv[:len(METALS)], fitted_rv[len(METALS):]
    flow_c_fit = nonnegative_fit(lengths, flow_cap)
    flow_rv_fit = nonnegative_fit(np.hstack([lengths, cuts]), flow_res)
    total = lengths.sum(axis=1)
    wire_c = nonnegative_fit(total[:, None], signoff_cap)[0]
    wire_r = nonnegative_fit(np.hstack([total[:, None], cuts.sum(axis=1)[:, None]]), signoff_res)

    print(f"\n{len(fit_rows)} routed nets in the fit, {lengths.sum() / 1e3:.1f} mm of wire")
    print("  R and C per um, ohm and fF; 'flow ext' is the same fit to the flow's own extraction")
    print(f"  {'layer':<8}{'length um':>12}{'R now':>10}{'R fit':>10}{'flow ext':>10}{'C now':>10}{'C fit':>10}{'flow ext':>10}")
    for index, layer in enumerate(METALS):
        print(f"  {layer:<8}{lengths[:, index].sum():12.0f}{present_r[index]:10.3f}{fitted_r[index]:10.3f}"
              f"{flow_rv_fit[index]:10.3f}{present_c[index]:10.4f}{fitted_c[index]:10.4f}{flow_c_fit[index]:10.4f}")
    print(f"  {'via':<8}{'count':>12}{'R now':>10}{'R fit':>10}{'flow ext':>10}   (ohm per cut)")
    for index, cut in enumerate(CUTS):
        print(f"  {cut:<8}{cuts[:, index].sum():12.0f}{present_v[index]:10.2f}{fitted_v[index]:10.2f}"
              f"{flow_rv_fit[len(METALS) + index]:10.2f}")
    print(f"  one layer for all: R {wire_r[0]:.3f} ohm/um and {wire_r[1]:.2f} ohm per via, C {wire_c:.4f} fF/um")

    print("\ncapacitance against sign-off, path nets")
    print(quality_row("present set_layer_rc", quality(lengths @ present_c, signoff_cap), "fF"))
    print(quality_row("flow extraction", quality(flow_cap, signoff_cap), "fF"))
    print(quality_row("fitted", quality(lengths @ fitted_c, signoff_cap), "fF"))
    print("resistance against sign-off, path nets")
    print(quality_row("present set_layer_rc", quality(lengths @ present_r + cuts @ present_v, signoff_res), "ohm"))
    print(quality_row("flow extraction", quality(flow_res, signoff_res), "ohm"))
    print(quality_row("fitted", quality(lengths @ fitted_r + cuts @ fitted_v, signoff_res), "ohm"))

    # the rest of the signal nets check the fit on nets it did not see
    others = [name for name in routes if name not in path_nets and name in signoff and name in flow
              and not routes[name]["clock"] and sum(routes[name]["length"].values()) > 0]
    other_rows = table(others, "other nets")
    other_lengths = np.array([row[1] for row in other_rows])
    other_cuts = np.array([row[2] for row in other_rows], dtype=float)
    other_cap = np.array([row[3] for row in other_rows])
    other_res = np.array([row[4] for row in other_rows])
    print(f"check on {len(other_rows)} other routed nets")
    print(quality_row("present C", quality(other_lengths @ present_c, other_cap), "fF"))
    print(quality_row("fitted C", quality(other_lengths @ fitted_c, other_cap), "fF"))
    print(quality_row("present R", quality(other_lengths @ present_r + other_cuts @ present_v, other_res), "ohm"))
    print(quality_row("fitted R", quality(other_lengths @ fitted_r + other_cuts @ fitted_v, other_res), "ohm"))

    # fitted values in the flow's units, kohm/um and pF/um
    lines = [f"# generated by scripts/rc_correlation.py from {args.signoff_spef.name} on {len(fit_rows)} nets"]
    for index, layer in enumerate(METALS):
        resistance = fitted_r[index] if fitted_r[index] > 0 else present_r[index]
        capacitance = fitted_c[index] if fitted_c[index] > 0 else present_c[index]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance / 1e3:.5E} -capacitance {capacitance / 1e3:.5E}")
    for index, cut in enumerate(CUTS):
        resistance = fitted_v[index] if fitted_v[index] > 0 else present_v[index]
        lines.append(f"set_layer_rc -via {cut} -resistance {resistance / 1e3:.4E}")
    lines.append(f"set_wire_rc -signal -resistance {wire_r[0] / 1e3:.5E} -capacitance {wire_c / 1e3:.5E}")
    fitted_file = work / "fitted_rc.tcl"
    fitted_file.write_text("\n".join(lines) + "\n")
    print("\n" + "\n".join(lines[1:]))

    with open(work / "nets.tsv", "w") as out:
        out.write("net\tclock\t" + "\t".join(METALS) + "\t" + "\t".join(CUTS)
                  + "\tchannel_um\tsignoff_fF\tsignoff_ohm\tflow_fF\tflow_ohm\tpresent_fF\tpresent_ohm\tfitted_fF\tfitted_ohm\n")
        for row, length, cut in zip(fit_rows, lengths, cuts):
            name = row[0]
            out.write("\t".join([name, str(int(path_nets[name]["clock"]))] + [f"{value:.2f}" for value in length]
                                + [str(int(value)) for value in cut]
                                + [f"{sum(routes[name]['channel'].values()):.2f}"]
                                + [f"{value:.3f}" for value in (row[3], row[4], row[5], row[6], length @ present_c,
                                                                length @ present_r + cut @ present_v, length @ fitted_c,
                                                                length @ fitted_r + cut @ fitted_v)]) + "\n")

    # path nets in the channel
    in_channel = {row[0]: sum(routes[row[0]]["channel"].values()) for row in fit_rows}
    crossing = [name for name, length in in_channel.items() if length > 0]
    clocks = sum(path_nets[name]["clock"] for name in crossing)
    print(f"\n{len(crossing)} path nets run in the channel, {clocks} of them clock nets")
    for name in crossing:
        print(f"  {name}: {in_channel[name]:.1f} um")

    # worst path
    pins_to_nets = {pin: name for name, entry in path_nets.items() for pin in entry["pins"]}
    wires = worst_path_wires(work / "worst_path_signoff.rpt", pins_to_nets)
    print(f"worst path {ends[0][2]}: {len(wires)} data nets, wire delay {sum(wires.values()):.4f} ns")
    for name in wires:
        if in_channel.get(name, 0) > 0:
            print(f"  {name}: {in_channel[name]:.1f} um in the channel, wire delay {wires[name]:.4f} ns")
    if not any(in_channel.get(name, 0) > 0 for name in wires):
        print("  no net of the worst path runs in the channel")

    if args.skip_compare:
        return
    run_timer(args.router, {**common, "RC_STEP": "compare", "RC_DB": str(args.grt_db), "RC_PATHS": str(work / "paths.tsv"),
                            "RC_FITTED": str(fitted_file), "RC_FLOW_SPEF": str(args.flow_spef)}, work / "compare.log")
    worst_by_source, slacks = {}, {}
    for line in (work / "compare.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst_slack":
            worst_by_source[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            slacks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif fields[0] != "wire_cap":
            fail(f"unparsed line in compare.tsv: {line!r}")
    sources = ["present", "fitted", "flow_spef", "signoff"]
    if any(source not in worst_by_source for source in sources):
        fail("compare.tsv lacks a source")
    reference = np.array([slacks["signoff"][end[2]] for end in ends])
    print(f"\nsetup at the slow corner on {args.grt_db.name}, worst slack and the {len(ends)} ends against sign-off (ns)")
    print(f"  present estimate without on-chip variation: worst {worst_by_source['present_single']:.4f}")
    for source in sources:
        values = np.array([slacks[source][end[2]] for end in ends])
        difference = values - reference
        print(f"  {source:<10} worst {worst_by_source[source]:8.4f}  first end {values[0]:8.4f}  "
              f"mean over sign-off {difference.mean():+.4f}  range {difference.min():+.4f} to {difference.max():+.4f}")
    print(f"  sign-off layout with sign-off parasitics: worst {worst:.4f}")


if __name__ == "__main__":
    main()
