#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

# instance name prefixes of the cells that layout adds, by kind
KINDS = [
    ('hold repair', re.compile(r'hold\d+$')),
    ('setup repair', re.compile(r'(rebuffer|remap|split|clone|gate_clone)\d+')),
    ('clock tree', re.compile(r'(clkbuf_|clock_|clknet_|delaybuf_)')),
    ('port buffers', re.compile(r'(input|output)\d+$')),
    ('slew, capacitance and fanout repair', re.compile(r'(load_slew|max_cap|max_length|fanout|wire)\d+')),
    ('spares', re.compile(r'spare_g\d+_')),
]
PHYSICAL = re.compile(r'(TAPCELL|TAP_|PHY_EDGE|FILLER|DECAP|WELLTAP|ENDCAP)')
COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)')


class InputError(Exception):
    pass


def read_components(path):
    components = {}
    inside = False
    declared = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == 'COMPONENTS' and len(words) == 3:
                inside = True
                declared = int(words[1])
                continue
            if inside and words[:2] == ['END', 'COMPONENTS']:
                break
            if inside and words[0] == '-':
                match = COMPONENT.match(line.strip())
                if not match:
                    raise InputError(f'{path}: cannot parse component "{line.strip()[:60]}"')
                components[match.group(1).replace('\\', '')] = match.group(2)
    if declared is None or declared != len(components):
        raise InputError(f'{path}: COMPONENTS declares {declared} but {len(components)} were read')
    return components


def kinds(components):
    counts = Counter()
    for name, master in components.items():
        if PHYSICAL.search(name) or PHYSICAL.search(master):
            continue
        counts['placed'] += 1
        for kind, pattern in KINDS:
            if pattern.match(name):
                counts[kind] += 1
                break
    return counts


def figure(report, name):
    value = report['figures'].get(name)
    if value is None:
        raise InputError(f'{report["name"]}: no figure {name}')
    return value


def windows(report):
    for note in report['checks']['drc']['notes']:
        match = re.search(r'ran on (\d+) of the die.s (\d+) windows', note)
        if match:
            return f'{match.group(1)} of {match.group(2)}'
    raise InputError(f'{report["name"]}: no DRC window note')


def main():
    parser = argparse.ArgumentParser(description='Figures of sign-off runs side by side, as table rows.')
    parser.add_argument('--run', nargs=3, action='append', metavar=('LABEL', 'REPORT', 'DEF'), required=True)
    parser.add_argument('--grade', action='store_true', help='add the gpu_clk period and the workload energy')
    args = parser.parse_args()

    columns = []
    try:
        for label, report_path, def_path in args.run:
            with open(report_path) as file:
                report = json.load(file)
            columns.append((label, report, kinds(read_components(def_path))))
    except (OSError, ValueError, InputError) as error:
        print(f'release table: FAIL {error}')
        return 1

    rows = []
    try:
        rows.append(('placed cells (no taps, fillers or decaps)', [f'{c["placed"]:,}' for _, _, c in columns]))
        for kind, _ in KINDS:
            rows.append((f'cells of layout: {kind}', [f'{c[kind]:,}' for _, _, c in columns]))
        if args.grade:
            rows.append(('gpu_clk period, ps', [f'{figure(r, "period_gpu_clk_ns") * 1000:.0f}' for _, r, _ in columns]))
            rows.append(('workload energy, nJ', [f'{figure(r, "workload_energy_nj"):.2f}' for _, r, _ in columns]))
        rows.append(('cell area, um2', [f'{figure(r, "cell_area_um2"):,.2f}' for _, r, _ in columns]))
        rows.append(('power, mW', [f'{figure(r, "power_mw"):.3f}' for _, r, _ in columns]))
        rows.append(('power without the blocks and SRAMs inside, mW',
                     [f'{figure(r, "power_mw") - figure(r, "macro_power_mw"):.3f}' for _, r, _ in columns]))
        rows.append(('leakage, clock power, mW',
                     [f'{figure(r, "leakage_power_mw"):.3f}, {figure(r, "clock_power_mw"):.3f}' for _, r, _ in columns]))
        for check in ('setup', 'hold'):
            for mode in ('func', 'shift'):
                rows.append((f'{check}, {mode}, SS / TT / FF, ps', [' / '.join(
                    f'{figure(r, f"{check}_slack_{mode}_{corner}_ns") * 1000:+.1f}' for corner in ('SS', 'TT', 'FF'))
                    for _, r, _ in columns]))
        rows.append(('clock skew, port skew (sign-off), ps', [
            f'{figure(r, "clock_skew_ns") * 1000:.1f}, ' + (f'{r["figures"]["port_skew_ns"] * 1000:.1f}'
                                                           if 'port_skew_ns' in r['figures'] else '-')
            for _, r, _ in columns]))
        rows.append(('static IR drop, worst net', [f'{figure(r, "ir_drop_pct"):.3f}%' for _, r, _ in columns]))
        rows.append(('wire length um, vias', [f'{figure(r, "wire_length_um"):,.0f}, {figure(r, "vias"):,.0f}'
                                               for _, r, _ in columns]))
        rows.append(('DRC windows judged, markers', [f'{windows(r)}, {figure(r, "drc_violations"):.0f}'
                                                     for _, r, _ in columns]))
    except InputError as error:
        print(f'release table: FAIL {error}')
        return 1

    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    print('   * - figure')
    for label, _, _ in columns:
        print(f'     - {label}')
    for name, values in rows:
        print(f'   * - {name}')
        for value in values:
            print(f'     - {value}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
