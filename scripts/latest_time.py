#!/usr/bin/env python3
"""Latest-time table of the release 2.1 reset order."""

import argparse
import sys


class Time:
    """A time of the form a T_hclk + b T_core + c, with c in ps."""

    def __init__(self, hclk=0, core=0, ps=0):
        self.hclk = hclk
        self.core = core
        self.ps = ps

    def __add__(self, other):
        return Time(self.hclk + other.hclk, self.core + other.core, self.ps + other.ps)

    def __sub__(self, other):
        return Time(self.hclk - other.hclk, self.core - other.core, self.ps - other.ps)

    def __mul__(self, count):
        return Time(self.hclk * count, self.core * count, self.ps * count)

    def value(self, clocks):
        return self.hclk * clocks.hclk + self.core * clocks.core + self.ps

    def formula(self):
        terms = []
        for count, name in ((self.hclk, "T_hclk"), (self.core, "T_core")):
            if count:
                terms.append((count, name))
        if self.ps or not terms:
            terms.append((self.ps, None))
        text = ""
        for index, (count, name) in enumerate(terms):
            sign = "-" if count < 0 else "+"
            size = abs(count)
            if name:
                body = name if size == 1 else "%d %s" % (size, name)
            else:
                body = nanoseconds(size) + " ns"
            if index == 0:
                text = ("-" if sign == "-" else "") + body
            else:
                text += " %s %s" % (sign, body)
        return text


def nanoseconds(ps):
    text = "%.3f" % (ps / 1000.0)
    text = text.rstrip("0")
    if text.endswith("."):
        text += "0"
    return text


class Clocks:
    def __init__(self, args):
        self.hclk = to_ps(args.hclk)
        self.core = to_ps(args.core)
        self.crossing = to_ps(args.crossing)
        self.reset = to_ps(args.reset)
        self.stage = to_ps(args.stage)


def to_ps(ns):
    return int(round(ns * 1000))


H = Time(hclk=1)
C = Time(core=1)


def const(ps):
    return Time(ps=ps)


class Case:
    def __init__(self, title, origin):
        self.title = title
        self.origin = origin
        self.rows = []
        self.checks = []

    def step(self, text, bound, time):
        self.rows.append((text, bound, time))
        return time

    def check(self, text, deadline, arrival):
        margin = deadline - arrival
        self.rows.append((text, "margin", margin))
        self.checks.append(margin)

    def margin(self, clocks):
        return min(check.value(clocks) for check in self.checks)


