#!/usr/bin/env python3
"""Static drop at each memory macro's supply pins, from the voltages of a sign-off run.

usage: macro_drop.py SUPPLY_VOLTS VDD.voltage.csv VSS.voltage.csv

The sign-off run writes the solved voltage of every supply pin. A macro's drop is the worst
of its pins, as a share of the supply, on VDD below the supply and on VSS above ground.
"""
import csv
import sys


def worst_by_macro(path, drop):
    worst = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames is None or "Instance" not in rows.fieldnames or "Voltage" not in rows.fieldnames:
            sys.exit(f"macro_drop: {path} has no Instance and Voltage columns")
        for row in rows:
            name = row["Instance"].replace("\\", "")
            if not name.endswith("u_sram.u_ram"):
                continue
            value = drop(float(row["Voltage"]))
            worst[name] = max(worst.get(name, value), value)
    return worst


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    supply = float(sys.argv[1])
    vdd = worst_by_macro(sys.argv[2], lambda volts: supply - volts)
    vss = worst_by_macro(sys.argv[3], lambda volts: volts)
    names = sorted(set(vdd) | set(vss))
    if len(names) != 9 or set(vdd) != set(vss):
        sys.exit(f"macro_drop: {len(vdd)} macros on VDD and {len(vss)} on VSS, not 9 on both")
    print(f"{'macro':32s} {'VDD mV':>7s} {'VDD %':>6s} {'VSS mV':>7s} {'VSS %':>6s}")
    for name in names:
        print(f"{name:32s} {vdd[name] * 1000:7.2f} {vdd[name] / supply * 100:6.3f} "
              f"{vss[name] * 1000:7.2f} {vss[name] / supply * 100:6.3f}")


if __name__ == "__main__":
    main()
