#!/usr/bin/env python3
# Drava-TRG model checks

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model
import gen_cases
import register_map
import trg_model

SPEC_CROSSINGS_PER_KCYCLE = 1800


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

    steps = [
        ("interpolation", lambda: check_interpolation(table, print)),
        ("event model", lambda: check_model(table, print)),
        ("directed cases", lambda: check_cases(print)),
        ("register map", lambda: check_register_map(arguments.revision_value, print)),
        ("arbiter and reorder", lambda: check_throughput(arguments.result_delay, arguments.reorder_bound,
                                                         arguments.idle_exclusion, credit_cap, print)),
    ]
    failed = []
    for name, step in steps:
        print(f"{name} ...", flush=True)
        try:
            passed = step()
        except AssertionError as error:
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
