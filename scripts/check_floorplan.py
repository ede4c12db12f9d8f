#!/usr/bin/env python3
"""Floorplan and scan check of the placed kotka_spi4."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_flush"))
from chains import ClockTrees, Connectivity, trace  # noqa: E402

# Utilization window after placement: 48% at the floorplan, plus up to six
# points for taps, port buffers and placement repair.
UTILIZATION_RANGE = (47.0, 54.0)
ASPECT_TOLERANCE = 0.01
MIN_MACRO_GAP = 60.0
CENTRE_WINDOW = 0.05

SRAM_ORDER = ["u_bank0_lo", "u_bank0_hi", "u_bank1_lo", "u_bank1_hi"]

# Port table: edge, stretch of the edge, and ports with their widths
PORT_TABLE = [
    ("left", "band", [("serdes_rx_symbols", 40), ("serdes_tx_symbols", 40)]),
    ("right", "north half", [("client_rx_data", 64), ("client_rx_header", 14), ("client_rx_valid", 0),
                             ("client_rx_ready", 0)]),
    ("right", "south half", [("client_tx_data", 64), ("client_tx_header", 14), ("client_tx_valid", 0),
                             ("client_tx_ready", 0), ("client_tx_space_channel", 8),
                             ("client_tx_space_blocks", 5)]),
    ("right", "band", [("client_half_phase", 0)]),
    ("top", "whole", [("clk_ring", 0), ("ring_rst_n", 0), ("ring_in_valid", 0), ("ring_in_start", 0),
                      ("ring_in_data", 8), ("ring_out_valid", 0), ("ring_out_start", 0), ("ring_out_data", 8)]),
    ("bottom", "centre", [("clk_lane", 0), ("rst_n", 0), ("scan_clk", 0), ("test_mode", 0), ("scan_en", 0),
                          ("scan_in", 8), ("scan_out", 8)]),
]


def read_config(path):
    """Settings of a make file of the form 'export NAME = value'."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    """Cell sizes, pin directions and routing layers in order."""
    sizes = {}
    directions = defaultdict(dict)
    layers = []
    for path in paths:
        layer = macro = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if macro is None and words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sizes[site] = (float(words[1]), float(words[3]))
            elif macro is None and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(layer)
            elif words[0] == "MACRO":
                macro, layer = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == layer:
                    layer = None
                elif words[1] == site:
                    site = None
    return sizes, directions, layers


def statements(section):
    """The '- ... ;' statements of a DEF section."""
    for item in re.split(r";\s*\n", section):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].strip()


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups()[1:])
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, match.group(1)))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    for item in statements(section("COMPONENTS")):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        design["components"][words[0]] = {
            "master": words[1],
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    for item in statements(section("PINS")):
        name = item.split()[0]
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        special = re.search(r"\+\s+SPECIAL", item) or re.search(r"\+\s+USE\s+(POWER|GROUND)", item)
        design["pins"][name] = {
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "supply": bool(special),
        }

    for item in statements(section("NETS")):
        name = item.split()[0]
        body = item[len(name):]
        routing = body.split("+", 1)
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0])
        wires = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", routing[1]) if len(routing) > 1 else []
        design["nets"][name] = {"terms": terms, "layers": set(wires)}

    for item in statements(section("BLOCKAGES")):
        if "PLACEMENT" in item and "SOFT" in item:
            box = [int(v) / scale for v in re.search(
                r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item).groups()]
            design["blockages"].append(box)
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print("%-5s %-22s %s" % ("ok" if passed else "FAIL", name, detail))
        sys.stdout.flush()
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    print("Reading %s" % args.config)
    settings = read_config(args.config)
    print("Reading %d LEF files" % len(args.lef))
    sizes, directions, layers = read_lefs(args.lef)
    print("Reading %s" % args.def_file)
    design = read_def(args.def_file)
    report = Report()

    components = design["components"]
    sram_master = settings["SRAM_MASTER"]
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] + sizes[r[3]][1] for r in rows)]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    def box(name):
        item = components[name]
        width, height = sizes[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = item["location"]
        return [x, y, x + width, y + height]

    # Utilization and aspect ratio
    unplaced = [name for name, item in components.items() if item["location"] is None]
    report.check(not unplaced, "placement", "%d of %d instances unplaced" % (len(unplaced), len(components)))
    macros = sorted(name for name, item in components.items() if item["master"] == sram_master)
    macro_area = sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1] for name in macros)
    cell_area = 0.0
    tap_area = 0.0
    for name, item in components.items():
        if item["master"] == sram_master:
            continue
        width, height = sizes[item["master"]]
        if "tapvpwrvgnd" in item["master"]:
            tap_area += width * height
        elif not re.search(r"__(fill|decap)", item["master"]):
            cell_area += width * height
    utilization = 100.0 * (cell_area + tap_area + macro_area) / (core_width * core_height)
    report.check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1], "utilization",
                 "%.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f x %.0f um), allowed %.0f to %.0f%%"
                 % (utilization, cell_area, tap_area, macro_area, core_width, core_height, *UTILIZATION_RANGE))
    aspect = core_width / core_height
    target = 1.0 / float(settings["CORE_ASPECT_RATIO"])
    report.check(abs(aspect - target) <= ASPECT_TOLERANCE, "aspect ratio",
                 "%.3f:1, target %.2f:1 within %.2f" % (aspect, target, ASPECT_TOLERANCE))

    # Macro rows, orientation and gaps
    report.check(len(macros) == 8, "macro count", "%d instances of %s" % (len(macros), sram_master))
    centre_y = (core[1] + core[3]) / 2
    for buffer, north in (("u_rx_buffer", True), ("u_tx_buffer", False)):
        row = [name for name in macros if buffer in name]
        boxes = [box(name) for name in row]
        orients = sorted(set(components[name]["orient"] for name in row))
        report.check(orients == ["N"], "%s orientation" % buffer, "orientations %s, wanted N (R0)" % orients)
        in_row = all((b[1] > centre_y) if north else (b[3] < centre_y) for b in boxes)
        level = len(set(round(b[1], 3) for b in boxes)) == 1
        report.check(in_row and level, "%s row" % buffer,
                     "%s row, one level: %s" % ("north" if north else "south", level))
        order = [name for _, name in sorted(zip([b[0] for b in boxes], row))]
        ranks = [next((i for i, part in enumerate(SRAM_ORDER) if part in name), -1) for name in order]
        report.check(ranks == sorted(ranks) and -1 not in ranks, "%s order" % buffer,
                     "west to east: %s" % ", ".join(SRAM_ORDER[r] if r >= 0 else "?" for r in ranks))
        edges = [core[0]] + [v for b in sorted(boxes) for v in (b[0], b[2])] + [core[2]]
        gaps = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
        report.check(min(gaps) >= MIN_MACRO_GAP, "%s gaps" % buffer,
                     "gaps %s um, at least %.0f" % (" ".join("%.1f" % g for g in gaps), MIN_MACRO_GAP))
        blocked = 0
        ordered = sorted(boxes)
        for left, right in zip(ordered, ordered[1:]):
            channel = [left[2], left[1], right[0], left[3]]
            if any(b[0] <= channel[0] + 1 and b[2] >= channel[2] - 1 and b[1] <= channel[1] + 1
                   and b[3] >= channel[3] - 1 for b in design["blockages"]):
                blocked += 1
        report.check(blocked == len(boxes) - 1, "%s channels" % buffer,
                     "%d of %d channels between macros under a soft blockage" % (blocked, len(boxes) - 1))

    # Halos
    halo_x, halo_y = (float(v) for v in settings["MACRO_PLACE_HALO"].split())
    keep_outs = [[b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y] for b in map(box, macros)]
    intruders = [name for name, item in components.items()
                 if item["master"] != sram_master and item["location"] is not None
                 and any(overlaps(box(name), k) for k in keep_outs)]
    report.check(not intruders, "halos", "%d cells within %.0f x %.0f um of a macro%s"
                 % (len(intruders), halo_x, halo_y, (", such as " + intruders[0]) if intruders else ""))

    # Pin sides
    rows_y = sorted(set(round(box(name)[1], 3) for name in macros))
    band = (rows_y[0] + sizes[sram_master][1], rows_y[-1]) if len(rows_y) == 2 else (0, die_height)
    middle = (die[0] + die[2]) / 2
    stretches = {
        "band": band,
        "north half": (die_height / 2, die[3]),
        "south half": (die[1], die_height / 2),
        "whole": (die[0], die[2]),
        "centre": (middle - CENTRE_WINDOW * die_width, middle + CENTRE_WINDOW * die_width),
    }
    wanted = {}
    for edge, stretch, ports in PORT_TABLE:
        for port, width in ports:
            names = ["%s[%d]" % (port, bit) for bit in range(width)] if width else [port]
            for name in names:
                wanted[name] = (edge, stretches[stretch])
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    misplaced = []
    for name, (edge, (low, high)) in sorted(wanted.items()):
        pin = signal_pins.get(name)
        if pin is None or pin["location"] is None:
            misplaced.append("%s missing or unplaced" % name)
            continue
        x, y = pin["location"]
        on_edge = {"left": abs(x - die[0]) < 1, "right": abs(x - die[2]) < 1,
                   "bottom": abs(y - die[1]) < 1, "top": abs(y - die[3]) < 1}[edge]
        along = y if edge in ("left", "right") else x
        if not on_edge or not low <= along <= high:
            misplaced.append("%s at %.1f %.1f, wanted %s %.0f to %.0f" % (name, x, y, edge, low, high))
    report.check(not misplaced, "pin sides", "%d of %d ports off their side%s"
                 % (len(misplaced), len(wanted), (": " + "; ".join(misplaced[:4])) if misplaced else ""))
    unlisted = sorted(set(signal_pins) - set(wanted))
    report.check(not unlisted, "pin list", "%d pins outside the port table%s"
                 % (len(unlisted), (": " + ", ".join(unlisted[:6])) if unlisted else ""))

    # Routing layers
    low_layer, high_layer = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check((low_layer, high_layer) == ("met1", "met4"), "routing layers",
                 "signals on %s to %s, wanted met1 to met4" % (low_layer, high_layer))
    allowed = set(layers[layers.index("met1"):layers.index("met4") + 1])
    clock_layer = settings.get("MIN_CLK_ROUTING_LAYER")
    report.check(clock_layer in allowed, "clock layers", "clocks from %s up to met4" % clock_layer)
    pin_layers = sorted(set(pin["layer"] for pin in signal_pins.values()))
    report.check(set(pin_layers) <= allowed, "pin layers", "signal pins on %s" % " ".join(pin_layers))
    # The router reaches cell pins on li1, so only layers above met4 are faults
    above = set(layers[layers.index("met4") + 1:])
    high_wires = [name for name, net in design["nets"].items() if net["layers"] & above]
    report.check(not high_wires, "wire layers", "%d signal nets routed above met4%s"
                 % (len(high_wires), (", such as " + high_wires[0]) if high_wires else ""))

    # Scan chains
    print("Tracing scan chains")
    sys.stdout.flush()
    scan_masters = settings["SCAN_TWINS"].split()[1::2]
    flops = {name for name, item in components.items()
             if re.sub(r"_\d+$", "", item["master"]) in scan_masters}
    netlist = Connectivity()
    for name, item in components.items():
        netlist.masters[name] = item["master"]
    for net_name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            if inst == "PIN":
                continue
            netlist.pins[inst][pin] = net_name
            if directions.get(components[inst]["master"], {}).get(pin, "INPUT") == "OUTPUT":
                netlist.drivers[net_name] = (inst, pin)
            else:
                netlist.loads[net_name].append((inst, pin))
    for name, pin in design["pins"].items():
        if pin["supply"] or pin["net"] is None:
            continue
        if pin["net"] != name:
            netlist.aliases[name].append(pin["net"])
            netlist.aliases[pin["net"]].append(name)
        (netlist.outputs if name.startswith("scan_out[") else netlist.inputs).add(name)

    roots = settings["SCAN_CLOCK_ROOTS"].split()
    root_pairs = list(zip(roots[0::2], roots[1::2]))
    trees = ClockTrees(netlist, [pattern for _, pattern in root_pairs])

    def clock_tree(inst):
        root, _ = trees.root(netlist.pins[inst].get("CLK", ""))
        return next((t for t, pattern in root_pairs if fnmatch.fnmatchcase(root, pattern)), None)

    chain_count = int(settings["SCAN_CHAINS"])
    sync_pattern = settings["SCAN_SYNC_FIRST_STAGE"]
    chained = set()
    chains = []
    for index in range(chain_count):
        traced, output_inverted, problems = trace(netlist, trees, index)
        chain = [name for name, _, _ in traced]
        chained.update(chain)
        chain_trees = sorted(set(str(clock_tree(flop)) for flop in chain))
        chains.append((index, chain, chain_trees))
        detail = "%d flops on the %s tree" % (len(chain), "/".join(chain_trees))
        problem = problems[0] if problems else None
        inverted = [name for name, flop_inverted, _ in traced if flop_inverted]
        if problem is None and inverted:
            problem = "the scan input of %s is inverted" % inverted[0]
        if problem is None and output_inverted:
            problem = "scan_out[%d] is inverted" % index
        if problem is None and len(chain_trees) != 1:
            problem = "mixes clock trees"
        if problem is None and chain and fnmatch.fnmatchcase(chain[-1], sync_pattern):
            problem = "ends on the synchronizer stage %s" % chain[-1]
        if problem is None and not chain:
            problem = "holds no flop"
        report.check(problem is None, "scan chain %d" % index, detail + ("" if problem is None else ", " + problem))

    left_out = flops - chained
    report.check(not left_out, "scan coverage", "%d of %d scan flops on no chain%s"
                 % (len(left_out), len(flops), (", such as " + sorted(left_out)[0]) if left_out else ""))

    # Balance against the best share of chains among the trees
    sizes_by_tree = defaultdict(int)
    for flop in flops:
        sizes_by_tree[str(clock_tree(flop))] += 1
    shares = {tree: 1 for tree in sizes_by_tree}
    while sum(shares.values()) < chain_count:
        longest = max(shares, key=lambda t: sizes_by_tree[t] / shares[t])
        shares[longest] += 1
    best = max(-(-sizes_by_tree[t] // shares[t]) for t in shares)
    longest_chain = max((len(chain) for _, chain, _ in chains), default=0)
    report.check(longest_chain <= best, "scan balance",
                 "longest chain %d flops, best possible %d with trees %s"
                 % (longest_chain, best, ", ".join("%s %d" % (t, n) for t, n in sorted(sizes_by_tree.items()))))

    print("%d failed" % report.failures if report.failures else "All floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
