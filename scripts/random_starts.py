#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def listed_misses(path):
    misses = {}
    if not path.exists():
        return misses
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.startswith("random-start:"):
            misses[key] = reason.strip()
    return misses


def runs(design, config, seeds, misses):
    bench = design["bench"]
    # a listed miss of the released bench without the reset settle is run as it stands
    for key in misses:
        parts = key.split(":")
        if len(parts) == 5 and parts[1] == bench["top"] and parts[4] == "no-settle":
            yield {
                "bench": bench["top"],
                "files": bench["files"],
                "tops": [bench["top"]],
                "defines": [],
                "plusargs": ["+" + arg for arg in parts[2].split(",")],
                "seed": int(parts[3].removeprefix("seed=")),
                "settle": False,
            }
    released = []
    for plusargs in bench["plusargs"]:
        released.append(plusargs.split())
    for seed in seeds:
        for plusargs in released:
            yield {
                "bench": bench["top"],
                "files": bench["files"] + ["tests/random_start.sv"],
                "tops": [bench["top"], "random_start"],
                "defines": [],
                "plusargs": plusargs,
                "seed": seed,
                "settle": True,
            }
        for extra in config.get("extra_bench", []):
            if extra["top"] == "reset_tb":
                tests = []
                for plusargs in extra["plusargs"]:
                    test = [arg for arg in plusargs.split() if arg.startswith("+test=")]
                    if test and test[0] not in tests:
                        tests.append(test[0])
                for test in tests:
                    yield {
                        "bench": extra["top"],
                        "files": extra["files"],
                        "tops": [extra["top"]],
                        "defines": ["RESET_PROBE"],
                        "plusargs": [test, "+seed=%d" % seed],
                        "seed": seed,
                        "settle": True,
                    }
                continue
            if extra["top"] != "gating_tb":
                continue
            for plusargs in extra["plusargs"]:
                yield {
                    "bench": extra["top"],
                    "files": extra["files"],
                    "tops": [extra["top"]],
                    "defines": ["GATING_PROBE"],
                    "plusargs": plusargs.split(),
                    "seed": seed,
                    "settle": True,
                }


def key_of(run):
    key = "random-start:%s:%s:seed=%d" % (run["bench"], ",".join(arg.lstrip("+") for arg in run["plusargs"]), run["seed"])
    return key if run["settle"] else key + ":no-settle"


def simulate(run, simulator, random_start, rtl, period, out, timeout):
    name = re.sub(r"[^A-Za-z0-9_]+", "_", key_of(run).split(":", 1)[1])
    log = out / (name + ".log")
    command = shlex.split(simulator)
    command += ["-D" + define for define in run["defines"]]
    command += rtl + run["files"]
    for top in run["tops"]:
        command += ["--top", top]
    command += run["plusargs"] + ["+period_ns=%s" % period]
    command += shlex.split(random_start.replace("SEED", str(run["seed"])))
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return run, log, "time-out after %d s" % timeout
    text = log.read_text(errors="replace")
    first = next((line for line in text.splitlines() if line.startswith(("check failed", "ERROR", "BENCH FAIL"))), "")
    if status != 0:
        return run, log, "exit %d %s" % (status, first)
    if not re.search(r"^BENCH PASS", text, re.M) or "BENCH FAIL" in text:
        return run, log, "no BENCH PASS %s" % first
    return run, log, None


def main():
    parser = argparse.ArgumentParser(description="released, gating and reset bench runs from random start states")
    parser.add_argument("--design", required=True, help="the grade's design file, with the bench and the clk period")
    parser.add_argument("--config", required=True, help="the grade's sign-off configuration, with the extra benches")
    parser.add_argument("--grade", help="name of the grade, for the output")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default="build/checks/random_starts")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    simulator = os.environ.get("SIM_RUN_ONE", "")
    random_start = os.environ.get("SIM_RANDOM_START", "")
    if not simulator or "SEED" not in random_start:
        print("random-starts: SIM_RUN_ONE and SIM_RANDOM_START must come from make (tools/tools.mk)")
        return 1

    try:
        design = json.loads((ROOT / args.design).read_text())
        with open(ROOT / args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, ValueError) as error:
        print("random-starts: %s" % error)
        return 1
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1:
        print("random-starts: %s gives no single clk period" % args.design)
        return 1
    period = periods[0]
    print("clk period %g ns (%s)" % (period, "grade " + args.grade if args.grade else args.design))
    seeds = [int(seed) for seed in args.seeds.split(",")]
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    misses = listed_misses(ROOT / args.pending)

    todo = list(runs(design, config, seeds, misses))
    for top in ("gating_tb", "reset_tb"):
        if not any(run["bench"] == top for run in todo):
            print("random-starts: no %s bench in %s" % (top, args.config))
            return 1
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(run, simulator, random_start, design["files"], period, out, args.timeout), todo))

    failed = 0
    passed = 0
    listed = 0
    seen = set()
    for run, log, problem in results:
        key = key_of(run)
        seen.add(key)
        if problem is None and key in misses:
            print("failed %s: passes but is listed in %s" % (key, args.pending))
            failed += 1
        elif problem is None:
            print("passed %s" % key)
            passed += 1
        elif key in misses:
            print("listed miss %s: %s (%s)" % (key, problem, log.relative_to(ROOT)))
            listed += 1
        else:
            print("failed %s: %s (%s)" % (key, problem, log.relative_to(ROOT)))
            failed += 1
    for key in sorted(set(misses) - seen):
        print("failed %s: listed in %s but not run" % (key, args.pending))
        failed += 1
    print("random starts: %d runs, %d passed, %d listed misses, %d failed" % (len(results), passed, listed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
