#!/usr/bin/env python3
"""Seed sweep of the random run"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))
from unit_compare import STAND_IN_CELLS  # noqa: E402

MAX_JOBS = 4


def say(text):
    print("seed sweep: " + text, flush=True)


def parse_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def judge(log_path, window_ps):
    """Return (verdict, detail, early) for one log."""
    if not os.path.exists(log_path):
        return "fail", "no log", 0
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    sim_lines = [line for line in lines if line.startswith("sim: ")]
    verdicts = [line for line in lines if line == "BENCH PASS" or re.match(r"BENCH FAIL \d+ errors$", line)]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]

    # Sort the simulator's own lines
    early = 0
    problems = []
    exits = []
    for line in sim_lines:
        words = line.split()
        if len(words) >= 3 and words[1] == "exit":
            exits.append(int(words[2]))
        elif len(words) >= 4 and words[1] == "assertion":
            if words[2].isdigit() and int(words[2]) < window_ps:
                early += 1
            else:
                problems.append("assertion at %s ps in %s" % (words[2], words[3]))
        elif len(words) >= 2 and words[1] == "error":
            problems.append(line[len("sim: error "):])
        else:
            problems.append("unparsed line: " + line)

    if not exits:
        return "fail", "no exit status from the simulator", early
    if failures:
        return "fail", failures[0], early
    if not verdicts:
        return "fail", "no verdict (simulator exit %d)" % exits[-1], early
    if problems:
        return "fail", problems[0], early
    if exits[-1] != 0 and early == 0:
        return "fail", "simulator exit %d after BENCH PASS" % exits[-1], early
    return "pass", "", early


def source_files(design, sources):
    """List the RTL and bench files of a design description, moved to another sources folder."""
    paths = design["files"] + design["bench"]["files"]
    if not sources:
        return paths
    root = os.path.commonpath(paths) or "."
    return [os.path.join(sources, os.path.relpath(path, root)) for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the release")
    parser.add_argument("--sources", default="", help="folder with the release's rtl/ and tb/, if not the described one")
    parser.add_argument("--simulator", required=True, choices=["fourstate", "verilator"])
    parser.add_argument("--seeds", default="1-100")
    parser.add_argument("--period-ns", type=float, help="clk_core period, by default that of the description")
    parser.add_argument("--models", nargs="*", default=None, help="kit cell models for the four-state runs")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    started = time.time()
    sim_run = os.environ.get("UNIT_COMPARE_SIM", os.path.join(REPOSITORY, "tools", "unit_compare_sim.sh"))
    jobs = max(1, min(args.jobs, MAX_JOBS))
    with open(args.design) as handle:
        design = json.load(handle)
    period_ns = args.period_ns or design["clocks"][0]["period_ns"]
    label = args.label or os.path.basename(os.path.dirname(os.path.abspath(args.design)))
    seeds = list(parse_range(args.seeds))

    # Check the sources
    files = source_files(design, args.sources)
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        say("FAIL, missing " + " ".join(missing))
        return 1
    models = args.models
    if models is None:
        platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
        cell_dir = os.path.join(platform, "verilog", "stdcell")
        models = sorted(os.path.join(cell_dir, name) for name in os.listdir(cell_dir)
                        if name.startswith("asap7sc7p5t_") and name.endswith(".v")) if os.path.isdir(cell_dir) else []
    if args.simulator == "fourstate" and not models:
        say("FAIL, no kit cell models, give --models")
        return 1

    # List the files and link the case data into the run folder
    out = os.path.abspath(args.out)
    sim_dir = os.path.join(out, args.simulator)
    log_dir = os.path.join(out, "logs")
    run_dir = os.path.join(out, "run")
    os.makedirs(sim_dir, exist_ok=True)
    os.makedirs(log_dir, exist_ok=True)
    for data in design["bench"].get("data", []):
        link = os.path.join(run_dir, data)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(REPOSITORY, data), link)
    file_list = os.path.join(sim_dir, "files.f")
    with open(file_list, "w") as handle:
        if args.simulator == "fourstate":
            for model in models:
                handle.write("-v %s\n" % model)
        else:
            stand_ins = os.path.join(sim_dir, "cells.v")
            with open(stand_ins, "w") as cells:
                cells.write(STAND_IN_CELLS)
            handle.write(stand_ins + "\n")
        for path in files:
            handle.write(os.path.abspath(path) + "\n")

    # Build once
    say("%s: %s, %d seeds from %d at %g ns, %d jobs" % (label, args.simulator, len(seeds), seeds[0], period_ns, jobs))
    build = subprocess.run([sim_run, "build", args.simulator, sim_dir, file_list, design["bench"]["top"]],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:])
        say("FAIL, %s build failed, see %s" % (args.simulator, os.path.join(sim_dir, "build.log")))
        return 1
    say("built in %.0f s" % (time.time() - started))

    window_ps = 2.0 * period_ns * 1000.0

    def run_one(seed):
        log_path = os.path.join(log_dir, "seed%d.log" % seed)
        if os.path.exists(log_path):
            os.remove(log_path)
        command = [sim_run, "run", args.simulator, sim_dir, log_path, run_dir,
                   "+test=random", "+seed=%d" % seed, "+period_ns=%g" % period_ns]
        run_started = time.time()
        try:
            subprocess.run(command, timeout=args.timeout, check=False,
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        except subprocess.TimeoutExpired:
            return seed, "fail", "time-out after %d s" % args.timeout, 0, time.time() - run_started
        verdict, detail, early = judge(log_path, window_ps)
        return seed, verdict, detail, early, time.time() - run_started

    # Run the first seed alone, since it may fill the build cache
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        pending = [pool.submit(run_one, seeds[0])]
        concurrent.futures.wait(pending)
        pending += [pool.submit(run_one, seed) for seed in seeds[1:]]
        for done, future in enumerate(concurrent.futures.as_completed(pending), start=1):
            result = future.result()
            results.append(result)
            if result[1] != "pass":
                say("seed %d fails: %s" % (result[0], result[2]))
            if done % 100 == 0 or done == len(seeds):
                say("%d of %d runs done, %d failed, %.0f s" % (
                    done, len(seeds), sum(1 for row in results if row[1] != "pass"), time.time() - started))
    results.sort()

    # Write every run and the summary table
    with open(os.path.join(out, "runs.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["seed", "verdict", "early_assertions", "seconds", "detail"])
        for seed, verdict, detail, early, seconds in results:
            writer.writerow([seed, verdict, early, "%.1f" % seconds, detail])
    failing = [row for row in results if row[1] != "pass"]
    early_runs = sum(1 for row in results if row[3])
    lines = [
        "%-8s %-10s %7s %6s %6s %6s  %s" % ("release", "simulator", "period", "runs", "pass", "fail", "failing seeds"),
        "%-8s %-10s %5gns %6d %6d %6d  %s" % (label, args.simulator, period_ns, len(results),
                                             len(results) - len(failing), len(failing),
                                             " ".join(str(row[0]) for row in failing) or "none"),
    ]
    for seed, _, detail, _, _ in failing:
        lines.append("  seed %d: %s" % (seed, detail))
    if early_runs:
        lines.append("%d runs had assertions before the core reset could act, which are not failures" % early_runs)
    lines.append("%d runs in %.0f s" % (len(results), time.time() - started))
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say("FAIL" if failing else "PASS")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
