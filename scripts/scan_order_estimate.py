"""Expected scan-input hold buffers and scan wire of a windowed clock-gate order.

usage: python3 scan_order_estimate.py DEF LINKS WINDOW [WINDOW ...]

LINKS is the links table that scripts/scan_links.tcl writes for a routed layout, and DEF
that layout. Each chain's members are reordered as the stitch orders them, by clock gate
within windows of WINDOW flip-flops along the present order (0 keeps the present order),
and the links of the new order are classed against the layout's leaves and gates. The
expected buffers are the new links of each class times the layout's buffers per link of
that class. Exits 1 on an unread row or a member without a place.
"""
import collections
import csv
import re
import sys

def_path, links_path = sys.argv[1:3]
windows = [int(arg) for arg in sys.argv[3:]]
if not windows:
    sys.exit('scan order estimate: give at least one window')

text = open(def_path).read()
components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
place = {}
for match in re.finditer(r'- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', components):
    place[match.group(1).replace('\\', '')] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)

leaf = {}
gate = {}
chains = collections.defaultdict(list)
links = collections.Counter()
buffers = collections.Counter()
for row in csv.DictReader(open(links_path), delimiter='\t'):
    try:
        links[row['class']] += 1
        buffers[row['class']] += int(row['hold_buffers'])
        member = row['capture']
        chains[int(row['chain'])].append(member)
        leaf[member] = row['capture_leaf']
        gate[member] = row['capture_gate']
    except (KeyError, ValueError) as error:
        sys.exit(f'scan order estimate: unread row {row}: {error}')
rate = {kind: buffers[kind] / links[kind] for kind in links}


def windowed(members, window):
    ordered = []
    last = None
    for start in range(0, len(members), window):
        groups = collections.OrderedDict()
        for index, member in enumerate(members[start:start + window]):
            groups.setdefault(gate[member], []).append(index)
        means = {key: sum(places) / len(places) for key, places in groups.items()}
        if last in means:
            means[last] = -1
        chunk = members[start:start + window]
        for key in sorted(means, key=means.get):
            ordered += [chunk[index] for index in groups[key]]
        last = gate[ordered[-1]]
    return ordered


print('buffers per link: ' + ', '.join(f'{kind} {rate[kind]:.4f}' for kind in sorted(rate)))
print(f'{"window":>8} {"same_leaf":>10} {"same_gate":>10} {"other_gate":>11} {"wire_um":>9} {"buffers":>8}')
for window in windows:
    counts = collections.Counter()
    wire = 0.0
    for chain, members in chains.items():
        body = [member for member in members if not member.startswith('scan_lockup')]
        order = windowed(body, window) if window else body
        for launch, capture in zip(order, order[1:]):
            if launch not in place or capture not in place:
                sys.exit(f'scan order estimate: no place for {launch} or {capture}')
            if leaf[launch] == leaf[capture]:
                counts['same_leaf'] += 1
            elif gate[launch] == gate[capture]:
                counts['same_gate'] += 1
            else:
                counts['other_gate'] += 1
            wire += abs(place[launch][0] - place[capture][0]) + abs(place[launch][1] - place[capture][1])
    counts['scan_in'] = links['scan_in']
    expected = sum(counts[kind] * rate[kind] for kind in counts)
    print(f'{window:>8} {counts["same_leaf"]:>10} {counts["same_gate"]:>10} {counts["other_gate"]:>11} {wire:>9.0f} {expected:>8.0f}')
