#!/usr/bin/env python3
"""Reset-order grid from random power-up states."""

import argparse
import concurrent.futures
import csv
import glob
import json
import os
import re
import subprocess
import sys
import time

from netlist_simulation import write_cell_models

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tb", "trg_reset_grid_tb.sv")
BENCH_TOP = "trg_reset_grid_tb"
MAX_JOBS = 4
EDGE_ROOM_PS = 40
NUDGE_PS = 50
# The bus pin falls at most this long before the COMMIT edge, so that its reset enters after the COMMIT
BUS_LEAD_PS = 3500
HCLK_FIRST_PS = (1090, 1690, 2290, 2890)
COMMIT_OFFSETS_NS = (0.35, 1.15, 1.95, 2.75, 4.35, 6.75, 10.35, 15.15)
OVERLAPS_NS = (-8.0, -2.0, 0.4, 2.0, 4.0, 6.0, 8.0, 9.0, 10.0, 11.0, 11.9, 13.0, 16.0)
CORE_ALONE_NS = (0.45, 1.25, 2.55, 3.35, 4.65, 5.85, 7.05, 8.25, 10.45)
CORE_ALONE_OVERLAPS_NS = (-12.0, -6.0, -1.0, 2.0, 6.0, 10.0, 13.0)
POWER_UP_OVERLAPS_NS = (0.3, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 9.0, 10.0, 11.0, 11.9, 13.0, 16.0)
SWEEP_STEPS = 22
SWEEP_FROM_PS = 4000
SWEEP_STEP_PS = 400
POWER_UP_DRAWS = 20
CI_POINTS = ("up-late-o0.3-h1090", "sweep-core-first-d1.15-o6-h1690", "core-alone-e1.25-o6-h1690",
             "core-first-o11.9-d1.15-h2890", "ahb-first-o4-d1.15-h1690", "core-alone-e2.55-o-12-h1090",
             "core-alone-e8.25-o2-h2290")
SEED_BASE = 1000


def say(text):
    print("reset grid: " + text, flush=True)


def tag(value):
    return "%g" % value


