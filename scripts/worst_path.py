#!/usr/bin/env python3
"""Print the path with the least slack from a timing report of sign-off's.

Usage: worst_path.py REPORT [N]

REPORT is a setup.rpt or hold.rpt that the sign-off run writes under
build/signoff/NAME/timing/MODE/CORNER/. The report is split at each
'Startpoint:' line; every block must end in a 'slack' line. The N blocks
(default 1) with the least slack are printed as they stand in the report,
with the report's path and the slack on a first line. A report without a
path, or a block without a slack, is an error.
"""
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 1
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r'(?m)^(?=Startpoint: )', text)
    paths = []
    for block in blocks:
        if not block.startswith('Startpoint: '):
            if block.strip():
                sys.exit(f'{path}: text before the first path')
            continue
        match = re.search(r'(?m)^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$', block)
        if not match:
            sys.exit(f'{path}: a path without a slack line: {block.splitlines()[0]}')
        paths.append((float(match.group(1)), block.rstrip() + '\n'))
    if not paths:
        sys.exit(f'{path}: no path')
    paths.sort(key=lambda item: item[0])
    for slack, block in paths[:count]:
        print(f'# {path}: slack {slack * 1000:.1f} ps, least of {len(paths)} paths')
        print(block)


if __name__ == '__main__':
    main()
