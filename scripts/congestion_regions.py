#!/usr/bin/env python3
"""Global-route overflow of a layout by floorplan region.

usage: congestion_regions.py LAYOUT.def MACROS.lef.. -- GLOBAL_ROUTE.log [CONGESTION.rpt..]

The log gives the overflow after the first routes and after the last call of the router.
Each gcell edge of a congestion report is counted in the region that holds its centre: the
bands south and north of the bank row, and inside the row the west strip, the channel of
each bank pair, the gap behind each pair, the east end or a bank itself.
"""
import re
import sys


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def placed_macros(def_path, sizes):
    units = 1000.0
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = pattern.match(line)
        if match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            macros.append((match.group(1).replace("\\", ""), match.group(2), x, y, x + width, y + height))
    return macros


def main():
    if "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    def_path = sys.argv[1]
    lefs = sys.argv[2:split]
    if len(sys.argv) < split + 2:
        sys.exit("congestion_regions: no global-route log given")
    log_path = sys.argv[split + 1]
    reports = sys.argv[split + 2:]

    first = None
    final = (0, 0)
    calls = 0
    over = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
    for line in open(log_path):
        if line.startswith("global_route"):
            calls += 1
            final = (0, 0)
        if "GRT-9038] Overflow of the first routes" in line and first is None:
            first = line.split("] ", 1)[1].strip()
        found = over.search(line)
        if found:
            final = (int(found.group(1)), int(found.group(2)))
    if calls == 0 or first is None:
        sys.exit(f"congestion_regions: {log_path} holds no global route")
    print(f"global route: {first}")
    print(f"global route: after the last of {calls} calls, {final[0]} gcell edges over capacity by {final[1]} tracks")

    sizes = macro_sizes(lefs)
    macros = placed_macros(def_path, sizes)
    banks = sorted((m for m in macros if m[1] == "fakeram_256x64"), key=lambda m: m[2])
    if len(banks) != 8:
        sys.exit(f"congestion_regions: {len(banks)} banks in {def_path}, not 8")
    row_bottom = min(b[3] for b in banks)
    row_top = max(b[5] for b in banks)

    def region(x, y):
        if y < row_bottom:
            return "south band"
        if y > row_top:
            return "north band"
        if x < banks[0][2]:
            return "west strip"
        for index, bank in enumerate(banks):
            if bank[2] <= x <= bank[4]:
                return f"over bank {index}"
            if index + 1 < len(banks) and bank[4] < x < banks[index + 1][2]:
                pair = index // 2
                return f"channel {pair}" if index % 2 == 0 else f"gap behind pair {pair}"
        return "east end"

    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    usage = re.compile(r"capacity:(\d+) usage:(\d+)")
    for report in reports:
        counts = {}
        edges = 0
        capacity_line = None
        for line in open(report):
            found = usage.search(line)
            if found:
                capacity_line = found
                continue
            found = box.search(line)
            if not found:
                continue
            if capacity_line is None:
                sys.exit(f"congestion_regions: {report}: a box without its capacity line")
            x0, y0, x1, y1 = (float(v) for v in found.groups())
            name = region((x0 + x1) / 2, (y0 + y1) / 2)
            over = max(int(capacity_line.group(2)) - int(capacity_line.group(1)), 0)
            entry = counts.setdefault(name, [0, 0])
            entry[0] += 1
            entry[1] += over
            edges += 1
            capacity_line = None
        print(f"{report}: {edges} congested gcell edges")
        for name in sorted(counts):
            print(f"  {name:18s} {counts[name][0]:4d} edges, {counts[name][1]:4d} tracks over capacity")


if __name__ == "__main__":
    main()