class Grid:
    """Grid points, with pin times in ps."""

    def __init__(self, core_ps, hclk_ps, min_pulse_ps):
        self.core_ps = core_ps
        self.hclk_ps = hclk_ps
        self.pulse_ps = min_pulse_ps + 500
        self.points = []

    def clear_of_edges(self, at_ps, hclk_origin_ps, core_origin_ps):
        # Move a pin edge off the clock edges, where zero-delay simulation races
        while True:
            hclk_gap = (at_ps - hclk_origin_ps) % self.hclk_ps
            core_gap = (at_ps - core_origin_ps) % self.core_ps
            near = [hclk_gap, self.hclk_ps - hclk_gap, core_gap, self.core_ps - core_gap]
            if min(near) > EDGE_ROOM_PS:
                return at_ps
            at_ps += NUDGE_PS

    def add(self, name, group, row, column, hclk_first, power_up, order=None):
        core_origin = self.core_ps // 2
        up = {}
        for key, value in power_up.items():
            up[key] = self.clear_of_edges(value, hclk_first, core_origin) if value > 0 else value
        plusargs = ["+point=" + name, "+hclk_ps=%d" % self.hclk_ps, "+hclk_first_ps=%d" % hclk_first]
        plusargs += ["+up_%s_ps=%d" % (key, value) for key, value in sorted(up.items())]
        if order:
            # Pins of the order run are given from the COMMIT edge, an hclk edge
            core_offset = (core_origin - hclk_first) % self.core_ps
            for key, value in sorted(order.items()):
                plusargs.append("+order_%s_ps=%d" % (key, self.clear_of_edges(value, 0, core_offset)))
        self.points.append({"name": name, "group": group, "row": row, "column": column, "plusargs": plusargs,
                            "seed": SEED_BASE + len(self.points)})

    def standard_power_up(self):
        return {"core_rise": 24000, "ahb_fall": 0, "ahb_rise": 28000}

    def two_pulses(self, first_core, commit_to_fall, overlap, shift=0):
        # Pulse the first pin, then the second, with the given overlap or gap, the first released first
        start = commit_to_fall + shift
        first_width = max(self.pulse_ps, overlap + 1000)
        first_rise = start + first_width
        second_fall = first_rise - overlap
        second_rise = max(second_fall + self.pulse_ps, first_rise + 3000)
        first, second = ("core", "ahb") if first_core else ("ahb", "core")
        return {first + "_fall": start, first + "_rise": first_rise,
                second + "_fall": second_fall, second + "_rise": second_rise}

    def build(self):
        # Power-up with rst_ahb_n high at first, falling before rst_core_n rises
        for overlap in POWER_UP_OVERLAPS_NS:
            for hclk_first in (HCLK_FIRST_PS[0], HCLK_FIRST_PS[2]):
                core_rise = 40000
                ahb_fall = core_rise - int(overlap * 1000)
                ahb_rise = max(ahb_fall + self.pulse_ps, core_rise + 3300)
                self.add("up-late-o%s-h%d" % (tag(overlap), hclk_first), "power-up, rst_ahb_n falls late",
                         "overlap %s" % tag(overlap), "h%d" % hclk_first, hclk_first,
                         {"core_rise": core_rise, "ahb_fall": ahb_fall, "ahb_rise": ahb_rise})

        # Power-up with both pins low from the start, released in either order
        for difference in (-8.0, -0.7, -0.3, 0.3, 0.7, 8.0):
            for hclk_first in (HCLK_FIRST_PS[1], HCLK_FIRST_PS[3]):
                first = self.pulse_ps
                core_rise = first + max(0, int(difference * 1000))
                ahb_rise = first + max(0, -int(difference * 1000))
                self.add("up-both-r%s-h%d" % (tag(difference), hclk_first), "power-up, both low from the start",
                         "core rises %s ns after ahb" % tag(difference), "h%d" % hclk_first, hclk_first,
                         {"core_rise": core_rise, "ahb_fall": 0, "ahb_rise": ahb_rise})

        # Power-up with a bus pulse inside the core's
        for ahb_fall in (5000, 15000, 40000 - self.pulse_ps - 300):
            self.add("up-inside-f%d" % ahb_fall, "power-up, bus pulse inside", "ahb falls at %d ps" % ahb_fall,
                     "h%d" % HCLK_FIRST_PS[0], HCLK_FIRST_PS[0],
                     {"core_rise": 40000, "ahb_fall": ahb_fall, "ahb_rise": ahb_fall + self.pulse_ps})

        # Both pins pulsed after a COMMIT, the first to fall released first
        index = 0
        for first_core, order in ((True, "core-first"), (False, "ahb-first")):
            for row, overlap in enumerate(OVERLAPS_NS):
                for column, offset in enumerate(COMMIT_OFFSETS_NS):
                    hclk_first = HCLK_FIRST_PS[(row + column) % len(HCLK_FIRST_PS)]
                    self.add("%s-o%s-d%s-h%d" % (order, tag(overlap), tag(offset), hclk_first),
                             "%s, commit before" % order, "overlap %s" % tag(overlap), "d%s" % tag(offset), hclk_first,
                             self.standard_power_up(),
                             self.two_pulses(first_core, int(offset * 1000), int(overlap * 1000)))

        # One pulse inside the other
        for outer_core, order in ((True, "nested-core"), (False, "nested-ahb")):
            for lead in (2.1, 8.3, 14.9):
                for offset in (0.35, 2.75, 6.75):
                    hclk_first = HCLK_FIRST_PS[index % len(HCLK_FIRST_PS)]
                    index += 1
                    start = int(offset * 1000)
                    inner = start + int(lead * 1000)
                    outer, inside = ("core", "ahb") if outer_core else ("ahb", "core")
                    self.add("%s-lead%s-d%s-h%d" % (order, tag(lead), tag(offset), hclk_first),
                             "%s outside, commit before" % outer, "lead %s" % tag(lead), "d%s" % tag(offset),
                             hclk_first, self.standard_power_up(),
                             {outer + "_fall": start, outer + "_rise": inner + self.pulse_ps + 3000,
                              inside + "_fall": inner, inside + "_rise": inner + self.pulse_ps})

        # COMMIT while the core alone is in reset, then the bus pin around the core release
        for early in CORE_ALONE_NS:
            for overlap in CORE_ALONE_OVERLAPS_NS:
                hclk_first = HCLK_FIRST_PS[index % len(HCLK_FIRST_PS)]
                index += 1
                core_fall = -int(early * 1000)
                core_rise = core_fall + self.pulse_ps + 2000
                ahb_fall = max(core_rise - int(overlap * 1000), -BUS_LEAD_PS)
                self.add("core-alone-e%s-o%s-h%d" % (tag(early), tag(overlap), hclk_first),
                         "commit during the core reset", "core falls %s ns before" % tag(early),
                         "o%s" % tag(overlap), hclk_first, self.standard_power_up(),
                         {"core_fall": core_fall, "core_rise": core_rise, "ahb_fall": ahb_fall,
                          "ahb_rise": max(ahb_fall + self.pulse_ps, core_rise + 3000)})

        # COMMIT in the hclk cycles around the bus reset entry
        for before in (0.35, 1.55, 2.75, 3.45):
            for overlap in (2.0, 8.0, 13.0):
                hclk_first = HCLK_FIRST_PS[index % len(HCLK_FIRST_PS)]
                index += 1
                self.add("bus-edge-b%s-o%s-h%d" % (tag(before), tag(overlap), hclk_first),
                         "ahb falls just before the commit", "ahb falls %s ns before" % tag(before),
                         "o%s" % tag(overlap), hclk_first, self.standard_power_up(),
                         self.two_pulses(False, -int(before * 1000), int(overlap * 1000)))

        # Overlaps stepped below a period across t_both, so that the bus reset entry crosses the core release
        sweeps = ((True, "core-first", 350), (True, "core-first", 1150), (False, "ahb-first", 1150))
        for first_core, order, offset in sweeps:
            for step in range(SWEEP_STEPS):
                overlap = SWEEP_FROM_PS + step * SWEEP_STEP_PS
                hclk_first = HCLK_FIRST_PS[step % len(HCLK_FIRST_PS)]
                self.add("sweep-%s-d%s-o%s-h%d" % (order, tag(offset / 1000), tag(overlap / 1000), hclk_first),
                         "%s, d%s, overlap sweep" % (order, tag(offset / 1000)), "overlap %s" % tag(overlap / 1000),
                         "h%d" % hclk_first, hclk_first, self.standard_power_up(),
                         self.two_pulses(first_core, offset, overlap))
        for step in range(SWEEP_STEPS):
            overlap = SWEEP_FROM_PS + step * SWEEP_STEP_PS
            hclk_first = HCLK_FIRST_PS[step % len(HCLK_FIRST_PS)]
            core_fall = -3350
            core_rise = core_fall + self.pulse_ps + 2000
            ahb_fall = max(core_rise - overlap, -BUS_LEAD_PS)
            self.add("sweep-core-alone-e3.35-o%s-h%d" % (tag(overlap / 1000), hclk_first),
                     "commit during the core reset, sweep", "overlap %s" % tag(overlap / 1000), "h%d" % hclk_first,
                     hclk_first, self.standard_power_up(),
                     {"core_fall": core_fall, "core_rise": core_rise, "ahb_fall": ahb_fall,
                      "ahb_rise": max(ahb_fall + self.pulse_ps, core_rise + 3000)})
        for step in range(SWEEP_STEPS):
            overlap = SWEEP_FROM_PS + step * SWEEP_STEP_PS
            hclk_first = HCLK_FIRST_PS[step % len(HCLK_FIRST_PS)]
            core_rise = 40000 + step * 130
            ahb_fall = core_rise - overlap
            self.add("sweep-up-o%s-h%d" % (tag(overlap / 1000), hclk_first), "power-up, overlap sweep",
                     "overlap %s" % tag(overlap / 1000), "h%d" % hclk_first, hclk_first,
                     {"core_rise": core_rise, "ahb_fall": ahb_fall,
                      "ahb_rise": max(ahb_fall + self.pulse_ps, core_rise + 3300)})

        # More random power-up states where rst_ahb_n falls late
        for overlap in (1.0, 4.0, 7.0):
            for draw in range(POWER_UP_DRAWS):
                hclk_first = HCLK_FIRST_PS[draw % len(HCLK_FIRST_PS)]
                core_rise = 40000 + draw * 170
                ahb_fall = core_rise - int(overlap * 1000)
                self.add("draw-up-o%s-n%d" % (tag(overlap), draw), "power-up, more random states",
                         "overlap %s" % tag(overlap), "n%d" % draw, hclk_first,
                         {"core_rise": core_rise, "ahb_fall": ahb_fall,
                          "ahb_rise": max(ahb_fall + self.pulse_ps, core_rise + 3300)})
        return self.points


