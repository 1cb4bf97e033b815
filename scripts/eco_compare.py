#!/usr/bin/env python3
"""Before-and-after table of a released database and its ECO, as RST.

Usage: eco_compare.py --base NAME --eco NAME --log MAKE_LOG [--log MAKE_LOG]
                      [--signoff DIR] [--run-base RUN] [--run-eco RUN]

Figures come from sign-off's report.json of each configuration
(DIR/NAME/report.json, DIR defaulting to build/signoff) and from the own
checks' output in the logs of `make signoff`: check_clock (insertion delay
and skew per clock at SS, clock slew at TT, SLVT share), sim_scan_shift
(chain lengths) and check_floorplan (utilization). Each own-check block is
found by the database it names (build/NAME/final.odb or final.v). A figure
that is missing, a verdict that is not PASS or an own check that did not
pass is an error, and nothing is printed.
"""
import argparse
import json
import os
import re
import sys


def fail(text):
    sys.exit(f'eco_compare: {text}')


def report(folder, name):
    path = os.path.join(folder, name, 'report.json')
    if not os.path.exists(path):
        fail(f'no {path}')
    with open(path) as handle:
        data = json.load(handle)
    if data.get('name') != name:
        fail(f'{path} is the report of {data.get("name")}, not {name}')
    return data


def figure(data, key):
    if key not in data['figures']:
        fail(f'{data["name"]}: no figure {key}')
    return data['figures'][key]


def item_text(data, check, item):
    for entry in data['checks'].get(check, {}).get('items', []):
        if entry['name'] == item:
            return entry['text']
    fail(f'{data["name"]}: no item {check}/{item}')


def block(logs, opener, database, closer):
    """The lines between 'opener: database' and 'opener: PASS|FAIL'."""
    found = None
    for text in logs:
        lines = text.splitlines()
        for index, line in enumerate(lines):
            if line.startswith(f'{opener}: {database}'):
                body = []
                for later in lines[index + 1:]:
                    if later.startswith(f'{opener}: '):
                        if not later.startswith(f'{opener}: PASS'):
                            fail(f'{opener} on {database}: {later}')
                        break
                    body.append(later)
                else:
                    fail(f'{opener} on {database}: no verdict')
                found = body
    if found is None:
        fail(f'no {opener} block for {database} in the logs')
    return found


