#!/usr/bin/env python3
"""Table of release 1.1 against the ECO's release 1.2, from their sign-off
reports and clock reports."""

import argparse
import json
import os
import re
import sys

# The router's log format is the tool's, so its reader stands in tools/
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'tools'))
from router_log import read_overflow  # noqa: E402

CORNERS = [('ss', 'ss_100C_1v60', 'slow'), ('tt', 'tt_025C_1v80', 'typical'), ('ff', 'ff_n40C_1v95', 'fast')]
CLOCK_FIGURES = ['clk_lane insertion delay, max', 'clk_half insertion delay, max', 'clk_qtr insertion delay, max',
                 'SRAM clock pin insertion delay, max', 'clk_lane skew within the domain',
                 'clk_half skew within the domain', 'clk_qtr skew within the domain',
                 'SRAM clock pins to clk_half registers skew', 'clk_lane to clk_half skew at exchanging registers',
                 'clk_lane to clk_qtr skew at exchanging registers', 'Clock net slew', 'Clock pin slew',
                 'Hold buffer area']
# Figures that a partial run of release 1.1 (no DRC deck, no synthesis) lacks
OPTIONAL_BEFORE = ('drc_violations', 'synth_cells')


def read_clock_report(folder):
    figures = {}
    for short, _, name in CORNERS:
        path = os.path.join(folder, name + '.log')
        if not os.path.exists(path):
            sys.exit('no clock report %s' % path)
        for line in open(path):
            found = re.match(r'^(.*?)\s+(-?[0-9.]+) (ns|%)\s+limit', line)
            if found:
                figures[(found.group(1).strip(), short)] = float(found.group(2))
    return figures


def before_figure(before, key, form):
    """A figure of release 1.1's run; a partial run may lack the deck and synthesis."""
    if key in before:
        return form % before[key]
    if key in OPTIONAL_BEFORE:
        return 'not in that run'
    sys.exit('the release 1.1 report has no figure %s' % key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help="release 1.1's report.json")
    parser.add_argument('--after', required=True, help="the ECO's report.json")
    parser.add_argument('--before-clocks', required=True)
    parser.add_argument('--after-clocks', required=True)
    parser.add_argument('--before-groute', required=True, help="release 1.1's global route log")
    parser.add_argument('--after-groute', required=True, help="the ECO's routing log")
    arguments = parser.parse_args()
    before = json.load(open(arguments.before))['figures']
    after = json.load(open(arguments.after))['figures']
    clocks_before = read_clock_report(arguments.before_clocks)
    clocks_after = read_clock_report(arguments.after_clocks)

    rows = []
    for figure in ('cells_added', 'cells_removed', 'cells_resized', 'cells_moved', 'nets_rerouted'):
        if figure not in after:
            sys.exit('the ECO report has no figure %s' % figure)
        rows.append((figure.replace('_', ' '), '-', '%d' % after[figure]))
    for mode in ('func', 'shift'):
        for kind in ('setup', 'hold'):
            for short, corner, _ in CORNERS:
                key = '%s_slack_%s_%s_ns' % (kind, mode, corner)
                rows.append(('%s slack, %s, %s (ns)' % (kind, mode, short),
                             before_figure(before, key, '%+.3f'), '%+.3f' % after[key]))
    for figure in CLOCK_FIGURES:
        for short in ('ss', 'tt', 'ff'):
            if (figure, short) in clocks_before or (figure, short) in clocks_after:
                unit = '%' if 'area' in figure else 'ns'
                rows.append(('%s, %s (%s)' % (figure, short, unit),
                             '%.3f' % clocks_before[(figure, short)], '%.3f' % clocks_after[(figure, short)]))
    for label, key, form in (('placed cells', 'placed_cells', '%d'), ('cell area (um2)', 'cell_area_um2', '%.0f'),
                             ('wire length (um)', 'wire_length_um', '%.0f'), ('router violations', 'router_violations', '%d'),
                             ('DRC deck markers', 'drc_violations', '%d'), ('power (mW)', 'power_mw', '%.2f'),
                             ('IR drop (%)', 'ir_drop_pct', '%.4f'), ('synthesized cells', 'synth_cells', '%d')):
        if key not in after:
            sys.exit('the ECO report has no figure %s' % key)
        rows.append((label, before_figure(before, key, form), form % after[key]))
    rows.append(('global route overflow', read_overflow(arguments.before_groute),
                 read_overflow(arguments.after_groute)))

    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Figure\n     - Release 1.1\n     - Release 1.2')
    for label, old, new in rows:
        print('   * - %s\n     - %s\n     - %s' % (label, old, new))
    return 0


if __name__ == '__main__':
    sys.exit(main())
