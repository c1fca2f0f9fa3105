#!/usr/bin/env python3
# Clock offset table from the routed tree

import argparse
import os
import re
import sys
import textwrap

from layout_run import describe

# A class whose worst setup at SS lies within the skew target of 45 ps is a candidate for an offset,
# since ordinary spread of the tree could take that much from it.
SETUP_MARGIN_PS = 45.0
OFFSET_LIMIT_PS = 100.0
REALIZED_LIMIT_PS = 20.0

CLASSES = [
    ("a", "grant_loop", "Queue heads through the grant back to the queue heads"),
    ("a", "grant_register", "Queue heads to the grant registers"),
    ("a", "pair_address", "Grant registers to the pair address and enable registers"),
    ("a", "bank_address", "Pair registers to the bank address and enable pins"),
    ("b", "bank_read", "Bank read data through the crossbar to the engine input registers"),
    ("c", "ingest_stage", "Ingest registers to the ring write stage"),
    ("c", "stage_pair", "Write stage to the pair registers"),
    ("c", "bank_write", "Pair registers to the bank write data and enable pins"),
    ("d", "extrema_read", "Extrema read data to the search registers"),
    ("d", "extrema_address", "Search registers to the extrema read address and enables"),
    ("d", "extrema_write", "Ingest to the extrema memory pins"),
]
GROUPS = {
    "a": "Arbiter grant, queue heads and bank address",
    "b": "Bank read data to the engines",
    "c": "Ingest to the bank write pins",
    "d": "Extrema memory, for comparison",
}

CLASS_LINE = re.compile(r"^report offsets: class (\w) (\w+) setup (-?[\d.]+) ps (\S+) -> (\S+), "
                        r"hold (-?[\d.]+) ps (\S+) -> (\S+)$")
SRAM_LINE = re.compile(r"^report offsets: sram (\S+) clock (-?[\d.]+) ps, pair (\d+) registers mean (-?[\d.]+) ps .*"
                       r"read (\d+) registers mean (-?[\d.]+) ps .*clock less pair (-?[\d.]+) ps, "
                       r"clock less read (-?[\d.]+) ps$")
BLOCK_LINE = re.compile(r"^report offsets: block setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$")
CORNER_LINE = re.compile(r"^report offsets: corner (\w+), mode (\w+)$")
REALIZED_LINE = re.compile(r"^check clock tree: offset (\S+) scheduled (-?[\d.]+) ps, realized (-?[\d.]+) ps")


def fail(message):
    sys.exit(f"offset table: FAIL {message}")


def read_report(path):
    """Figures of one corner: block, classes and SRAMs. Fails on a missing section."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    report = {"classes": {}, "srams": {}, "block": None, "corner": None, "done": False}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := CORNER_LINE.match(line):
                report["corner"], report["mode"] = match.groups()
            elif match := BLOCK_LINE.match(line):
                report["block"] = (float(match[1]), float(match[2]))
            elif match := CLASS_LINE.match(line):
                report["classes"][match[2]] = {
                    "setup": float(match[3]), "setup_path": (match[4], match[5]),
                    "hold": float(match[6]), "hold_path": (match[7], match[8]),
                }
            elif match := SRAM_LINE.match(line):
                report["srams"][match[1]] = {
                    "clock": float(match[2]), "pair_count": int(match[3]), "pair": float(match[4]),
                    "read_count": int(match[5]), "read": float(match[6]),
                    "less_pair": float(match[7]), "less_read": float(match[8]),
                }
            elif line == "report offsets: done":
                report["done"] = True
    if not report["done"]:
        fail(f"{path} does not end with the line 'report offsets: done'")
    if report["mode"] != "func" or report["block"] is None:
        fail(f"{path} has no functional block figures")
    missing = [name for _, name, _ in CLASSES if name not in report["classes"]]
    if missing:
        fail(f"{path} has no line for the classes {', '.join(missing)}")
    if len(report["srams"]) != 10:
        fail(f"{path} lists {len(report['srams'])} SRAMs, where the floorplan has ten")
    return report


def read_offsets(path):
    """Scheduled offsets: instance pattern, offset in ps, paths served."""
    offsets = []
    if not os.path.isfile(path):
        return offsets
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                fail(f"{path}: '{line}' gives no paths for its offset")
            offsets.append({"pattern": fields[0], "offset": float(fields[1]), "paths": fields[2]})
    return offsets


def read_realized(path, offsets):
    """Realized offsets from the clock tree check's log, one for each scheduled offset."""
    if not offsets:
        return {}
    if not os.path.isfile(path):
        fail(f"offsets are scheduled, but there is no clock tree check log {path} (run make check-clock-tree)")
    realized = {}
    with open(path) as handle:
        for line in handle:
            if match := REALIZED_LINE.match(line):
                realized[match[1]] = float(match[3])
    for offset in offsets:
        if offset["pattern"] not in realized:
            fail(f"the clock tree check log {path} shows no realized value for {offset['pattern']}")
    return realized


