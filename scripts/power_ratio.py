#!/usr/bin/env python3
"""Idle and one-channel-off standard-cell power against full load at each corner, from the workload's windows."""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

# The workload run prints three windows. The released case folder disables the Y channel in the
# channel-off window; a second run on a case folder whose channel-off case disables the X channel
# instead gives the window chan_off_x on the same full-load train.
BENCH_WINDOWS = ["idle", "full", "chan_off"]
WINDOWS = ["idle", "full", "chan_off", "chan_off_x"]
CHANNEL_OFF = ["chan_off", "chan_off_x"]
RATIO_WINDOWS = ["idle", "chan_off", "chan_off_x"]
TITLES = {"idle": "idle", "full": "full load", "chan_off": "channel off (Y)", "chan_off_x": "channel off (X)"}
CORNERS = ["typ", "slow", "fast"]

# Idle and the worse of the two channel-off windows against full load. Channel off must stay under 72%
# at every corner, and release 1.5 holds it to 71.0% at the typical corner.
RULES = [
    # ratio, corners (None for every corner), bound, strict
    ("idle", None, 0.15, False),
    ("channel off", None, 0.72, True),
    ("channel off", ["typ"], 0.710, False),
]
CASES = "tests/cases"
X_CASE = "workload_chan_off_x"
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]


class CheckError(Exception):
    pass


def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} still running after {timeout} s, see {log_path}")
        except OSError as error:
            raise CheckError(f"{command[0]} did not start: {error}")
    return status, open(log_path, errors="replace").read()


def figures(text):
    found = {}
    for match in re.finditer(r"^FIGURE (\w+) (\S+)$", text, re.M):
        found[match.group(1)] = float(match.group(2))
    return found


# grade

def clock_period(design, path, port="clk"):
    periods = [clock.get("period_ns") for clock in design.get("clocks", []) if clock.get("port") == port]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)):
        raise CheckError(f"{path} gives no single period for {port}")
    return float(periods[0])


def sdc_clock_period(path, name="clk"):
    found = []
    for line in open(path):
        if re.match(r"\s*create_clock\b", line) and re.search(rf"-name\s+{name}\b", line):
            period = re.search(r"-period\s+([\d.]+)", line)
            if period:
                found.append(float(period.group(1)))
    if len(found) != 1:
        raise CheckError(f"{path} creates no single clock {name} with a period")
    return found[0]


def read_grade(design_path, sdc_path, grade=None):
    """Reads a grade's design file and checks that its constraints give clk the same period."""
    for path in (design_path, sdc_path):
        if not os.path.exists(path):
            raise CheckError(f"{path} not found")
    design = json.load(open(design_path))
    period = clock_period(design, design_path)
    constrained = sdc_clock_period(sdc_path)
    if abs(constrained - period) > 1e-6:
        raise CheckError(f"{sdc_path} gives clk {constrained:g} ns and {design_path} {period:g} ns: not one grade")
    label = f"clk period {period:g} ns ({'grade ' + grade if grade else design_path})"
    return design, period, label


def check_timer_period(text, period, log_path):
    """Fails unless the power run's timer took clk at the grade's period."""
    found = re.search(r"^clk period (\S+)$", text, re.M)
    if not found:
        raise CheckError(f"no clk period in {log_path}")
    if abs(float(found.group(1)) - period) > 1e-4:
        raise CheckError(f"the timer took clk at {found.group(1)} ns, the grade at {period:g} ns (see {log_path})")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_signoff_inputs(report_path, paths):
    """Fails unless the sign-off run of report_path read every file of paths as it is now."""
    if not os.path.exists(report_path):
        raise CheckError(f"sign-off report {report_path} not found")
    inputs = json.load(open(report_path)).get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise CheckError(f"{report_path} lists no inputs")
    for path in paths:
        if sha256(path) not in inputs.values():
            raise CheckError(f"{report_path} was not run on {path} as it is now")


