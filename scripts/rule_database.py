#!/usr/bin/env python3
import argparse
import difflib
import re
import sys

DATABASE_START = re.compile(r'^# Make data base, printed on ')
DATABASE_END = re.compile(r'^# Finished Make data base on ')

class DatabaseError(Exception):
    pass


def split_databases(lines):
    databases = []
    current = None
    for number, line in enumerate(lines, 1):
        if DATABASE_START.match(line):
            if current is not None:
                raise DatabaseError(f'line {number}: a database starts inside another')
            current = []
        elif DATABASE_END.match(line):
            if current is None:
                raise DatabaseError(f'line {number}: a database ends that did not start')
            databases.append(current)
            current = None
        elif current is not None:
            current.append(line)
    if current is not None:
        raise DatabaseError('the last database has no end line')
    if not databases:
        raise DatabaseError('no database found; was make run with -p?')
    return databases


def makefile_list(lines):
    for line in lines:
        match = re.match(r'^MAKEFILE_LIST :?= (.*)$', line)
        if match:
            return set(match.group(1).split())
    # a make that stopped before it read a makefile, as one started in a missing folder
    return set()


def entries(lines):
    makefiles = makefile_list(lines)
    section = None
    found = []
    current = []

    def close():
        if current:
            found.append(list(current))
            current.clear()

    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        header = re.match(r'^# (Variables|Files|Implicit Rules|Pattern-specific Variable Values|Directories|'
                          r'VPATH Search Paths)$', line)
        if header:
            close()
            section = header.group(1)
            continue
        if line.startswith('#'):
            continue
        if line.startswith('define ') or line.startswith('override define '):
            close()
            block = [line]
            while index < len(lines) and lines[index] != 'endef':
                block.append(lines[index])
                index += 1
            if index == len(lines):
                raise DatabaseError(f'{line}: no endef')
            block.append('endef')
            index += 1
            found.append(block)
            continue
        if section in ('Variables', 'Pattern-specific Variable Values'):
            if line.strip():
                found.append([line])
            continue
        if not line.strip():
            close()
            continue
        current.append(line)
    close()

    kept = []
    for entry in found:
        first = entry[0]
        if re.match(r'^MAKEFILE_LIST :?= ', first):
            continue
        target = first.split(':', 1)[0] if ':' in first and not first.startswith('\t') else None
        if target in makefiles and (len(entry) == 1 or all(not part.startswith('\t') for part in entry[1:])):
            continue
        if first.startswith('.PHONY:'):
            # the order of .PHONY's prerequisites has no meaning to make
            entry = ['.PHONY: ' + ' '.join(sorted(first.split()[1:]))] + entry[1:]
        kept.append('\n'.join(entry))
    if not kept:
        raise DatabaseError('a database has no entries')
    return sorted(kept)


def normalize(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        text = handle.read()
    # names that make gives its job server and output lock on each run
    text = re.sub(r'fifo:/tmp/GMfifo[0-9]+', 'fifo:JOBSERVER', text)
    text = re.sub(r'fnm:/tmp/Gm[A-Za-z0-9]+', 'fnm:OUTPUT_LOCK', text)
    lines = text.splitlines()
    databases = [entries(database) for database in split_databases(lines)]
    blocks = sorted('\n\n'.join(database) for database in databases)
    return ''.join(f'=== database\n{block}\n' for block in blocks)


def compare(before, after):
    with open(before) as handle:
        first = handle.read().splitlines()
    with open(after) as handle:
        second = handle.read().splitlines()
    if not first or not second:
        raise DatabaseError('an input is empty')
    if first[0] != '=== database' or second[0] != '=== database':
        raise DatabaseError('an input is not a normalized database')
    difference = list(difflib.unified_diff(first, second, before, after, lineterm='', n=2))
    if difference:
        print('\n'.join(difference[:200]))
        changed = sum(1 for line in difference if line[:1] in '+-' and line[:3] not in ('+++', '---'))
        print(f'rule database: {changed} lines differ')
        return 1
    print(f'rule database: equal, {sum(1 for line in first if line == "=== database")} databases, {len(first)} lines')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    normalize_command = commands.add_parser('normalize')
    normalize_command.add_argument('raw')
    compare_command = commands.add_parser('compare')
    compare_command.add_argument('before')
    compare_command.add_argument('after')
    arguments = parser.parse_args()
    try:
        if arguments.command == 'normalize':
            sys.stdout.write(normalize(arguments.raw))
            return 0
        return compare(arguments.before, arguments.after)
    except (DatabaseError, OSError) as error:
        print(f'rule database: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