def build_cases(clocks):
    crossing = const(clocks.crossing)
    reach = const(clocks.reset + clocks.stage)
    core_pulse = H + reach
    power_up_pulse = H + H - C + crossing
    bus_pulse = H + H + H + reach
    cases = []

    # Power-up under the order rule
    case = Case("Power-up under the order rule",
                "both clocks run, with rst_core_n low since power-up")
    case.step("The first hclk edge takes the reset into the hclk copy of rst_core_n", "latest", H)
    case.step("Second hclk edge: core_reset_ahb asserted, the last edge at which request_sent can take a "
              "power-up value", "latest", H + H)
    flush = case.step("That value reaches the request synchronizer", "latest", H + H + crossing)
    rise = case.step("rst_core_n rises after the power-up pulse", "", power_up_pulse)
    case.step("The core synchronizer takes the rise", "earliest", rise)
    deadline = case.step("The request synchronizer's first stage must take the value by the second clk_core "
                         "edge after that, so that the synchronized request has settled when the core leaves "
                         "reset", "earliest", rise + C + C)
    case.check("Margin of the power-up value", deadline, flush)
    fall = case.step("rst_ahb_n falls, at the latest just before rst_core_n rises", "", power_up_pulse)
    arrival = case.step("The fall reaches the first plain stage of the bus synchronizer", "latest", fall + reach)
    case.step("The hclk copy of rst_core_n takes the rise", "earliest", rise)
    case.step("Last hclk edge with core_reset_ahb asserted", "earliest", rise + H + H + H)
    deadline = case.step("The bus synchronizer must take the fall two hclk edges before, so that the request "
                         "is cleared at that edge", "earliest", rise + H)
    case.check("Margin of the request clear", deadline, arrival)
    cases.append(case)

    # Core reset alone with a request held across it
    case = Case("Core reset alone, with a request held across it",
                "rst_core_n rises after a core reset in which request_sent was held low")
    arrival = case.step("The rise reaches the core synchronizer", "latest", reach)
    case.step("The core synchronizer takes it", "latest", reach + C)
    case.step("The core leaves reset", "latest", reach + C * 4)
    seen = case.step("First edge out of reset: request_seen_low is set from the low synchronized request",
                     "latest", reach + C * 5)
    ready = case.step("CORE_READY returns", "latest", reach + H * 4)
    sent = case.step("request_sent rises again from the held request", "latest", ready + H)
    case.step("It reaches the request synchronizer", "latest", sent + crossing)
    case.step("Synchronized request high", "latest", sent + crossing + C + C)
    case.step("Capture and acknowledge", "latest", sent + crossing + C * 3)
    case.step("The bundle loads", "latest", sent + crossing + C * 4)
    case.step("In release 2.0 the held bundle loaded here instead", "latest", seen + C)
    case.step("The hclk copy takes the rise", "earliest", Time())
    earliest_sent = case.step("request_sent rises again", "earliest", H * 4)
    deadline = case.step("The synchronized request can rise after two clk_core edges, the first as request_sent "
                         "rises", "earliest", earliest_sent + C)
    case.check("Margin of request_seen_low", deadline, seen)
    cases.append(case)

    # Core reset at its minimum pulse
    case = Case("Core reset at its minimum pulse",
                "rst_core_n falls, with a request raised and not yet acknowledged on the hclk side")
    case.step("The fall reaches the core synchronizer", "latest", reach)
    case.step("Core reset asserted", "latest", reach + C + C)
    cleared = case.step("Acknowledge cleared", "latest", reach + C * 3)
    arrival = case.step("The cleared acknowledge reaches the acknowledge synchronizer", "latest",
                        cleared + crossing)
    rise = case.step("rst_core_n rises after the minimum pulse", "", core_pulse)
    case.step("The hclk copy takes the rise", "earliest", rise)
    case.step("CORE_READY returns", "earliest", rise + H * 3)
    deadline = case.step("The acknowledge synchronizer must take the low one hclk edge before that edge",
                         "earliest", rise + H + H)
    case.check("Margin of the cleared acknowledge", deadline, arrival)
    taken = case.step("The hclk copy takes the fall", "latest", reach + H)
    commit = case.step("core_reset_ahb asserted after this edge, at which a COMMIT can still raise request_sent",
                       "latest", taken + H)
    low = case.step("request_sent held low", "latest", taken + H + H)
    arrival = case.step("The low reaches the request synchronizer", "latest", low + crossing)
    case.step("The core leaves reset", "latest", rise + reach + C * 4)
    again = case.step("request_sent rises again, five hclk edges after the edge that took the fall", "earliest",
                      taken + H * 5)
    deadline = case.step("The request synchronizer must take the low one clk_core edge before", "earliest",
                         again - C)
    case.check("Margin of the low request", deadline, arrival)
    acknowledge = case.step("The core takes the request of that COMMIT, before its reset or after it, and "
                            "raises the acknowledge", "latest", commit + crossing + C * 3)
    arrival = case.step("The acknowledge reaches the acknowledge synchronizer", "latest", acknowledge + crossing)
    deadline = case.step("The acknowledge synchronizer must take it two hclk edges before request_sent rises "
                         "again, so that it is not taken for the answer to the request sent again", "earliest",
                         again - H - H)
    case.check("Margin of the early acknowledge", deadline, arrival)
    cases.append(case)

    # Bus reset alone followed by a core reset
    case = Case("Bus reset alone, followed by a core reset",
                "the bus synchronizer takes the fall of an rst_ahb_n pulse of the minimum length")
    case.step("The bus domain enters reset", "", H)
    case.step("CORE_READY returns at the same edge after a core reset alone", "", H)
    sent = case.step("request_sent rises from the held request, with the bus domain in reset", "", H + H)
    case.step("It reaches the request synchronizer", "latest", sent + crossing)
    case.step("Synchronized request high", "latest", sent + crossing + C + C)
    acknowledge = case.step("Capture and acknowledge", "latest", sent + crossing + C * 3)
    arrival = case.step("The acknowledge reaches the acknowledge synchronizer", "latest", acknowledge + crossing)
    case.step("The bus synchronizer takes the rise of rst_ahb_n", "earliest", H * 3)
    case.step("Last hclk edge with the bus domain in reset", "earliest", H * 6)
    case.step("A core reset that core_reset_ahb first shows at the next edge holds a request still raised",
              "earliest", H * 7)
    deadline = case.step("The acknowledge synchronizer must take the acknowledge two hclk edges before the bus "
                         "domain leaves reset, so that the request is cleared in time", "earliest", H * 4)
    case.check("Margin of the handshake", deadline, arrival)
    cases.append(case)

    # Both resets with any overlap
    case = Case("Both resets, any overlap",
                "the later pin falls as the earlier pin rises, the limit of a zero overlap")
    arrival = case.step("The rst_ahb_n fall reaches the bus synchronizer", "latest", reach)
    case.step("The hclk copy takes the rst_core_n rise", "earliest", Time())
    case.step("Last hclk edge with core_reset_ahb asserted", "earliest", H * 3)
    deadline = case.step("The bus synchronizer must take the fall two hclk edges before", "earliest", H)
    case.check("Margin with rst_ahb_n falling last", deadline, arrival)
    arrival = case.step("The rst_core_n fall reaches the hclk copy", "latest", reach)
    case.step("The bus synchronizer takes the rst_ahb_n rise", "earliest", Time())
    case.step("Last hclk edge with the bus domain in reset", "earliest", H * 3)
    deadline = case.step("The hclk copy must take the fall two hclk edges before", "earliest", H)
    case.check("Margin with rst_core_n falling last", deadline, arrival)
    cases.append(case)

    # Bundle against its request
    case = Case("COMMIT with no reset, the bundle against its request",
                "the hclk edge of the COMMIT launches the bundle and request_sent")
    arrival = case.step("The bundle reaches the core", "latest", crossing)
    case.step("The request synchronizer takes request_sent", "earliest", Time())
    deadline = case.step("Capture, at the second clk_core edge after", "earliest", C + C)
    case.check("Margin of the bundle", deadline, arrival)
    cases.append(case)

    pulses = [("rst_core_n", "at power-up, from the time both clocks run", power_up_pulse),
              ("rst_core_n", "every later pulse", core_pulse),
              ("rst_ahb_n", "every pulse", bus_pulse)]
    return pulses, cases


