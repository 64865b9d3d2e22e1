#!/usr/bin/env python3
"""Bad input for the placed tile check: a DEF with one pin moved across its edge."""

import re
import sys


def main():
    path, port, offset = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lines = open(path).read().split('\n')
    inside = False
    moved = False
    for number, line in enumerate(lines):
        if line.strip().startswith('- ' + port + ' '):
            inside = True
        if inside:
            match = re.search(r'\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)', line)
            if match:
                y = int(match.group(3)) + offset
                lines[number] = line[:match.start(3)] + str(y) + line[match.end(3):]
                moved = True
                break
    if not moved:
        sys.exit('move_pin: no placed pin ' + port)
    sys.stderr.write('move_pin: moved %s by %d database units\n' % (port, offset))
    sys.stdout.write('\n'.join(lines))


main()