def corner_spefs(folder, corners):
    spefs = {}
    for corner in corners:
        found = glob.glob(os.path.join(folder, f"{corner}_*.spef"))
        if len(found) != 1:
            raise CheckError(f"{len(found)} SPEF files for the {corner} corner in {folder}, expected 1")
        spefs[corner] = found[0]
    return spefs


def ratio_checks(cell_power, corner):
    """The ratios of one corner against RULES: the worse channel-off window and (ratio, value, limit, passed)."""
    worse = max(CHANNEL_OFF, key=lambda window: cell_power[window])
    values = {"idle": cell_power["idle"] / cell_power["full"], "channel off": cell_power[worse] / cell_power["full"]}
    checks = []
    for name, corners, bound, strict in RULES:
        if corners is not None and corner not in corners:
            continue
        passed = values[name] < bound if strict else values[name] <= bound
        checks.append((name, values[name], f"{'under' if strict else 'at most'} {100 * bound:.1f}%", passed))
    return worse, checks


def simulate(args, design, dump_args, log_name, cases=None):
    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        raise CheckError("SIM_RUN is not set; run it through make, which takes the simulator from tools/tools.mk")
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "workload" in entry]
    if len(workload) != 1:
        raise CheckError(f"{args.design} names no single workload run")
    period = clock_period(design, args.design)
    command = shlex.split(simulator) + [args.netlist] + bench["files"] + [
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_ratio_tb.sv"),
        "--top", bench["top"], "--top", "power_ratio_dump"] + shlex.split(workload[0]) + [f"+period_ns={period}"] + dump_args
    if cases:
        command.append(f"+cases={cases}")
    status, text = run(command, os.path.join(args.out, log_name), args.sim_timeout)
    if status != 0 and not args.allow_bench_fail:
        raise CheckError(f"workload run failed (exit {status}, see {args.out}/{log_name})")
    if "BENCH PASS" not in text:
        if not args.allow_bench_fail:
            raise CheckError(f"workload run did not pass (see {args.out}/{log_name})")
        print(f"note: the workload run on this netlist did not pass its own checks (see {args.out}/{log_name})")
    windows = {}
    found = figures(text)
    for window in BENCH_WINDOWS:
        for edge in ("start", "end"):
            key = f"{window}_{edge}_ns"
            if key not in found:
                raise CheckError(f"workload run printed no FIGURE {key}")
            windows[key] = found[key]
        if windows[f"{window}_end_ns"] <= windows[f"{window}_start_ns"]:
            raise CheckError(f"window {window} is empty")
    order = [windows[f"{window}_{edge}_ns"] for window in BENCH_WINDOWS for edge in ("start", "end")]
    if order != sorted(order):
        raise CheckError("windows overlap or are out of order")
    return windows


# VCD

