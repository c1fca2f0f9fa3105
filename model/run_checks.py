#!/usr/bin/env python3
# Drava-TRG model checks

import argparse
import os
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model
import gen_cases
import register_map
import trg_model

SPEC_CROSSINGS_PER_KCYCLE = 1800
SPEC_LATENCY_CYCLES = 20
BUILT_LATENCY_CYCLES = 17

# Rates of two engines at the 1.x depths, first to last event and from the
# scan start, with the stream running and stopped.
BUILT_RATES = {True: (1830, 1794), False: (2002, 1959)}


def reciprocal_failures(shift, table=None):
    if table is None:
        table = trg_model.reciprocal_table(shift)
    failures = []
    pairs = 0
    for difference in range(2, 256):
        for numerator in range(1, difference):
            pairs += 1
            if (numerator * table[difference]) >> (shift - 6) != (64 * numerator) // difference:
                failures.append((numerator, difference))
    return pairs, failures


def check_interpolation(table, log):
    ok = True

    # prove the hardware table exact
    pairs, failures = reciprocal_failures(22, table)
    log(f"  shift 22: {pairs} pairs, {len(failures)} wrong")
    if failures:
        log(f"  first wrong pair n={failures[0][0]} d={failures[0][1]}")
        ok = False

    # show one bit less is not enough
    pairs, failures = reciprocal_failures(21)
    log(f"  shift 21: {pairs} pairs, {len(failures)} wrong (first n={failures[0][0]} d={failures[0][1]})"
        if failures else f"  shift 21: {pairs} pairs, none wrong")
    if not failures:
        log("  shift 21 was expected to fail")
        ok = False

    # check the table fits 22 bits
    widest = max(table[2:]).bit_length()
    log(f"  widest reciprocal {widest} bits")
    return ok and widest <= 22


def check_model(table, log):
    trg_model.RECIPROCAL[:] = table
    failures, events = trg_model.self_check(log=log)
    log(f"  candidate model against per-sample machines: {failures} mismatches, {events} events")
    loss_failures, loss_events = trg_model.loss_check(log=log)
    log(f"  loss rule: {loss_failures} broken, {loss_events} events after losses checked")
    skip_failures, skip_events = trg_model.skip_check(log=log)
    log(f"  clamped resume: {skip_failures} broken, {skip_events} events checked")
    return failures == 0 and loss_failures == 0 and skip_failures == 0


def check_cases(log):
    stale = gen_cases.check_committed()
    for name in stale:
        log(f"  {name}: committed files differ from the model")
    log(f"  {len(gen_cases.CASES)} cases, {len(stale)} stale")
    return not stale


def check_throughput(result_delay, reorder_depth, exclude_idle, credit_cap, log):
    ok = True

    # scan a record with the stream running and stopped
    bound_name = "retire pointer" if credit_cap is None else f"credit capped at {credit_cap}"
    log(f"  grant to retirement {result_delay} cycles, reorder bound {reorder_depth} from the {bound_name}")
    log("  engines  stream  per_kcycle  first_to_last  reorder_span  deadlock")
    figures = {}
    for engines in (1, 2, 3):
        for streaming in (True, False):
            result = cycle_model.run_scan(engines, streaming=streaming, live_edges=False,
                                          exclude_idle=exclude_idle, result_delay=result_delay,
                                          reorder_depth=reorder_depth, credit_cap=credit_cap)
            figures[engines, streaming] = result
            log(f"  {engines:7d}  {'on' if streaming else 'off':6s}  {result.per_kcycle:10.0f}"
                f"  {result.first_to_last:13.0f}  {result.max_reorder_span:12d}"
                f"  {'yes' if result.deadlock else 'no'}")
            if result.deadlock:
                log(f"  {engines} engine(s) stop for good with the stream {'running' if streaming else 'stopped'}")
                ok = False

    # count catch-up and live together
    for engines in (1, 2, 3):
        result = cycle_model.run_scan(engines, streaming=True, live_edges=True, exclude_idle=exclude_idle,
                                      result_delay=result_delay, reorder_depth=reorder_depth,
                                      credit_cap=credit_cap)
        log(f"  {engines} engine(s), an edge in every block also after arming: catch-up "
            f"{result.scan_crossings} in {result.scan_cycles} cycles ({result.per_kcycle:.0f} per kcycle), "
            f"then {result.live_crossings} live, {result.total_per_kcycle:.0f} per kcycle over "
            f"{result.total_cycles} cycles")

    # show what the round trip, the credit and the reorder bound cost
    log("  two engines, stream running, first to last event per kcycle:")
    log("  delay  pointer 16  credit 16  pointer 24")
    for delay in (5, 6, 7, 8):
        row = [cycle_model.run_scan(2, streaming=True, live_edges=False, result_delay=delay,
                                    reorder_depth=depth, credit_cap=cap).first_to_last
               for cap, depth in ((None, 16), (delay - 1, 16), (None, 24))]
        log(f"  {delay:5d}" + "".join(f"  {value:{width}.0f}" for value, width in zip(row, (10, 9, 10))))

    # hold two engines to the specification
    for streaming in (True, False):
        result = figures[2, streaming]
        log(f"  two engines, stream {'running' if streaming else 'stopped'}: {result.first_to_last:.0f} per kcycle"
            f" first to last event, {result.per_kcycle:.0f} from the scan start"
            f" (specification {SPEC_CROSSINGS_PER_KCYCLE})")
        if result.first_to_last < SPEC_CROSSINGS_PER_KCYCLE:
            log("  two engines miss the specification's crossing rate")
            ok = False
    return ok