def window(slow, fast, into, out_of):
    """Offsets of a group of sinks that keep every class met: (earliest, latest) in ps."""
    latest = min([fast["classes"][name]["hold"] for name in into]
                 + [slow["classes"][name]["setup"] for name in out_of] + [OFFSET_LIMIT_PS])
    earliest = max([-slow["classes"][name]["setup"] for name in into]
                   + [-fast["classes"][name]["hold"] for name in out_of] + [-OFFSET_LIMIT_PS])
    return earliest, latest


def table(header, rows):
    """An RST simple table, each column as wide as its longest cell."""
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule])


def wrap(text):
    return textwrap.fill(text, width=110, break_long_words=False, break_on_hyphens=False)


def ps(value):
    return f"{value:+.1f}"


def decide(group, slow, fast, scheduled):
    """Decision on one group of classes: short form, reason, worst setup at SS and hold at FF."""
    names = [name for key, name, _ in CLASSES if key == group]
    setup_name = min(names, key=lambda name: slow["classes"][name]["setup"])
    hold_name = min(names, key=lambda name: fast["classes"][name]["hold"])
    setup = slow["classes"][setup_name]["setup"]
    hold = fast["classes"][hold_name]["hold"]
    served = [offset for offset in scheduled if offset["paths"].split()[0] == group]
    if served:
        values = ", ".join(f"{offset['pattern']} {offset['offset']:+.0f} ps" for offset in served)
        return "offset", f"Scheduled: {values}.", setup, hold
    if setup < SETUP_MARGIN_PS or hold < 0.0:
        return ("candidate", f"Setup at SS is {setup:+.1f} ps ({setup_name}) and hold at FF {hold:+.1f} ps "
                f"({hold_name}), inside the margin, and no offset is scheduled yet.", setup, hold)
    return ("none", f"Setup at SS keeps {setup:+.1f} ps ({setup_name}), {setup - SETUP_MARGIN_PS:.0f} ps beyond "
            f"the margin, and hold at FF is met by {hold:.1f} ps ({hold_name}). An offset would only move slack "
            f"from one class to another.", setup, hold)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="report of scripts/report_offsets.tcl at SS")
    parser.add_argument("--fast", required=True, help="report of scripts/report_offsets.tcl at FF")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF, when it is not in the build folder's final/")
    parser.add_argument("--offsets", default="flow/clock_offsets.txt")
    parser.add_argument("--clock-log", default="build/checks/clock_tree.log")
    parser.add_argument("--out", default="doc/clock_offsets.rst")
    parser.add_argument("--release", help="release whose layout the table describes")
    args = parser.parse_args()

    # Read the reports and the run behind them
    slow = read_report(args.slow)
    fast = read_report(args.fast)
    if slow["corner"] != "SS" or fast["corner"] != "FF":
        fail(f"the reports are of {slow['corner']} and {fast['corner']}, not SS and FF")
    run = describe(args.build, args.signoff_run, args.def_file)
    scheduled = read_offsets(args.offsets)
    realized = read_realized(args.clock_log, scheduled)
    print(f"offset table: layout {run['commit']}, sign-off run {run['signoff']}, "
          f"{len(scheduled)} scheduled offsets")

    # Decide each class
    decisions = {group: decide(group, slow, fast, scheduled) for group in GROUPS}
    for group, (short, _, setup, hold) in decisions.items():
        print(f"offset table: class {group} setup {setup:+.1f} ps at SS, hold {hold:+.1f} ps at FF, offset {short}")

    # Find the room for an offset on each ring group
    sram_window = window(slow, fast, ["bank_address", "bank_write"], ["bank_read"])
    pair_window = window(slow, fast, ["pair_address", "stage_pair"], ["bank_address", "bank_write"])

    # Write the document
    title = f"Clock offset table of release {args.release}" if args.release else "Clock offset table"
    lines = [
        ".. Generated by scripts/offset_table.py (make offsets). Edit the script, not this file.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        wrap(f"This table is generated by ``scripts/offset_table.py`` from the reports of "
             f"``scripts/report_offsets.tcl`` on the routed layout of commit {run['commit']} (build folder "
             f"``{run['build']}``, DEF sha256 {run['def_sha256'][:12]}), timed with the parasitics of sign-off run "
             f"``{run['signoff']}``. Run ``make offsets`` to regenerate it after a new layout or sign-off run."),
        "",
        wrap("clk_core enters at the southwest corner beside the deserializer, and the banks and engines lie east "
             "of it. Two kinds of single-cycle path pull on the SRAM clock pins. The arbiter's grant must reach "
             "the bank address pins, and the 218 ps access plus the crossbar must reach the engines in the next "
             "cycle. An offset that helps either costs hold at FF on the short write paths from ingest into the "
             "pair registers and banks. Every figure below is read on the routed tree with propagated clocks, "
             "one corner per session, setup at SS and hold at FF, in ps."),
        "",
    ]
    if scheduled:
        lines.append(f"{len(scheduled)} offsets are scheduled, see the last section.")
    else:
        lines.append("No offset is scheduled. Every register and SRAM clock pin is balanced to the same arrival.")

    # Decisions
    lines += ["", "Decisions", "=========", ""]
    rows = [(f"({group}) {title}", ps(decisions[group][2]), ps(decisions[group][3]), decisions[group][0])
            for group, title in GROUPS.items()]
    lines += [table(["Class", "Setup at SS", "Hold at FF", "Offset"], rows), ""]
    for group, title in GROUPS.items():
        lines += [wrap(f"({group}) {title}. {decisions[group][1]}"), ""]
    lines.append(wrap(f"A class becomes a candidate for an offset when its worst setup at SS is below "
                      f"{SETUP_MARGIN_PS:.0f} ps (the skew target) or its hold at FF is missed. The worst setup "
                      f"path of the whole block, {ps(slow['block'][0])} ps at SS, lies outside these classes, and "
                      f"no offset of the ring group serves it. The worst hold of the block is "
                      f"{ps(fast['block'][1])} ps at FF. The sign-off run read {ps(run['setup_ss'])} ps and "
                      f"{ps(run['hold_ff'])} ps for these two figures on the same layout."))

    # Path classes
    lines += ["", "Path classes", "============", ""]
    rows = [(f"({group}) {title}", ps(slow["classes"][name]["setup"]), ps(fast["classes"][name]["hold"]))
            for group, name, title in CLASSES]
    lines += [table(["Paths", "Setup at SS", "Hold at FF"], rows), "", "The worst path of each class:", ""]
    rows = []
    for group, name, _ in CLASSES:
        setup_from, setup_to = slow["classes"][name]["setup_path"]
        hold_from, hold_to = fast["classes"][name]["hold_path"]
        rows.append((name, "setup", f"``{setup_from}``", f"``{setup_to}``"))
        rows.append(("", "hold", f"``{hold_from}``", f"``{hold_to}``"))
    lines.append(table(["Class", "Check", "From", "To"], rows))

    # SRAM clock pins
    lines += [
        "", "SRAM clock pins", "===============", "",
        wrap("Each SRAM clock pin is compared with the mean arrival of its pair registers (the address, data and "
             "enable registers that drive its pins) and of the registers that take its read data (the engine "
             "input registers for a bank, the search registers for an extrema macro). Arrivals are taken midway "
             "between early and late, as sign-off takes its means. A positive difference means that the SRAM is "
             "clocked later."),
        "",
    ]
    rows = []
    for name in sorted(slow["srams"]):
        row = [f"``{name.replace('.u_sram.u_macro', '')}``"]
        for corner in (slow, fast):
            sram = corner["srams"][name]
            row += [f"{sram['clock']:.1f}", ps(sram["less_pair"]), ps(sram["less_read"])]
        rows.append(row)
    lines.append(table(["SRAM", "SS clock", "less pair", "less read", "FF clock", "less pair", "less read"], rows))
    first = slow["srams"][sorted(slow["srams"])[0]]
    lines += ["", f"Each bank has {first['pair_count']} pair registers and {first['read_count']} engine input "
              "registers."]

    # Room for an offset
    lines += [
        "", "Room for an offset", "==================", "",
        wrap("Moving a group of sinks later by an offset adds it to the setup slack of the paths into the group "
             "and takes it from their hold slack, and does the opposite to the paths out of it. The offsets below "
             f"keep every class of the table met, within the +/-{OFFSET_LIMIT_PS:.0f} ps that the specification "
             "allows. Setup is taken at SS and hold at FF with the same offset, which is pessimistic at FF, where "
             "a delay realized by the tree is shorter."),
        "",
        table(["Group", "Earliest", "Latest"], [
            ("SRAM clock pins of the banks", ps(sram_window[0]), ps(sram_window[1])),
            ("Pair registers beside the banks", ps(pair_window[0]), ps(pair_window[1])),
        ]),
    ]

    # Scheduled offsets
    lines += ["", "Scheduled offsets", "=================", ""]
    if scheduled:
        lines += [wrap(f"The clock tree check (``make check-clock-tree``) reads the offsets from ``{args.offsets}`` "
                       f"and holds each realized value within {REALIZED_LIMIT_PS:.0f} ps of the schedule."), ""]
        rows = [(f"``{offset['pattern']}``", ps(offset["offset"]), ps(realized[offset["pattern"]]), offset["paths"])
                for offset in scheduled]
        lines.append(table(["Sinks", "Offset", "Realized", "Paths served"], rows))
    else:
        lines.append(wrap(f"None. ``{args.offsets}`` does not exist, so the clock tree check holds every sink to "
                          "the plain skew limit. To schedule an offset, add a line to that file with the instance "
                          "pattern, the offset in ps, the class letter and the paths it serves. Then rebuild the "
                          "tree and run ``make check-clock-tree`` and ``make offsets``."))
    lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"offset table: wrote {args.out}")


if __name__ == "__main__":
    main()
