"""Scan input hold slack of a repair step against the sign-off view.

usage: python3 hold_margin.py REPAIR_SI_SLACK SIGNOFF_SI_SLACK

Both files are si_slack.tsv tables of scripts/scan_links.tcl. The class of a pin is taken
from the sign-off table.
"""

import math
import sys

HEADER = ["pin", "chain", "position", "class", "hold_slack_ps"]
LIMITS = (0.0, 5.0, 10.0)
FRACTIONS = (0.5, 0.9, 0.95, 0.99, 0.999)


def fail(message):
    print(f"hold margin: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    pins = {}
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not start with the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or fields[0] in pins:
            fail(f"{path} line {number} cannot be read: {line!r}")
        pin, chain, position, kind, slack = fields
        if slack == "none":
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line!r}")
            if not math.isfinite(value):
                fail(f"{path} line {number} cannot be read: {line!r}")
        pins[pin] = (kind, value)
    if not pins:
        fail(f"{path} lists no pins")
    return pins


# linear between the two nearest ranks
def percentile(ordered, fraction):
    rank = fraction * (len(ordered) - 1)
    low = math.floor(rank)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (rank - low)


def row(name, differences, signoff):
    ordered = sorted(differences)
    count = len(ordered)
    cells = [f"{name:<11}", f"{count:6d}"]
    if count:
        figures = [sum(ordered) / count] + [percentile(ordered, fraction) for fraction in FRACTIONS] + [ordered[-1]]
        cells += [f"{figure + 0.0:7.2f}".replace("-0.00", " 0.00") for figure in figures]
    else:
        cells += [f"{'-':>7}"] * (len(FRACTIONS) + 2)
    cells += [f"{sum(1 for value in signoff if value < limit):6d}" for limit in LIMITS]
    return " ".join(cells)


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_margin.py REPAIR_SI_SLACK SIGNOFF_SI_SLACK")
    repair = read_table(sys.argv[1])
    signoff = read_table(sys.argv[2])
    missing = sorted(set(repair) ^ set(signoff))
    if missing:
        side = "sign-off" if missing[0] in repair else "repair"
        fail(f"{len(missing)} pins are in one table only, such as {missing[0]} (missing from the {side} table)")

    by_class = {}
    unchecked = 0
    for pin, (kind, signoff_slack) in signoff.items():
        repair_slack = repair[pin][1]
        if repair_slack is None or signoff_slack is None:
            unchecked += 1
            continue
        differences, slacks = by_class.setdefault(kind, ([], []))
        differences.append(repair_slack - signoff_slack)
        slacks.append(signoff_slack)

    print("repair-step slack less sign-off slack at the scan inputs (ps)")
    print(f"{'class':<11} {'pins':>6} {'mean':>7} {'median':>7} {'90%':>7} {'95%':>7} {'99%':>7} {'99.9%':>7} {'max':>7}"
          f" {'<0':>6} {'<5':>6} {'<10':>6}")
    everything = ([], [])
    for kind in sorted(by_class):
        differences, slacks = by_class[kind]
        everything[0].extend(differences)
        everything[1].extend(slacks)
        print(row(kind, differences, slacks))
    print(row("all", *everything))
    print(f"pins without a hold check in one table or both: {unchecked}")
    print("(the last three columns count pins by their sign-off slack)")


if __name__ == "__main__":
    main()