def check_handover(half_entries, log):
    ok = True

    # stop the stream at every phase of an entry, near and far from the start
    log("  written  first  searched  expected")
    for written in (1, 2, 3, 4, 267, 268, 1040, 1041, 1042, 1043):
        first = max(0, written - cycle_model.CATCHUP_SPAN) & ~1
        result = cycle_model.run_scan(2, streaming=False, written_blocks=written, live_edges=False,
                                      half_entries=half_entries)
        log(f"  {written:7d}  {first:5d}  {result.scan_crossings:8d}  {written - first:8d}")
        if result.deadlock or result.scan_crossings != written - first:
            log(f"  a scan stopped at {written} blocks must search every block from {first} below it")
            ok = False
    return ok


def scan_rate(depths, engines, streaming, options):
    credit_cap = options["credit_cap"](depths.result)
    return cycle_model.run_scan(engines, streaming=streaming, live_edges=False,
                                exclude_idle=options["exclude_idle"], result_delay=depths.result,
                                reorder_depth=options["reorder_depth"], credit_cap=credit_cap,
                                search_delay=depths.search, read_stages=depths.read,
                                write_stages=depths.write)


def latency_span(depths, exclusion):
    running, stopped = cycle_model.latency_by_phase(depths, exclusion)
    cycles = [latency.cycles for latency in running + stopped]
    return min(cycles), max(cycles), running, stopped


def depth_sets(built):
    return [
        ("1.x as built", built, 2),
        ("+1 tail stage", replace(built, tail=built.tail + 1), 2),
        ("+2 tail stages", replace(built, tail=built.tail + 2), 2),
        ("+1 ahead of the grant", replace(built, grant=built.grant + 1), 2),
        ("+1 in the search", replace(built, grant=built.grant + 1, search=built.search + 1), 2),
        ("+2 ahead of the grant", replace(built, grant=built.grant + 2), 2),
        ("+2 ahead, no write stage", replace(built, grant=built.grant + 2, write=built.write - 1), 2),
        ("+2 ahead, +1 on W", replace(built, grant=built.grant + 2, write=built.write + 1), 2),
        ("+3 ahead of the grant", replace(built, grant=built.grant + 3), 2),
        ("+3 ahead, +2 on W", replace(built, grant=built.grant + 3, write=built.write + 2), 2),
        ("+1 engine stage", replace(built, result=built.result + 1), 2),
        ("+1 engine stage", replace(built, result=built.result + 1), 3),
    ]


