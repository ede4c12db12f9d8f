#!/usr/bin/env python3
"""Power feed points at the strap ends."""
import argparse
import re
import sys


def read_straps(path, layer):
    straps = {}
    die = None
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", line)]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = re.search(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)" % layer, line)
                if match and net:
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    if y0 == y1:
                        straps.setdefault(net, []).append((min(x0, x1), max(x0, x1), y0))
    if die is None:
        sys.exit("power_sources: no DIEAREA in %s" % path)
    return straps, die, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--inset", type=float, default=0.8, help="distance of a feed point from the strap end, um")
    args = parser.parse_args()

    straps, die, units = read_straps(args.def_file, args.layer)
    print("# Feed points at the west and east ends of the %s straps," % args.layer)
    print("# written by scripts/power_sources.py from the final DEF")
    print("[power]")
    for net in args.nets:
        found = sorted(straps.get(net, []), key=lambda s: s[2])
        if not found:
            sys.exit("power_sources: no horizontal %s straps on %s" % (args.layer, net))
        points = []
        for x0, x1, y in found:
            for x in (x0 / units + args.inset, x1 / units - args.inset):
                points.append('["%s", %.2f, %.2f]' % (args.layer, x, y / units))
        print("sources.%s = [" % net)
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")
        print("# %s: %d straps" % (net, len(found)), file=sys.stderr)


if __name__ == "__main__":
    main()
