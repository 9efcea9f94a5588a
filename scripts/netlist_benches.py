#!/usr/bin/env python3
"""Extra benches of the sign-off configuration on the synthesized and the final netlist."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def bench_runs(config, period):
    runs = []
    seen = {}
    names = set()
    for bench in config.get("extra_bench", []):
        top = bench["top"]
        files = list(bench.get("files", []))

        # probes reach into the RTL hierarchy, which a netlist does not have
        defines = [define for define in bench.get("defines", [])
                   if not define.split("=", 1)[0].endswith("_PROBE")]

        for text in bench.get("plusargs") or [""]:
            # the simulator's own start state is four-state, so the random-start options are left out
            plusargs = [arg for arg in shlex.split(text) if not arg.startswith("+verilator+")]
            key = (top, tuple(defines), tuple(plusargs))
            if key in seen:
                print(f"{top} {text}: the same run as {seen[key]} on a netlist, run once")
                continue
            seen[key] = text
            name = re.sub(r"[^A-Za-z0-9]+", "_", " ".join([top] + plusargs)).strip("_")
            while name in names:
                name += "_"
            names.add(name)
            runs.append({
                "top": top,
                "files": files,
                "defines": defines,
                "plusargs": plusargs + [f"+period_ns={period}"],
                "timescale": bench.get("timescale"),
                "name": name,
                "label": " ".join([top] + plusargs),
            })
    return runs


def missing_inputs(netlist, run):
    for path in [netlist] + run["files"]:
        if not (ROOT / path).is_file():
            return f"{path} not found"
    return None


def timescale_file(out, timescale):
    return out / f"timescale_{re.sub(r'[^A-Za-z0-9]+', '_', timescale)}.v"


def simulate(simulator, netlist, label, run, out, timeout):
    log = out / label / f"{run['name']}.log"
    problem = missing_inputs(netlist, run)
    if problem:
        log.write_text(problem + "\n")
        return problem, log, 0.0

    sources = [netlist] + run["files"]
    if run["timescale"]:
        sources = [os.path.relpath(timescale_file(out, run["timescale"]), ROOT)] + sources
    command = shlex.split(simulator) + [f"-D{define}" for define in run["defines"]]
    command += sources + ["--top", run["top"]] + run["plusargs"]

    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return f"simulator did not start ({error})", log, 0.0
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # kill the whole group, so that the simulator's own build processes end too
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"still running after {timeout} s", log, time.monotonic() - start
    seconds = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()[1:]
    hint = next((line.strip() for line in lines
                 if line.startswith(("check failed", "BENCH FAIL")) or re.search(r"\berror\b", line, re.I)), "")
    if status != 0:
        return f"simulator exit {status}" + (f": {hint}" if hint else ""), log, seconds
    if any("BENCH FAIL" in line for line in lines):
        return hint or "BENCH FAIL", log, seconds
    if not any(line.startswith("BENCH PASS") for line in lines):
        return "no BENCH PASS line" + (f": {hint}" if hint else ""), log, seconds
    return None, log, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", default="build/synth/churubusco.v")
    parser.add_argument("--final", default="build/layout/6_final.v")
    parser.add_argument("--design", required=True, help="the grade's design file, which gives the clk period")
    parser.add_argument("--config", required=True, help="the grade's sign-off configuration, with the extra benches")
    parser.add_argument("--grade", help="name of the grade, for the output")
    parser.add_argument("--out", default="build/netlist_benches")
    parser.add_argument("-j", "--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock seconds for each run")
    args = parser.parse_args()

    # one thread a run where make gives it, as the runs go side by side
    simulator = os.environ.get("SIM_RUN_ONE") or os.environ.get("SIM_RUN")
    if not simulator:
        print("netlist benches: FAIL (SIM_RUN is not set; run it through make, which takes the simulator from tools/tools.mk)")
        return 1

    try:
        with open(ROOT / args.config, "rb") as handle:
            config = tomllib.load(handle)
        design = json.loads((ROOT / args.design).read_text())
        if (ROOT / config.get("design", "")).resolve() != (ROOT / args.design).resolve():
            raise ValueError(f"{args.config} names the design file {config.get('design')}, not {args.design}")
        periods = [clock["period_ns"] for clock in design["clocks"] if clock.get("port") == "clk"]
        if len(periods) != 1:
            raise ValueError(f"{args.design} gives no single clk period")
        period = periods[0]
        runs = bench_runs(config, period)
    except (OSError, KeyError, IndexError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"netlist benches: FAIL (configuration: {error})")
        return 1
    print(f"clk period {period:g} ns ({'grade ' + args.grade if args.grade else args.design})")
    if not runs:
        print(f"netlist benches: FAIL (no [[extra_bench]] run in {args.config})")
        return 1

    out = ROOT / args.out
    netlists = [("synth", args.synth), ("final", args.final)]
    for label, _ in netlists:
        (out / label).mkdir(parents=True, exist_ok=True)

    # a leading directive sets the time unit of every later file that has none, the netlist included
    for timescale in {run["timescale"] for run in runs if run["timescale"]}:
        timescale_file(out, timescale).write_text(f"`timescale {timescale}\n")

    todo = [(label, netlist, run) for label, netlist in netlists for run in runs]
    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        results = list(pool.map(lambda item: simulate(simulator, item[1], item[0], item[2], out, args.timeout), todo))

    # results, one line a run, and a table for the record
    failed = 0
    rows = ["netlist\trun\tresult\tseconds\tlog"]
    for (label, netlist, run), (problem, log, seconds) in zip(todo, results):
        where = os.path.relpath(log, ROOT)
        if problem is None:
            print(f"passed {label} {run['label']} ({seconds:.0f} s, {where})")
        else:
            failed += 1
            print(f"failed {label} {run['label']}: {problem} ({seconds:.0f} s, {where})")
        rows.append(f"{label}\t{run['label']}\t{'passed' if problem is None else 'failed'}\t{seconds:.1f}\t{where}")
    (out / "runs.tsv").write_text("\n".join(rows) + "\n")

    print(f"netlist benches: {len(todo)} runs on {len(netlists)} netlists, {len(todo) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