def print_text(clocks, pulses, cases):
    for pin, when, length in pulses:
        print("latest time: minimum pulse of %s, %s: %s ns (%s)" % (pin, when, nanoseconds(length.value(clocks)),
                                                                   length.formula()))
    for number, case in enumerate(cases, start=1):
        print("latest time: case %d, %s (time 0: %s)" % (number, case.title, case.origin))
        for text, bound, time in case.rows:
            print("  %-9s %8s ns  %-30s %s" % (bound or "-", nanoseconds(time.value(clocks)), time.formula(), text))
        print("latest time: case %d margin %s ns" % (number, nanoseconds(case.margin(clocks))))


def rst_row(cells):
    lines = []
    for index, cell in enumerate(cells):
        lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines


def print_rst(clocks, cases):
    lines = []
    for case in cases:
        lines += [".. list-table:: %s (time 0: %s)" % (case.title, case.origin), "   :header-rows: 1",
                  "   :widths: 58 10 10 22", ""]
        lines += rst_row(["Step", "Bound", "Time (ns)", "Formula"])
        for text, bound, time in case.rows:
            lines += rst_row([text, bound or "-", nanoseconds(time.value(clocks)), time.formula()])
        lines.append("")
    lines += [".. list-table:: Margins", "   :header-rows: 1", "   :widths: 60 20 20", ""]
    lines += rst_row(["Case", "Margin (ns)", "Formula"])
    for case in cases:
        worst = min(case.checks, key=lambda check: check.value(clocks))
        lines += rst_row([case.title, nanoseconds(worst.value(clocks)), worst.formula()])
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Latest-time table of the release 2.1 reset order")
    parser.add_argument("--hclk", type=float, default=4.0, help="hclk period, ns")
    parser.add_argument("--core", type=float, default=0.8, help="clk_core period, ns")
    parser.add_argument("--crossing", type=float, default=0.6, help="bound on every crossing bit, ns")
    parser.add_argument("--reset", type=float, default=0.7, help="bound from a reset pin to its synchronizers, ns")
    parser.add_argument("--stage", type=float, default=0.3,
                        help="preset or recovery to output, setup and clock skew of a synchronizer stage, ns")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    args = parser.parse_args()

    # Refuse figures that cannot be periods or delays
    for name in ("hclk", "core"):
        if getattr(args, name) <= 0:
            sys.exit("latest time: the %s period must be positive" % name)
    for name in ("crossing", "reset", "stage"):
        if getattr(args, name) < 0:
            sys.exit("latest time: the %s delay must not be negative" % name)

    clocks = Clocks(args)
    pulses, cases = build_cases(clocks)
    if args.rst:
        print_rst(clocks, cases)
    else:
        print("latest time: T_hclk %s ns, T_core %s ns, crossing bound %s ns, reset bound %s ns, stage %s ns" % (
            nanoseconds(clocks.hclk), nanoseconds(clocks.core), nanoseconds(clocks.crossing),
            nanoseconds(clocks.reset), nanoseconds(clocks.stage)))
        print_text(clocks, pulses, cases)

    # Every case must leave one clk_core edge
    short = [case for case in cases if case.margin(clocks) < clocks.core]
    worst = min(cases, key=lambda case: case.margin(clocks))
    stream = sys.stderr if args.rst else sys.stdout
    if short:
        for case in short:
            print("latest time: FAIL %s leaves %s ns, less than one clk_core period (%s ns)" % (
                case.title, nanoseconds(case.margin(clocks)), nanoseconds(clocks.core)), file=stream)
        return 1
    print("latest time: PASS, worst margin %s ns in %s" % (nanoseconds(worst.margin(clocks)), worst.title),
          file=stream)
    return 0


if __name__ == "__main__":
    sys.exit(main())