def judge(log_path, window_ps):
    """Return (verdict, detail, fields) for one point's log."""
    if not os.path.exists(log_path):
        return "fail", "no log", {}
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    sim_lines = [line for line in lines if line.startswith("sim: ")]
    bench_lines = [line for line in lines if line.startswith(("BENCH ", "GRID "))]
    exits = [line for line in sim_lines if line.startswith("sim: exit ")]
    if not exits:
        return "fail", "no exit status from the simulator", {}

    # Allow assertions only before the core reset can have acted
    early = 0
    problems = []
    for line in sim_lines:
        words = line.split()
        if words[1] == "assertion" and words[2].isdigit() and int(words[2]) < window_ps:
            early += 1
        elif words[1] == "assertion":
            problems.append("assertion at %s ps in %s" % (words[2], words[3]))
        elif words[1] == "error":
            problems.append(line[len("sim: error "):])
        elif words[1] != "exit":
            problems.append("unparsed line: " + line)

    verdicts = [line for line in bench_lines if line.startswith("GRID VERDICT ")]
    if len(verdicts) != 1:
        return "fail", "%d verdict lines" % len(verdicts), {}
    match = re.match(r'^GRID VERDICT (\S+) (PASS|FAIL) expect=(\S+) load=(\S+) response=(\S+) rule="(.*)" detail="(.*)"$',
                     verdicts[0])
    if not match:
        return "fail", "unparsed verdict: " + verdicts[0], {}
    fields = {"expect": match.group(3), "load": match.group(4), "response": match.group(5), "rule": match.group(6)}
    if match.group(2) == "FAIL":
        return "fail", match.group(7), fields
    if problems:
        return "fail", problems[0], fields
    if bench_lines[-1] != "BENCH PASS":
        return "fail", "last line is not BENCH PASS", fields
    status = int(exits[-1].split()[2])
    if status != 0 and early == 0:
        return "fail", "simulator exit %d" % status, fields
    return "pass", "", fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the sources")
    parser.add_argument("--root", default=".", help="folder that the description's paths start from")
    parser.add_argument("--netlist", help="gate netlist to run in place of the description's RTL files")
    parser.add_argument("--cell-models", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--models", nargs="*", help="kit cell models of the cells that the RTL instantiates")
    parser.add_argument("--subset", choices=("full", "ci"), default="full")
    parser.add_argument("--only", help="run the points whose names match this expression")
    parser.add_argument("--min-pulse-hclk", type=float, default=3.25, help="shortest reset pulse in hclk periods")
    parser.add_argument("--release-at-core-exit", action="store_true",
                        help="judge bus reset entries against the core's own release, not the return of CORE_READY")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    sim_run = os.environ.get("SIM_SEED_RUN")
    if not sim_run:
        sys.exit("reset grid: SIM_SEED_RUN is not set")
    jobs = min(args.jobs, MAX_JOBS)
    with open(args.design) as handle:
        design = json.load(handle)
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    core_ps = int(round(periods["clk_core"] * 1000))
    hclk_ps = int(round(periods["hclk"] * 1000))
    t_both = 3 * periods["hclk"] - 2 * periods["clk_core"] + 1.5
    if hclk_ps % core_ps:
        sys.exit("reset grid: the pins are placed from an hclk edge, so hclk must be a whole number of clk_core periods")
    source = lambda path: path if os.path.isabs(path) else os.path.join(args.root, path)

    # List the sources: the design or a netlist, the bench package and memory models, and the grid bench
    os.makedirs(args.out, exist_ok=True)
    bench_files = []
    for path in design["bench"]["files"]:
        text = open(source(path), errors="replace").read() if os.path.exists(source(path)) else ""
        if not re.search(r"\bmodule\s+%s\b" % re.escape(design["bench"]["top"]), text):
            bench_files.append(source(path))
    if args.netlist:
        cell_models = args.cell_models or os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell")
        models_file = os.path.join(args.out, "cells.v")
        if not write_cell_models(cell_models, models_file):
            sys.exit("reset grid: no cell models in %s" % cell_models)
        design_files = [args.netlist]
        models = [models_file]
    else:
        design_files = [source(path) for path in design["files"]]
        models = args.models
        if models is None:
            models = sorted(glob.glob(os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell",
                                                   "asap7sc7p5t_*.v")))
        if not models:
            sys.exit("reset grid: no kit cell models, give --models or PLATFORM_DIR")
    missing = [path for path in design_files + bench_files + models + [BENCH] if not os.path.exists(path)]
    if missing:
        sys.exit("reset grid: missing " + " ".join(missing))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for model in models:
            handle.write("-v %s\n" % os.path.abspath(model))
        for path in design_files + bench_files + [BENCH]:
            handle.write(os.path.abspath(path) + "\n")

    # Choose the points
    grid = Grid(core_ps, hclk_ps, int(args.min_pulse_hclk * hclk_ps))
    points = grid.build()
    names = [point["name"] for point in points]
    if len(set(names)) != len(names):
        sys.exit("reset grid: two points share a name")
    if args.subset == "ci":
        unknown = [name for name in CI_POINTS if name not in names]
        if unknown:
            sys.exit("reset grid: no point named " + " ".join(unknown))
        points = [point for point in points if point["name"] in CI_POINTS]
    if args.only:
        points = [point for point in points if re.search(args.only, point["name"])]
    if not points:
        sys.exit("reset grid: no point to run")

    release = [] if args.release_at_core_exit else ["+release_at_ready"]
    log_dir = os.path.join(args.out, "logs")
    os.makedirs(log_dir, exist_ok=True)
    window_ps = 2 * core_ps

    def run_one(point):
        log_path = os.path.join(log_dir, point["name"] + ".log")
        if os.path.exists(log_path):
            os.remove(log_path)
        seed = point["seed"]
        command = [sim_run, os.path.join(args.out, "cache"), str(seed), design["top"], BENCH_TOP, log_path,
                   "-f", file_list] + point["plusargs"] + release + ["+period_ns=%g" % periods["clk_core"]]
        try:
            subprocess.run(command, timeout=args.timeout, check=False,
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        except subprocess.TimeoutExpired:
            return point, seed, "fail", "time-out after %d s" % args.timeout, {}
        return (point, seed) + judge(log_path, window_ps)

    # Run the first point alone, so that a build error shows once, then the rest side by side
    started = time.time()
    say("%d points of %s on %d jobs, clk_core %d ps, hclk %d ps, t_both %.2f ns, release judged at %s" % (
        len(points), args.label or args.design, jobs, core_ps, hclk_ps, t_both,
        "the core" if args.release_at_core_exit else "CORE_READY"))
    results = [run_one(points[0])]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for done, result in enumerate(pool.map(run_one, points[1:]), start=2):
            results.append(result)
            if result[2] != "pass":
                say("%s fails: %s" % (result[0]["name"], result[3]))
            if done % 50 == 0:
                say("%d of %d done" % (done, len(points)))
    if results[0][2] != "pass":
        say("%s fails: %s" % (results[0][0]["name"], results[0][3]))

    with open(os.path.join(args.out, "points.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["point", "group", "row", "column", "seed", "verdict", "expect", "load", "response", "rule",
                         "detail", "plusargs"])
        for point, seed, verdict, detail, fields in results:
            writer.writerow([point["name"], point["group"], point["row"], point["column"], seed, verdict,
                             fields.get("expect", ""), fields.get("load", ""), fields.get("response", ""),
                             fields.get("rule", ""), detail, " ".join(point["plusargs"])])

    # Tabulate by group and row, with the failing columns
    lines = [args.label or args.design, "%-36s %-26s %5s %5s %5s  %s" % ("group", "row", "run", "pass", "fail",
                                                                            "failing columns")]
    groups = []
    for point, _, _, _, _ in results:
        key = (point["group"], point["row"])
        if key not in groups:
            groups.append(key)
    for group, row in groups:
        rows = [result for result in results if result[0]["group"] == group and result[0]["row"] == row]
        failing = [result[0]["column"] for result in rows if result[2] != "pass"]
        lines.append("%-36s %-26s %5d %5d %5d  %s" % (group, row, len(rows), len(rows) - len(failing), len(failing),
                                                      " ".join(failing) or "-"))
    failed = [result for result in results if result[2] != "pass"]
    lines.append("%d points, %d pass, %d fail, in %.0f s" % (len(results), len(results) - len(failed), len(failed),
                                                             time.time() - started))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for point, seed, _, detail, fields in failed:
        say("FAIL %s (seed %d, expected %s, loaded %s): %s" % (point["name"], seed, fields.get("expect", "?"),
                                                               fields.get("load", "?"), detail))
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
