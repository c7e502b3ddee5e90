"""Sets the hold buffers of two layouts side by side, by class and by where they stand.

usage: python3 hold_compare.py BEFORE AFTER [--label-before NAME] [--label-after NAME]

BEFORE and AFTER are hold-buffer tables of the census (scripts/scan_links.tcl). A buffer
goes by its census class, and within it: a memory input by the memory and the pin bus that
it feeds, a
functional or mixed buffer by the port bus that launches into it or the module of the
register that does, a scan-input buffer by the kind of scan link that it is on. Rows come
by the size of their change. Exits 1 on a table without the columns of the census or
without rows.
"""
import argparse
import collections
import csv
import re
import sys

COLUMNS = {'name', 'endpoints', 'class', 'launch_kind', 'launch', 'link_class'}


def module(name):
    parts = name.replace('\\', '').split('.')
    head = [part for part in parts[:-1] if part.startswith(('u_', 'bank[', 'tree[', 'spare'))]
    if not head:
        return parts[0]
    if head[0] in ('u_requant', 'u_scheduler', 'u_rob', 'u_scale_table'):
        return head[0]
    return '.'.join(head[:2]) if head[0].startswith(('bank[', 'tree[')) else head[0]


def where(row):
    kind = row['class']
    if kind == 'memory_input':
        for endpoint in row['endpoints'].split(','):
            match = re.match(r'(.*u_ram)/([a-z_]+?)(_in)?(\[|$)', endpoint)
            if match:
                return f'{match[1]} {match[2]}'
        return 'logic ahead of a memory'
    if kind == 'scan_input':
        return 'link ' + (row['link_class'] if row['link_class'] != '-' else 'unknown')
    if row['launch_kind'] == 'port':
        return 'port ' + re.sub(r'\[\d+\]$', '', row['launch'])
    if row['launch_kind'] == 'register':
        return 'from ' + module(row['launch'])
    return 'from logic'


def read(path):
    counts = collections.Counter()
    classes = collections.Counter()
    with open(path) as table:
        reader = csv.DictReader(table, delimiter='\t')
        if not reader.fieldnames or not COLUMNS <= set(reader.fieldnames):
            sys.exit(f'hold compare: {path} lacks the census columns {sorted(COLUMNS)}')
        for row in reader:
            counts[(row['class'], where(row))] += 1
            classes[row['class']] += 1
    if not counts:
        sys.exit(f'hold compare: {path} has no hold buffers')
    return counts, classes


parser = argparse.ArgumentParser()
parser.add_argument('before')
parser.add_argument('after')
parser.add_argument('--label-before', default='before')
parser.add_argument('--label-after', default='after')
args = parser.parse_args()
before, before_classes = read(args.before)
after, after_classes = read(args.after)

print(f'hold compare: {"class":14s} {"where":44s} {args.label_before:>8s} {args.label_after:>8s} {"change":>7s}')
for kind in sorted(set(before_classes) | set(after_classes)):
    print(f'hold compare: {kind:14s} {"all":44s} {before_classes[kind]:8d} {after_classes[kind]:8d} '
          f'{after_classes[kind] - before_classes[kind]:+7d}')
    keys = sorted({key for key in set(before) | set(after) if key[0] == kind},
                  key=lambda key: (-abs(after[key] - before[key]), key))
    for key in keys:
        print(f'hold compare: {"":14s} {key[1]:44s} {before[key]:8d} {after[key]:8d} {after[key] - before[key]:+7d}')
total_before = sum(before_classes.values())
total_after = sum(after_classes.values())
print(f'hold compare: {"all":14s} {"":44s} {total_before:8d} {total_after:8d} {total_after - total_before:+7d}')
