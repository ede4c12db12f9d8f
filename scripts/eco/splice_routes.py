#!/usr/bin/env python3
"""Put the wiring of the ECO's nets into the patched DEF."""

import argparse
import sys


def net_entries(lines, section):
    """Yield (name, first line, last line) of each entry of a DEF section."""
    start = next((index for index, line in enumerate(lines) if line.startswith(section + ' ')), None)
    if start is None:
        sys.exit('no %s section' % section)
    index = start + 1
    while not lines[index].startswith('END ' + section):
        if lines[index].lstrip().startswith('- '):
            first = index
            name = lines[index].split()[1].replace('\\', '')
            while not lines[index].rstrip().endswith(';'):
                index += 1
            yield name, first, index
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched')
    parser.add_argument('routed')
    parser.add_argument('route_list')
    parser.add_argument('output')
    arguments = parser.parse_args()

    names = {name.replace('\\', '') for name in open(arguments.route_list).read().split()}
    routed_lines = open(arguments.routed).read().split('\n')
    routed = {}
    for name, first, last in net_entries(routed_lines, 'NETS'):
        if name in names:
            routed[name] = routed_lines[first:last + 1]
    missing = sorted(names - set(routed))
    if missing:
        sys.exit('not in the routed DEF: %s' % ' '.join(missing[:20]))
    unrouted = []
    for name, entry in routed.items():
        text = ' '.join(entry)
        pins = text.split('+')[0].count('(')
        if pins >= 2 and 'ROUTED' not in text:
            unrouted.append(name)
    if unrouted:
        sys.exit('left without wiring: %s' % ' '.join(unrouted[:20]))

    patched_lines = open(arguments.patched).read().split('\n')
    output = []
    position = 0
    replaced = 0
    for name, first, last in net_entries(patched_lines, 'NETS'):
        if name not in routed:
            continue
        output.extend(patched_lines[position:first])
        output.extend(routed[name])
        position = last + 1
        replaced += 1
    output.extend(patched_lines[position:])
    if replaced != len(names):
        sys.exit('replaced %d of %d nets' % (replaced, len(names)))
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(output))
    print('spliced the wiring of %d nets' % replaced)
    return 0


if __name__ == '__main__':
    sys.exit(main())
