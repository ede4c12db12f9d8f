#!/usr/bin/env python3
"""Design description of the patched tree, with paths from the project root."""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: design_json.py TREE OUTPUT')
    tree, output = sys.argv[1:]
    design = json.load(open(os.path.join(tree, 'design.json')))

    def moved(path):
        moved_path = os.path.join(tree, path)
        if not os.path.exists(moved_path):
            sys.exit('%s names %s, which the patched tree lacks' % (output, path))
        return moved_path

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    bench = design['bench']
    bench['files'] = [moved(path) for path in bench['files']]
    bench['inc'] = [moved(path) for path in bench['inc']]
    bench['data'] = [moved(path) for path in bench['data']]
    cases = moved('tests/cases')
    bench['plusargs'] = ['%s +case_dir=%s' % (arguments, cases) for arguments in bench['plusargs']]
    for key in ('spec', 'model'):
        if design.get(key):
            design[key] = moved(design[key])
    with open(output, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    print('wrote %s from %s' % (output, tree))
    return 0


if __name__ == '__main__':
    sys.exit(main())
