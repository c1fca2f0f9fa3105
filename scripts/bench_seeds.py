#!/usr/bin/env python3
"""Testbench runs from many random start states."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
import time


def parse_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_path, window_ps):
    """Return (verdict, detail, pre_reset_assertions) for one log."""
    if not os.path.exists(log_path):
        return "fail", "no log", 0
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    bench_lines = [line for line in lines if not line.startswith("sim: ")]
    sim_lines = [line for line in lines if line.startswith("sim: ")]
    exits = [line for line in sim_lines if line.startswith("sim: exit ")]
    if not exits:
        return "fail", "no exit status from the simulator", 0

    # Count assertions that fired before the domain's reset can have acted
    early = 0
    problems = []
    for line in sim_lines:
        words = line.split()
        if words[1] == "assertion":
            if words[2].isdigit() and int(words[2]) < window_ps:
                early += 1
            else:
                problems.append("assertion at %s ps in %s" % (words[2], words[3]))
        elif words[1] == "error":
            problems.append(line[len("sim: error "):])
        elif words[1] != "exit":
            problems.append("unparsed line: " + line)

    failures = [line for line in bench_lines if line.startswith("BENCH FAIL")]
    if failures:
        return "fail", failures[0], early
    if problems:
        return "fail", problems[0], early
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "fail", "last line is not BENCH PASS", early
    status = int(exits[-1].split()[2])
    if status != 0 and early == 0:
        return "fail", "simulator exit %d" % status, early
    return "pass", "", early


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--seeds", default="1-30", help="start states of every run")
    parser.add_argument("--run-seeds", action="append", default=[], help="NAME=RANGE for one run")
    parser.add_argument("--only", action="append", default=[], help="run only these runs")
    parser.add_argument("--models", nargs="*", default=[], help="cell model libraries")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    sim_run = os.environ.get("SIM_SEED_RUN")
    if not sim_run:
        sys.exit("bench seeds: SIM_SEED_RUN is not set")
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    missing = [path for path in design["files"] + bench["files"] + args.models if not os.path.exists(path)]
    if missing:
        sys.exit("bench seeds: missing " + " ".join(missing))

    # List the sources once for every run
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for model in args.models:
            handle.write("-v %s\n" % model)
        for path in design["files"] + bench["files"]:
            handle.write(path + "\n")

    seeds_of = {}
    for entry in args.run_seeds:
        name, _, text = entry.rpartition("=")
        seeds_of[name] = parse_range(text)
    names = [run_name(plusargs) for plusargs in bench["plusargs"]]
    unknown = sorted((set(seeds_of) | set(args.only)) - set(names))
    if unknown:
        sys.exit("bench seeds: no run named " + " ".join(unknown))

    jobs = []
    for plusargs, name in zip(bench["plusargs"], names):
        if args.only and name not in args.only:
            continue
        for seed in seeds_of.get(name, parse_range(args.seeds)):
            jobs.append((name, plusargs, seed))

    # Read the clk_core period of each run, since assertions are judged only once reset has acted
    def window_ps(plusargs):
        period = period_ns
        match = re.search(r"\+core_ns=([0-9.]+)", plusargs)
        if match:
            period = float(match.group(1))
        return 2.0 * period * 1000.0

    cache_dir = os.path.join(args.out, "cache")
    log_dir = os.path.join(args.out, "logs")
    os.makedirs(log_dir, exist_ok=True)

    def run_one(job):
        name, plusargs, seed = job
        log_path = os.path.join(log_dir, "%s.seed%d.log" % (name, seed))
        command = [sim_run, cache_dir, str(seed), design["top"], bench["top"], log_path,
                   "-f", file_list] + plusargs.split() + ["+period_ns=%g" % period_ns]
        try:
            subprocess.run(command, timeout=args.timeout, check=False,
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        except subprocess.TimeoutExpired:
            return job + ("fail", "time-out after %d s" % args.timeout, 0)
        return job + judge(log_path, window_ps(plusargs))

    # Build once, then run the rest side by side
    started = time.time()
    print("bench seeds: %d runs of %s on %d jobs" % (len(jobs), args.design, args.jobs), flush=True)
    results = [run_one(jobs[0])]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for done, result in enumerate(pool.map(run_one, jobs[1:]), start=2):
            results.append(result)
            if result[3] != "pass":
                print("bench seeds: %s seed %d fails: %s" % (result[0], result[2], result[4]), flush=True)
            if done % 50 == 0:
                print("bench seeds: %d of %d done" % (done, len(jobs)), flush=True)

    with open(os.path.join(args.out, "runs.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "seed", "verdict", "pre_reset_assertions", "detail"])
        for name, _, seed, verdict, detail, early in results:
            writer.writerow([name, seed, verdict, early, detail])

    # Summarize each run
    status = 0
    summary_path = os.path.join(args.out, "summary.txt")
    with open(summary_path, "w") as handle:
        header = "%-28s %6s %6s %6s  %-8s  %s" % ("run", "seeds", "pass", "fail", "early", "failing seeds")
        handle.write("%s\n%s\n" % (args.label or args.design, header))
        for name in names:
            rows = [row for row in results if row[0] == name]
            if not rows:
                continue
            failing = [row[2] for row in rows if row[3] != "pass"]
            early = sum(1 for row in rows if row[5])
            status |= bool(failing)
            span = "%d-%d" % (rows[0][2], rows[-1][2])
            handle.write("%-28s %6s %6d %6d  %-8d  %s\n" % (
                name, span, len(rows) - len(failing), len(failing), early,
                " ".join(str(seed) for seed in failing) or "none"))
        handle.write("early: runs in which an assertion fired before the core reset could act (not failures)\n")
        handle.write("%d runs in %.0f s\n" % (len(results), time.time() - started))
    with open(summary_path) as handle:
        print(handle.read(), end="")
    print("bench seeds: %s" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
