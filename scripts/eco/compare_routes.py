#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files."""

import argparse
import re
import sys


def read_nets(path, section):
    """Map each net of a DEF section to its routing text."""
    nets = {}
    inside = False
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(section + ' '):
                inside = True
                continue
            if inside and stripped.startswith('END ' + section):
                break
            if not inside:
                continue
            if stripped.startswith('- '):
                current = stripped.split()[1]
                lines = []
            elif current is not None:
                lines.append(stripped)
            if current is not None and stripped.endswith(';'):
                text = ' '.join(lines)
                routing = text[text.find('+ ROUTED'):] if '+ ROUTED' in text else ''
                routing = re.sub(r'\s+\+ USE \w+|\s+\+ PROPERTY .*', '', routing.rstrip(' ;'))
                nets[current] = routing
                current = None
    if not inside:
        sys.exit('%s: no %s section' % (path, section))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--list', help='write the rerouted nets here')
    arguments = parser.parse_args()
    before = read_nets(arguments.before, 'NETS')
    after = read_nets(arguments.after, 'NETS')
    common = set(before) & set(after)
    rerouted = sorted(net for net in common if before[net] != after[net])
    print('nets: %d before, %d after, %d added, %d removed, %d rerouted, %d unchanged'
          % (len(before), len(after), len(set(after) - set(before)), len(set(before) - set(after)),
             len(rerouted), len(common) - len(rerouted)))
    if arguments.list:
        with open(arguments.list, 'w') as handle:
            handle.write('\n'.join(rerouted) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
