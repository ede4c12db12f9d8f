#!/usr/bin/env python3
"""Global-route overflow from a log of laypnr's router: router_log.py LOG.

laypnr ends each global route with a GRT-9010 line that counts the gcell
edges over the adjusted capacity and the tracks they exceed it by. The last
such line of the log is the result; a log without one, or with one that
does not read, stops the caller.
"""

import re
import sys

OVERFLOW = re.compile(r'GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks')


def read_overflow(path):
    """Last global-route overflow of a router log, as 'T tracks on E edges'."""
    found = None
    for line in open(path):
        match = OVERFLOW.search(line)
        if match:
            found = '%s tracks on %s edges' % (match.group(2), match.group(1))
        elif 'GRT-9010' in line:
            sys.exit('unparsed overflow line in %s: %s' % (path, line.strip()))
    if found is None:
        sys.exit('no overflow line in %s' % path)
    return found


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit(__doc__.split('\n')[0])
    print(read_overflow(sys.argv[1]))