def check_depths(built, planned, exclusion, options, log):
    ok = True
    if not exclusion:
        log("  latency model grants the pair being written")

    # sweep the write distance and take the wait from the exclusion
    log(f"  grant stages swept from {built.grant}, R {built.read}, W {built.write}:")
    log("  A  A+R-W mod 8  wait running  wait stopped")
    seven = None
    for grant in range(built.grant, built.grant + 8):
        depths = replace(built, grant=grant)
        running, stopped = cycle_model.latency_by_phase(depths, exclusion)
        waits = sorted({latency.wait for latency in running})
        idle_waits = sorted({latency.wait for latency in stopped})
        log(f"  {grant:2d}  {depths.write_distance:11d}  {'/'.join(map(str, waits)):>12s}"
            f"  {'/'.join(map(str, idle_waits)):>12s}")
        if depths.write_distance == 7:
            seven = (depths, waits)

    # expect the two-cycle wait when the read meets its pair's write
    depths, waits = seven
    log(f"  A+R-W = 7 mod 8 at depths {depths.text()}: wait {'/'.join(map(str, waits))} cycles"
        " with the stream running")
    if waits != [2]:
        log("  the read that meets its own pair's write must wait two cycles in every phase")
        ok = False

    # hold 1.x to its measured latency in every phase
    best, worst, running, stopped = latency_span(built, exclusion)
    log(f"  1.x depths {built.text()}: running " + " ".join(str(latency.cycles) for latency in running)
        + ", stopped " + " ".join(str(latency.cycles) for latency in stopped) + " cycles for blocks 8 to 15")
    if best != BUILT_LATENCY_CYCLES or worst != BUILT_LATENCY_CYCLES:
        log(f"  1.x must take {BUILT_LATENCY_CYCLES} cycles in every phase")
        ok = False

    # hold 1.x to its known rates
    for streaming in (True, False):
        result = scan_rate(built, 2, streaming, options)
        figures = (round(result.first_to_last), round(result.per_kcycle))
        log(f"  1.x, two engines, stream {'running' if streaming else 'stopped'}: {figures[0]} first to last,"
            f" {figures[1]} from the scan start (expected {BUILT_RATES[streaming][0]}, {BUILT_RATES[streaming][1]})")
        if figures != BUILT_RATES[streaming]:
            log("  1.x rate differs from the results table")
            ok = False

    # tabulate the candidate depth sets
    log("  depth set                 engines  A  R  W  A+R-W  result  tail  worst  best  first_to_last"
        "  from_start  meets")
    rows = depth_sets(built) + [("2.0 as configured", planned, 2)]
    for name, depths, engines in rows:
        best, worst, running, stopped = latency_span(depths, exclusion)
        result = scan_rate(depths, engines, True, options)
        misses = []
        if worst > SPEC_LATENCY_CYCLES:
            misses.append("latency")
        if result.first_to_last < SPEC_CROSSINGS_PER_KCYCLE:
            misses.append("rate")
        log(f"  {name:24s}  {engines:7d}  {depths.grant}  {depths.read}  {depths.write}"
            f"  {depths.write_distance:5d}  {depths.result:6d}  {depths.tail:4d}  {worst:5d}  {best:4d}"
            f"  {result.first_to_last:13.0f}  {result.per_kcycle:10.0f}"
            f"  {'no (' + ', '.join(misses) + ')' if misses else 'yes'}")
        if result.deadlock:
            log(f"  {name} stops for good")
            ok = False

    # hold the 2.0 depths to the specification
    best, worst, running, stopped = latency_span(planned, exclusion)
    result = scan_rate(planned, 2, True, options)
    log(f"  2.0 depths {planned.text()}: latency {worst} cycles worst, {best} best (limit {SPEC_LATENCY_CYCLES}),"
        f" {result.first_to_last:.0f} per kcycle first to last (minimum {SPEC_CROSSINGS_PER_KCYCLE})")
    if worst > SPEC_LATENCY_CYCLES:
        log("  the 2.0 depths exceed the latency limit")
        ok = False
    if result.first_to_last < SPEC_CROSSINGS_PER_KCYCLE or result.deadlock:
        log("  the 2.0 depths miss the crossing rate")
        ok = False
    return ok


