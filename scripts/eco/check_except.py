#!/usr/bin/env python3
"""Check that the frozen except list names exactly the cells the patch removes."""

import json
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: check_except.py CONFIG PATCH_JSON')
    config = tomllib.load(open(sys.argv[1], 'rb'))
    listed = set(config.get('frozen', {}).get('except', []))
    removed = {cell['name'] for cell in json.load(open(sys.argv[2]))['removed']}
    missing = sorted(removed - listed)
    extra = sorted(listed - removed)
    if missing or extra:
        print('Frozen except list: %d removed cells missing, %d listed cells not removed' % (len(missing), len(extra)))
        for name in missing[:10]:
            print('  missing', name)
        for name in extra[:10]:
            print('  not removed', name)
        print('FAIL')
        return 1
    print('Frozen except list: the %d removed cells, PASS' % len(removed))
    return 0


if __name__ == '__main__':
    sys.exit(main())