def own_checks(logs, name):
    build = f'build/{name}'
    values = {}
    clock = block(logs, 'check_clock', f'{build}/final.odb', 'check_clock')
    for line in clock:
        match = re.match(r'\s+PASS\s+latency_(\w+)\s+(\d+) pins: max ([\d.]+) ps .* skew ([\d.]+) ps', line)
        if match:
            values[f'latency_{match.group(1)}'] = (float(match.group(3)), float(match.group(4)))
        match = re.match(r'\s+PASS\s+slvt_share\s+[\d.]+% of \d+ instances, ([\d.]+)% of', line)
        if match:
            values['slvt'] = float(match.group(1))
        match = re.match(r'\s+PASS\s+clock_slew\s+\d+ clock pins at TT: worst ([\d.]+) ps', line)
        if match:
            values['clock_slew'] = float(match.group(1))
    for key in ('latency_core_clk', 'latency_cfg_clk', 'slvt', 'clock_slew'):
        if key not in values:
            fail(f'check_clock on {build}: no {key} line')
    scan = block(logs, 'sim_scan_shift', f'{build}/final.v', 'sim_scan_shift')
    for line in scan:
        match = re.match(r'\s+note\s+lengths\s+([\d ]+), (\d+) scan flops', line)
        if match:
            values['chains'] = match.group(1).split()
    if 'chains' not in values:
        fail(f'sim_scan_shift on {build}: no lengths line')
    plan = block(logs, 'check_floorplan', f'{build}/final.odb', 'check_floorplan')
    for line in plan:
        match = re.match(r'\s+PASS\s+utilization\s+([\d.]+)% \((\d+) cells', line)
        if match:
            values['utilization'] = float(match.group(1))
    if 'utilization' not in values:
        fail(f'check_floorplan on {build}: no utilization line')
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--log', action='append', required=True)
    parser.add_argument('--signoff', default='build/signoff')
    parser.add_argument('--run-base', default='')
    parser.add_argument('--run-eco', default='')
    args = parser.parse_args()
    logs = []
    for path in args.log:
        with open(path, errors='replace') as handle:
            logs.append(handle.read())
    sides = []
    for name in (args.base, args.eco):
        data = report(args.signoff, name)
        if data['verdict'] != 'PASS':
            fail(f'{name}: verdict {data["verdict"]}')
        sides.append((data, own_checks(logs, name)))

    def ps(value):
        return f'{value * 1000:+.1f} ps'

    rows = [
        ('verdict', lambda d, o: f'SIGNOFF {d["verdict"]}'),
        ('setup WNS at SS (func)', lambda d, o: ps(figure(d, 'setup_slack_func_SS_ns'))
         + (', TNS 0' if figure(d, 'setup_slack_func_SS_ns') >= 0 else '')),
        ('setup WNS at SS (shift)', lambda d, o: ps(figure(d, 'setup_slack_shift_SS_ns'))),
        ('hold at FF', lambda d, o: ps(figure(d, 'hold_slack_func_FF_ns'))),
        ('hold at TT', lambda d, o: ps(figure(d, 'hold_slack_func_TT_ns'))),
        ('clock slew at TT (sign-off)', lambda d, o: f'{figure(d, "clock_slew_ps"):.1f} ps'),
        ('clock slew at TT (check-clock)', lambda d, o: f'{o["clock_slew"]:.1f} ps'),
        ('core_clk insertion at SS, max and skew', lambda d, o: '{:.1f} ps, skew {:.1f} ps'.format(*o['latency_core_clk'])),
        ('cfg_clk insertion at SS, max and skew', lambda d, o: '{:.1f} ps, skew {:.1f} ps'.format(*o['latency_cfg_clk'])),
        ('SLVT share', lambda d, o: f'{o["slvt"]:.2f}% of cells'),
        ('IR drop VDD', lambda d, o: re.sub(r' at .*', '', item_text(d, 'ir', 'drop/VDD'))),
        ('IR drop VSS', lambda d, o: re.sub(r' at .*', '', item_text(d, 'ir', 'drop/VSS'))),
        ('power at SS', lambda d, o: f'{figure(d, "power_mw"):.1f} mW (clock {figure(d, "clock_power_mw"):.1f}, leakage {figure(d, "leakage_power_mw"):.2f})'),
        ('placed cells', lambda d, o: f'{figure(d, "placed_cells"):,}'),
        ('cell area', lambda d, o: f'{figure(d, "cell_area_um2"):,.1f} um2'),
        ('utilization (check-floorplan-final)', lambda d, o: f'{o["utilization"]:.1f}%'),
        ('DRC (judged markers)', lambda d, o: f'{figure(d, "drc_violations")}'),
        ('router violations', lambda d, o: f'{figure(d, "router_violations")}'),
        ('scan chain lengths', lambda d, o: ' '.join(o['chains'])),
    ]
    eco = sides[1][0]
    extra = [
        ('cells added, moved, removed', f'{figure(eco, "cells_added")}, {figure(eco, "cells_moved")}, {figure(eco, "cells_removed")}'),
        ('nets rerouted (sign-off count)', f'{figure(eco, "nets_rerouted")}'),
    ]
    print('.. Generated by scripts/eco_compare.py from sign-off\'s report.json of'
          f' {args.base} and {args.eco}')
    print('   and the own checks in the make signoff logs; do not edit.')
    print()
    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    print('   * - figure')
    print(f'     - {args.base}' + (f' ({args.run_base})' if args.run_base else ''))
    print(f'     - {args.eco}' + (f' ({args.run_eco})' if args.run_eco else ''))
    for label, get in rows:
        print(f'   * - {label}')
        for data, own in sides:
            print(f'     - {get(data, own)}')
    for label, value in extra:
        print(f'   * - {label}')
        print('     - (released)')
        print(f'     - {value}')


if __name__ == '__main__':
    main()
