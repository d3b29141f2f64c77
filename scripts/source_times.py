#!/usr/bin/env python3
"""Give a checkout's sources the dates that the build folder has seen them with.

A checkout laid anew gives every file the date of the checkout, which is newer than every result
in a build folder that a later session gets back, so make would redo every stage. This script
keeps a table in the build folder: for each source, the SHA-256 of its content and the date on
which the build first saw that content. A source whose content is in the table gets that date
back; a source that is new or whose content changed keeps its own date and enters the table with
it, so make redoes exactly the stages whose inputs' content changed.

Usage: source_times.py TABLE [--seed-time EPOCH --seed-unchanged-since REV]

The sources are the files that git tracks (every file outside build/ and .git when the checkout
has no git). The seed options fill a table for a build folder made before the table existed:
sources unchanged since the commit REV that the build was made from get the time EPOCH, which
must lie before the build's first result; the rest keep their own dates.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def sources(root):
    try:
        out = subprocess.run(['git', 'ls-files', '-z'], cwd=root, check=True,
                             capture_output=True).stdout
        return [p for p in out.decode().split('\0') if p]
    except (OSError, subprocess.CalledProcessError):
        found = []
        for base, dirs, files in os.walk(root):
            rel = os.path.relpath(base, root)
            dirs[:] = [d for d in dirs if not (rel == '.' and d in ('build', '.git'))]
            for name in files:
                found.append(os.path.normpath(os.path.join(rel, name)))
        return found


def digest(path):
    with open(path, 'rb') as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_table(path):
    table = {}
    if not os.path.exists(path):
        return table
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3 or not fields[2].isdigit():
                sys.exit(f'source_times: {path}:{number}: unparsed line')
            table[fields[0]] = (fields[1], int(fields[2]))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('--seed-time', type=int)
    parser.add_argument('--seed-unchanged-since')
    args = parser.parse_args()
    if (args.seed_time is None) != (args.seed_unchanged_since is None):
        sys.exit('source_times: --seed-time and --seed-unchanged-since go together')

    root = os.getcwd()
    table = read_table(args.table)
    unchanged = set()
    if args.seed_unchanged_since:
        if table:
            sys.exit(f'source_times: {args.table} exists; a seed fills only a new table')
        changed = subprocess.run(['git', 'diff', '--name-only', args.seed_unchanged_since],
                                 cwd=root, check=True, capture_output=True, text=True).stdout.split()
        unchanged = set(sources(root)) - set(changed)

    restored = entered = 0
    for path in sources(root):
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        sha = digest(path)
        seen = table.get(path)
        if seen and seen[0] == sha:
            if os.stat(path).st_mtime_ns != seen[1]:
                os.utime(path, ns=(seen[1], seen[1]))
                restored += 1
            continue
        when = os.stat(path).st_mtime_ns
        if path in unchanged:
            when = args.seed_time * 10**9
            os.utime(path, ns=(when, when))
        table[path] = (sha, when)
        entered += 1

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    part = args.table + '.part'
    with open(part, 'w') as handle:
        for path in sorted(table):
            handle.write(f'{path}\t{table[path][0]}\t{table[path][1]}\n')
    os.replace(part, args.table)
    print(f'source_times: {restored} sources given their recorded dates, {entered} entered')


if __name__ == '__main__':
    main()