def split_vcd(path, windows, out, names=None):
    """Writes one VCD per dump window: the header, the values at the window's start and its changes."""
    names = names or BENCH_WINDOWS
    header = []
    outputs = []
    current = None
    state = "header"
    time_line = None
    offset = 0
    spans = {}
    with open(path) as source:
        for line in source:
            if state == "header":
                header.append(line)
                if line.startswith("$enddefinitions"):
                    state = "between"
                continue
            if line.startswith("#"):
                time_line = line
                if current is not None:
                    spans[len(outputs) - 1] = int(line[1:]) - offset
                    current.write(f"#{spans[len(outputs) - 1]}\n")
                continue
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("$dumpvars", "$dumpon"):
                if len(outputs) == len(names):
                    raise CheckError(f"{path}: more dump windows than expected")
                name = os.path.join(out, f"{names[len(outputs)]}.vcd")
                current = open(name, "w")
                outputs.append(name)
                current.writelines(header)
                # each window starts at time 0, so that its length is the span of its own file
                offset = int(time_line[1:]) if time_line else 0
                current.write("#0\n$dumpvars\n")
                state = "values"
                continue
            if word == "$dumpoff":
                if current is None:
                    raise CheckError(f"{path}: $dumpoff outside a window")
                current.close()
                current = None
                state = "off"
                continue
            if word == "$end":
                if state == "values" and current is not None:
                    current.write("$end\n")
                    state = "on"
                elif state == "off":
                    state = "between"
                continue
            if state in ("values", "on") and current is not None:
                current.write(line)
            elif state != "off" and line.strip():
                raise CheckError(f"{path}: cannot read '{line.strip()[:60]}'")
    if current is not None:
        current.close()
    if len(outputs) != len(names):
        raise CheckError(f"{path}: {len(outputs)} dump windows, expected {len(names)}")

    # each file must span its window
    scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(header))
    if not scale:
        raise CheckError(f"{path}: no timescale")
    tick_ns = int(scale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    for index, (window, bench_window) in enumerate(zip(names, BENCH_WINDOWS)):
        length = windows[f"{bench_window}_end_ns"] - windows[f"{bench_window}_start_ns"]
        if abs(spans.get(index, 0) * tick_ns - length) > 1.0:
            raise CheckError(f"{path}: the {window} dump spans {spans.get(index, 0) * tick_ns:.0f} ns, not {length:.0f} ns")
    return outputs


def x_case_folder(out):
    """A case folder for the workload run whose channel-off case is the one with the X channel off."""
    folder = os.path.join(out, "cases_x")
    os.makedirs(folder, exist_ok=True)
    links = {"workload_idle": "workload_idle", "workload_full": "workload_full", "workload_chan_off": X_CASE}
    for name, target in links.items():
        source = os.path.join(CASES, target)
        if not os.path.exists(os.path.join(source, "meta.hex")):
            raise CheckError(f"case {source} not found (model/make_cases.py writes it)")
        copy = os.path.join(folder, name)
        if os.path.islink(copy):
            os.remove(copy)
        elif os.path.exists(copy):
            shutil.rmtree(copy)
        shutil.copytree(source, copy)
    return folder


def dump_windows(args, design, out):
    """Runs the workload twice, with Y and then X off in its channel-off window, and writes one VCD
    per window of WINDOWS into out. Returns the windows' bounds in ns."""
    cases_x = x_case_folder(out)
    runs = {"y": (None, ""), "x": (cases_x, "_x")}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        found = {key: pool.submit(simulate, args, design, [], f"windows{suffix}.log", cases)
                 for key, (cases, suffix) in runs.items()}
        bounds = {key: job.result() for key, job in found.items()}
    for window in ("idle", "full"):
        for edge in ("start", "end"):
            key = f"{window}_{edge}_ns"
            if bounds["x"][key] != bounds["y"][key]:
                raise CheckError(f"the X run's {key} is {bounds['x'][key]:.0f}, the Y run's {bounds['y'][key]:.0f}: "
                                 "the two runs do not share the idle and full-load windows")
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for key, (cases, suffix) in runs.items():
            vcd = os.path.join(out, f"workload{suffix}.vcd")
            dump_args = [f"+vcd={vcd}"] + [f"+{name}={value:.0f}" for name, value in bounds[key].items()]
            jobs[key] = (vcd, pool.submit(simulate, args, design, dump_args, f"workload{suffix}.log", cases))
        for key, (vcd, job) in jobs.items():
            if job.result() != bounds[key]:
                raise CheckError(f"the dumping run ({key}) gave other windows than the first run")
    split_vcd(jobs["y"][0], bounds["y"], out)
    os.remove(jobs["y"][0])
    # the X run's idle and full-load windows repeat the Y run's; only its channel-off window is kept
    split_vcd(jobs["x"][0], bounds["x"], out, ["idle_x", "full_x", "chan_off_x"])
    os.remove(jobs["x"][0])
    for name in ("idle_x", "full_x"):
        os.remove(os.path.join(out, f"{name}.vcd"))
    windows = dict(bounds["y"])
    windows["chan_off_x_start_ns"] = bounds["x"]["chan_off_start_ns"]
    windows["chan_off_x_end_ns"] = bounds["x"]["chan_off_end_ns"]
    return windows


# power

def parse_power(text, log_path):
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in GROUPS:
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                raise CheckError(f"unreadable power line '{line.strip()}' in {log_path}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"power report lacks {', '.join(missing)} (see {log_path})")
    return groups


def annotation(text, log_path):
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation count in {log_path}")
    total = int(annotated.group(1)) + int(unannotated.group(1))
    return int(annotated.group(1)) / total if total else 0.0


def signoff_cell_power(path):
    if not os.path.exists(path):
        raise CheckError(f"no sign-off report {path} to compare the full-load figure with")
    with open(path) as stream:
        report = json.load(stream)
    values = report.get("figures", report)
    try:
        return float(values["power_mw"]) - float(values["macro_power_mw"]) - float(values["pad_power_mw"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path} has no power_mw, macro_power_mw and pad_power_mw figures")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist to simulate")
    parser.add_argument("--design", required=True, help="the grade's design file, with the bench and the clk period")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--grade", help="name of the grade, for the output")
    parser.add_argument("--def", dest="def_file", help="layout with the same instances, for wire estimates")
    parser.add_argument("--parasitics", help="folder with one extracted SPEF a corner (CORNER_*.spef); "
                        "without it wires are estimated from placement")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--signoff", help="sign-off report.json of the same grade, whose full-load figure is compared")
    parser.add_argument("--no-signoff", action="store_true", help="do not compare with sign-off (said in the output)")
    parser.add_argument("--tolerance", type=float, default=0.10, help="allowed relative difference from sign-off")
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--allow-bench-fail", action="store_true",
                        help="take the activity even if the workload's own checks fail (said in the output)")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--jobs", type=int, default=4, help="power runs side by side")
    parser.add_argument("--sim-timeout", type=int, default=1800)
    parser.add_argument("--power-timeout", type=int, default=1800)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    os.makedirs(args.out, exist_ok=True)
    openroad = os.environ.get("OPENROAD", "openroad")

    try:
        design, period, period_line = read_grade(args.design, args.sdc, args.grade)
        print(period_line)
        if not args.def_file and not args.parasitics:
            raise CheckError("neither --def nor --parasitics: no parasitics for the netlist")
        if not args.no_signoff and not args.signoff:
            raise CheckError("no sign-off report to compare with: give --signoff or --no-signoff")
        if not args.no_signoff and "typ" not in args.corners:
            raise CheckError("sign-off's full-load figure is at the typical corner, which --corners leaves out")
        for path in [args.netlist, args.def_file, args.parasitics]:
            if path and not os.path.exists(path):
                raise CheckError(f"{path} not found")
        spefs = corner_spefs(args.parasitics, args.corners) if args.parasitics else {}
        if not args.no_signoff:
            check_signoff_inputs(args.signoff, [args.design, args.sdc] + ([args.def_file] if args.def_file else []))

        # windows, then activity within them
        windows = dump_windows(args, design, args.out)
        for window in ("chan_off_x",):
            for edge in ("start", "end"):
                print(f"FIGURE {window}_{edge}_ns {windows[f'{window}_{edge}_ns']:.0f}")

        # power of each window at each corner
        def power_run(corner, window):
            env = dict(os.environ, POWER_VCD=os.path.join(args.out, f"{window}.vcd"), POWER_CORNER=corner,
                       POWER_NETLIST=args.netlist, POWER_DEF=args.def_file or "", POWER_SPEF=spefs.get(corner, ""),
                       POWER_SDC=args.sdc)
            log_path = os.path.join(args.out, f"{window}_{corner}.log")
            status, text = run([openroad, "-no_init", "-no_splash", "-exit",
                                os.path.join(root, "scripts", "power_ratio.tcl")], log_path, args.power_timeout, env)
            if status != 0:
                raise CheckError(f"power run for {window} at {corner} failed (exit {status}, see {log_path})")
            check_timer_period(text, period, log_path)
            groups = parse_power(text, log_path)
            share = annotation(text, log_path)
            if share < args.min_annotated:
                raise CheckError(f"{window} at {corner}: activity of {100 * share:.1f}% of pins from the VCD, "
                                 f"below {100 * args.min_annotated:.0f}% (see {log_path})")
            return groups, share

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            jobs = {(corner, window): pool.submit(power_run, corner, window)
                    for corner in args.corners for window in WINDOWS}
            results = {key: job.result() for key, job in jobs.items()}
        for window in WINDOWS:
            os.remove(os.path.join(args.out, f"{window}.vcd"))
    except (CheckError, OSError, json.JSONDecodeError) as error:
        print(f"power ratio: FAIL ({error})")
        return 1

    if spefs:
        parasitics = "SPEF " + ", ".join(spefs[corner] for corner in args.corners)
    else:
        parasitics = f"wires estimated from the placement in {args.def_file}"
    print(f"netlist {args.netlist}, constraints {args.sdc}, {parasitics}")
    print(f"{'corner':6s} {'window':10s} {'from ns':>9s} {'to ns':>9s} {'cells mW':>9s} {'seq':>8s} {'comb':>8s} "
          f"{'clock':>8s} {'macro mW':>9s} {'pad mW':>8s} {'VCD pins':>8s}")
    cell_power = {}
    for corner in args.corners:
        cell_power[corner] = {}
        for window in WINDOWS:
            groups, share = results[(corner, window)]
            cell_power[corner][window] = sum(groups[group] for group in CELL_GROUPS) * 1e3
            print(f"{corner:6s} {window:10s} {windows[window + '_start_ns']:9.0f} {windows[window + '_end_ns']:9.0f} "
                  f"{cell_power[corner][window]:9.3f} {groups['Sequential'] * 1e3:8.3f} "
                  f"{groups['Combinational'] * 1e3:8.3f} {groups['Clock'] * 1e3:8.3f} {groups['Macro'] * 1e3:9.3f} "
                  f"{groups['Pad'] * 1e3:8.3f} {100 * share:7.1f}%")

    failed = False
    for corner in args.corners:
        if cell_power[corner]["full"] <= 0:
            print(f"power ratio: FAIL (no full-load power at the {corner} corner)")
            return 1
        worse, checks = ratio_checks(cell_power[corner], corner)
        other = [window for window in CHANNEL_OFF if window != worse][0]
        for name, value, limit, passed in checks:
            detail = ""
            if name == "channel off":
                detail = (f", {TITLES[worse][-2]} off binds, {TITLES[other][-2]} off "
                          f"{100 * cell_power[corner][other] / cell_power[corner]['full']:.3f}%")
            failed |= not passed
            print(f"{corner} {name} / full load {100 * value:.3f}%{detail} (limit {limit}): "
                  f"{'pass' if passed else 'FAIL'}")

    if args.no_signoff:
        print("full load not compared with sign-off (--no-signoff)")
    else:
        try:
            reference = signoff_cell_power(args.signoff)
        except (CheckError, OSError, json.JSONDecodeError) as error:
            print(f"power ratio: FAIL ({error})")
            return 1
        full = cell_power["typ"]["full"]
        difference = full / reference - 1
        verdict = "pass" if abs(difference) <= args.tolerance else "FAIL"
        failed |= abs(difference) > args.tolerance
        print(f"full load at typ {full:.3f} mW against sign-off's {reference:.3f} mW: "
              f"{100 * difference:+.1f}% (within {100 * args.tolerance:.0f}%): {verdict}")

    print("power ratio: FAIL" if failed else "power ratio: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