def check_register_map(revision_value, log):
    ok = True

    # compare the two releases over every word offset, size and direction
    differences = []
    for address in range(0, 0x1000):
        for size in range(8):
            for write in (False, True):
                old = register_map.response("1.0", address, size, write)
                new = register_map.response("1.1", address, size, write)
                if old != new:
                    differences.append((address, size, write, old, new))
    expected = [(0x01C, 2, False, ("ERROR", 0), ("OKAY", revision_value)),
                (0x01C, 2, True, ("ERROR", 0), ("OKAY", 0))]
    log(f"  1.0 against 1.1: {len(differences)} transfers differ")
    for difference in differences:
        log(f"    offset 0x{difference[0]:03X} size {difference[1]} write {int(difference[2])}:"
            f" {difference[3]} -> {difference[4]}")
    if differences != expected:
        log("  the releases must differ only in word accesses of 0x01C")
        ok = False

    # tell the release from one read
    for release in register_map.RELEASES:
        seen = register_map.release_of(register_map.response(release, 0x01C, 2, False))
        log(f"  release {release} reads as {seen}")
        if seen != release:
            ok = False
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floor-reciprocal", action="store_true",
                        help="round the reciprocals down instead of up, to see the checks fail")
    parser.add_argument("--result-delay", type=int, default=cycle_model.RESULT_DELAY,
                        help="cycles from a grant decision until retirement resolves the result")
    parser.add_argument("--reorder-bound", type=int, default=cycle_model.REORDER_DEPTH,
                        help="largest distance from the credit that the arbiter grants")
    parser.add_argument("--idle-exclusion", action="store_true",
                        help="exclude the next word's pair even while no word is coming")
    parser.add_argument("--credit-cap",
                        help="longest run of present or arriving results that retirement credits (default one"
                             " less than the result delay), or 'none' to bound grants by the retire pointer")
    parser.add_argument("--depths", type=cycle_model.Depths.parse, default=cycle_model.DEPTHS_2_0,
                        help="2.0 depths A,R,W,SEARCH,RESULT,TAIL to hold to the latency and rate limits"
                             f" (default {cycle_model.DEPTHS_2_0.text()})")
    parser.add_argument("--no-write-exclusion", action="store_true",
                        help="let the latency model grant the pair being written, to see the wait check fail")
    parser.add_argument("--whole-entries", action="store_true",
                        help="let the scan take whole extrema entries only, to see the hand-over check fail")
    parser.add_argument("--revision-value", type=lambda text: int(text, 0), default=register_map.REVISION_VALUE,
                        help="REVISION value that the 1.1 read must return, to see the map check fail")
    arguments = parser.parse_args()
    if arguments.credit_cap is None:
        credit_cap = arguments.result_delay - 1
    elif arguments.credit_cap == "none":
        credit_cap = None
    else:
        credit_cap = int(arguments.credit_cap)

    table = trg_model.reciprocal_table(22)
    if arguments.floor_reciprocal:
        table = [0, 0] + [(1 << 22) // difference for difference in range(2, 256)]
        print("reciprocals rounded down")

    def depth_credit_cap(result_delay):
        if arguments.credit_cap is None:
            return result_delay - 1
        return credit_cap

    built = replace(cycle_model.DEPTHS_1_X, result=arguments.result_delay)
    options = {"credit_cap": depth_credit_cap, "reorder_depth": arguments.reorder_bound,
               "exclude_idle": arguments.idle_exclusion}

    steps = [
        ("interpolation", lambda: check_interpolation(table, print)),
        ("event model", lambda: check_model(table, print)),
        ("directed cases", lambda: check_cases(print)),
        ("register map", lambda: check_register_map(arguments.revision_value, print)),
        ("arbiter and reorder", lambda: check_throughput(arguments.result_delay, arguments.reorder_bound,
                                                         arguments.idle_exclusion, credit_cap, print)),
        ("catch-up hand-over", lambda: check_handover(not arguments.whole_entries, print)),
        ("pipeline depths", lambda: check_depths(built, arguments.depths, not arguments.no_write_exclusion,
                                                 options, print)),
    ]
    failed = []
    for name, step in steps:
        print(f"{name} ...", flush=True)
        try:
            passed = step()
        except (AssertionError, ValueError) as error:
            print(f"  stopped: {error}")
            passed = False
        if passed:
            print(f"{name}: pass", flush=True)
        else:
            print(f"{name}: FAIL", flush=True)
            failed.append(name)

    print("model checks: " + ("FAIL (" + ", ".join(failed) + ")" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
