#!/usr/bin/env python3
import argparse
import glob
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

# a cell counts at the first of these databases that holds it
STAGES = [('base-2_floorplan', 'floorplan'), ('base-3_place', 'placement'), ('base-4_cts', 'clock tree'),
          ('base-5_1_grt', 'global route'), ('base-6_final', 'routing'), ('eco1-6_final', 'ECO 1.1'),
          ('eco2-6_final', 'spares 1.2')]
STAGES_1_3 = [('r13-2_floorplan', 'floorplan'), ('r13-3_place', 'placement'), ('r13-4_cts', 'clock tree'),
              ('r13-5_1_grt', 'global route'), ('r13-5_2_route', 'routing'), ('r13-5_4_hold_func', 'routed repair func'),
              ('r13-6_final', 'routed repair shift'), ('r13s-6_final', 'spares')]

# kinds of the cells that layout adds, by instance name, in this order
KINDS = [
    ('hold repair', r'hold\d+$'),
    ('setup repair, rebuffering', r'rebuffer\d+$|split\d+$'),
    ('setup repair, rebuilt logic', r'remap\d+$'),
    ('clock tree, builder', r'clkbuf_|clknet_|cts_'),
    ('clock tree, own script', r'clock_(root|pad|corner|tap|trunk|ports)'),
    ('port buffers', r'(input|output)\d+$'),
    ('slew, capacitance and fanout repair', r'(load_slew|max_cap|max_length|fanout|wire)\d+$'),
    ('scan buffers', r'scan_out_buffer_\d+$|scan_en_port\d*$'),
    ('spares', r'spare_g\d+_'),
    ('ECO 1.1 gates', r'eco\d+_cell\d+$'),
]
PHYSICAL = [('taps', 'TAPCELL'), ('fillers', 'FILLER'), ('decaps', 'DECAP')]

INTERFACES = [('fragment ports', r'frag\d'), ('binner', r'bin_'), ('AXI', r'axi_'), ('AHB-Lite', r'ahb_'),
              ('resets', r'(gpu|fab)_rst_n$'), ('scan enable', r'scan_en$'), ('scan inputs', r'scan_in')]
FAB_PORTS = r'ahb_|fab_rst_n$|scan_in\[5\]$'
ROUTED_REPAIR_LINES = r'^hold: \S+ added|RSZ-00(32|33|51|94)|RSZ-0132|RSZ-9495'

SLICE_STAGES = [('slice-base-2_floorplan', 'floorplan'), ('slice-base-3_place', 'placement'),
                ('slice-base-4_cts', 'clock tree'), ('slice-base-5_1_grt', 'global route'),
                ('slice-base-6_final', 'routing'), ('slice-eco2-6_final', 'spares 1.2')]
SLICE_INTERFACES = [('link (dn_*)', r'dn_'), ('reset', r'gpu_rst_n$'), ('scan enable', r'scan_en$'),
                    ('scan inputs', r'scan_in\[')]
SLICE_STARTS = [group for group, _ in SLICE_INTERFACES] + ['other ports', 'SRAM outputs', 'registers', 'no hold path']
SLICE_ENDS = ['SI', 'D', 'SE', 'SRAM input', 'clock gate enable', 'output port', 'other']
SLICE_CORNERS = [('FF', 'func'), ('FF', 'shift'), ('SS', 'func'), ('SS', 'shift')]

# row kind of a timing run output: least and most fields, and the fields that are numbers
RUN_ROWS = {'run': (5, 5, ()), 'units': (2, 2, (1,)), 'cell': (7, 7, (3, 4, 5)), 'hold_buffers': (2, 2, (1,)),
            'patched': (2, 2, (1,)), 'unannotated': (2, 2, (1,)), 'removed': (3, None, (1, 2)),
            'worst_hold': (2, 2, (1,)), 'hold': (4, 4, (3,)), 'reference': (3, 5, ()), 'mean': (3, 3, (2,)),
            'register': (8, 8, ()), 'capture': (4, 4, ()), 'external': (5, 5, ()), 'buffer': (11, 11, (3, 4, 5)),
            'sink': (4, 4, ()), 'reach': (3, 3, ()), 'end': (1, 1, ())}


class InputError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def fields(path, what):
    if not os.path.isfile(path):
        raise InputError(f'missing {what} {path}')
    rows = []
    ended = False
    with open(path) as file:
        for line in file:
            row = line.rstrip('\n').split('\t')
            if row[0] == 'end':
                ended = True
            rows.append(row)
    if not ended:
        raise InputError(f'{path} has no end line, so its run did not finish')
    return rows


def raw(args, name):
    return fields(os.path.join(args.raw, name + '.tsv'), 'timing run output')


def kind_of(name, master):
    for kind, pattern in PHYSICAL:
        if pattern in master:
            return kind
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            return kind
    if master.startswith('TIE'):
        return 'tie cells'
    return None


def prefix_of(name):
    return re.sub(r'\d+', 'N', re.sub(r'[\d_\[\]]+$', '', name)) or name


def interface(port):
    for group, pattern in INTERFACES:
        if re.match(pattern, port):
            return group
    return 'other ports'


def start_group(start):
    if start == '-':
        return 'no hold path'
    if '/' not in start:
        return interface(start)
    if start.startswith('u_slice'):
        return 'slice outputs'
    return 'top registers'


def end_kind(end):
    if end == '-':
        return '-'
    if '/' not in end:
        return 'output port'
    if end.startswith('u_slice'):
        return 'slice input'
    pin = end.rsplit('/', 1)[1]
    return pin if pin in ('D', 'SI', 'SE') else 'other'


def table(headers, rows, out):
    texts = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[column])] + [len(row[column]) for row in texts]) for column in range(len(headers))]
    line = '  '.join(('{:<%d}' if column == 0 else '{:>%d}') % width for column, width in enumerate(widths))
    print(line.format(*headers), file=out)
    for row in texts:
        print(line.format(*row), file=out)
    print(file=out)


def read_netlist(path):
    cells = {}
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$\[\].]+)\s*\(', line)
            if match and match.group(1) != 'module':
                cells[match.group(2).lstrip('\\')] = match.group(1)
    if not cells:
        raise InputError(f'no cell instances in {path}')
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ['MACRO']:
                    macro = words[1]
                elif macro and words[:1] == ['SIZE']:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ['END', macro]:
                    macro = None
    return sizes


def read_def_components(path):
    cells = {}
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                return cells
            elif inside and line.lstrip().startswith('- '):
                words = line.split()
                cells[plain(words[1])] = words[2]
    raise InputError(f'{path} has no complete COMPONENTS section')


# net name -> (use, routing text, pins) of a DEF's NETS section
def read_def_nets(path):
    nets = {}
    with open(path) as file:
        inside = False
        words = []
        for line in file:
            if line.startswith('NETS'):
                inside = True
                continue
            if line.startswith('END NETS'):
                return nets
            if not inside:
                continue
            words.append(line.strip())
            if line.rstrip().endswith(';'):
                text = ' '.join(words)
                words = []
                name = plain(text.split()[1])
                use = re.search(r'\+ USE (\w+)', text)
                head = text.split('+', 1)[0]
                pins = [plain(f'{inst}/{pin}') for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head)]
                nets[name] = (use.group(1) if use else 'SIGNAL', text.split('+', 1)[1] if '+' in text else '', pins)
    raise InputError(f'{path} has no complete NETS section')


def points(routing):
    found = []
    for segment in routing.split(' NEW '):
        last = None
        for x, y in re.findall(r'\( (\S+) (\S+)', segment):
            if not re.fullmatch(r'-?\d+|\*', x) or not re.fullmatch(r'-?\d+|\*', y):
                continue
            if '*' in (x, y) and last is None:
                continue
            last = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
            found.append(last)
    return found


def bounds(found, margin):
    return (min(x for x, _ in found) - margin, min(y for _, y in found) - margin,
            max(x for x, _ in found) + margin, max(y for _, y in found) + margin)


def read_def_places(path):
    places = []
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match:
                places.append((plain(match.group(1)), (int(match.group(2)), int(match.group(3)))))
            elif line.startswith('END COMPONENTS'):
                return places
    raise InputError(f'{path} has no complete COMPONENTS section')


def moved_by_pin_of(moved):
    return {pin: delta for delta, pin in moved}


def read_spef_caps(path):
    names = {}
    caps = {}
    with open(path) as file:
        for line in file:
            if line.startswith('*D_NET'):
                _, key, cap = line.split()
                caps[names.get(key, key)] = float(cap) * 1000
            elif line.startswith('*') and line[1:2].isdigit() and not caps:
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
    if not caps:
        raise InputError(f'no *D_NET in {path}')
    return caps


def signoff_rows(path):
    rows = [line.rstrip('\n').split('\t') for line in open(path)]
    if not rows or rows[-1][0] != 'end':
        raise InputError(f'{path} did not finish')
    return rows


def signoff_references(directory):
    found = {}
    for line in open(os.path.join(directory, 'effective.sdc')):
        match = re.search(r'-clock \[get_clocks \{(\w+)\}\] -min .*-reference_pin \[get_pins \{([^}]*)\}\]', line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    for clock, pins in found.items():
        if len(pins) != 1:
            raise InputError(f'sign-off budgets of {clock} name {len(pins)} reference pins')
    return {clock: pins.pop() for clock, pins in found.items()}


def stats(values):
    return (f'{min(values):.1f}', f'{statistics.fmean(values):.1f}', f'{max(values):.1f}') if values else ('-', '-', '-')


def holds(rows):
    return {row[1]: (float(row[3]), row[2]) for row in rows if row[0] == 'hold'}


def worst(rows):
    for row in rows:
        if row[0] == 'worst_hold':
            return float(row[1])
    raise InputError('no worst hold line')


def endpoint_group(end, start):
    return 'scan path into SI' if end_kind(end) == 'SI' else start_group(start)


def registers(rows):
    found = {}
    for row in rows:
        if row[0] == 'register':
            clock, pin, early, late, middle, member, driver = row[1:8]
            if early != '-':
                found[(clock, pin)] = (float(early), float(late), float(middle), member == '1')
    return found


def added_cells(args, stages, netlist_path):
    stage_cells = {}
    for stage, _ in stages:
        stage_cells[stage] = {plain(row[1]): (row[2], float(row[3]))
                              for row in raw(args, 'cells-' + stage) if row[0] == 'cell'}
    final = stage_cells[stages[-1][0]]
    netlist = read_netlist(netlist_path)
    netlist_cells = {name: master for name, master in netlist.items() if not master.startswith(('rop_slice', 'fakeram'))}
    macros = [name for name, (master, _) in final.items() if master.startswith(('rop_slice', 'fakeram'))]
    placed = [name for name in final if name not in macros and kind_of(name, final[name][0]) not in ('taps', 'fillers', 'decaps')]
    removed = [name for name in netlist_cells if name not in final]

    counts = Counter()
    areas = Counter()
    by_stage = defaultdict(Counter)
    prefixes = defaultdict(Counter)
    unknown = []
    for name, (master, area) in final.items():
        if name in macros:
            continue
        kind = kind_of(name, master)
        if kind not in ('taps', 'fillers', 'decaps') and name in netlist_cells:
            continue
        if kind is None:
            unknown.append(name)
            continue
        counts[kind] += 1
        areas[kind] += area
        prefixes[kind][prefix_of(name)] += 1
        first = next(label for stage, label in stages if name in stage_cells[stage])
        by_stage[kind][first] += 1
    if unknown:
        raise InputError(f'{len(unknown)} cells fit no kind, such as {", ".join(sorted(unknown)[:5])}')
    added = sum(counts[kind] for kind in counts if kind not in ('taps', 'fillers', 'decaps'))
    check = len(netlist_cells) - len(removed) + added
    if check != len(placed):
        raise InputError(f'{len(netlist_cells)} synthesized - {len(removed)} gone + {added} added is {check}, '
                         f'not the {len(placed)} placed cells of {stages[-1][0]}')
    return {'stage_cells': stage_cells, 'final': final, 'netlist_cells': netlist_cells, 'macros': macros,
            'placed': placed, 'removed': removed, 'counts': counts, 'areas': areas, 'by_stage': by_stage,
            'prefixes': prefixes, 'added': added}


def cells_section(args, out):
    cells = added_cells(args, STAGES, args.netlist)
    final = cells['final']
    netlist_cells = cells['netlist_cells']
    removed = cells['removed']
    counts = cells['counts']
    areas = cells['areas']

    kept_area = sum(final[name][1] for name in netlist_cells if name in final)
    print('Cells added by layout', file=out)
    print(f'synthesized cells {len(netlist_cells)} ({args.netlist}), of which {len(removed)} are gone from the final '
          f'layout and {len(netlist_cells) - len(removed)} remain with {kept_area:.1f} um2', file=out)
    resized = sum(1 for name, master in netlist_cells.items() if name in final and final[name][0] != master)
    print(f'{resized} of the remaining synthesized cells have another master, from sizing and threshold swaps', file=out)
    print(f'placed cells of release 1.2 without taps, fill and macros {len(cells["placed"])}, macros {len(cells["macros"])}',
          file=out)
    labels = [label for _, label in STAGES]
    rows = []
    for kind in [kind for kind, _ in KINDS] + ['tie cells']:
        if counts[kind]:
            rows.append([kind, counts[kind], f'{areas[kind]:.1f}'] + [cells['by_stage'][kind][label] or '' for label in labels])
    rows.append(['all added', cells['added'], f'{added_area(cells):.1f}'] + [''] * len(labels))
    table(['kind', 'cells', 'um2'] + labels, rows, out)
    table(['physical', 'cells', 'um2'], [[kind, counts[kind], f'{areas[kind]:.1f}'] for kind, _ in PHYSICAL], out)
    print('instance name prefixes found', file=out)
    for kind in counts:
        print(f'  {kind}: ' + ', '.join(f'{prefix} {count}' for prefix, count in cells['prefixes'][kind].most_common()),
              file=out)
    print(file=out)
    return cells['stage_cells']


def added_area(cells):
    return sum(cells['areas'][kind] for kind in cells['counts'] if kind not in ('taps', 'fillers', 'decaps'))


def traced_buffers(args, release):
    func = raw(args, f'{release}-FF-func-spef')
    shift = raw(args, f'{release}-FF-shift-spef')
    buffers = {}
    sinks = defaultdict(list)
    reached = defaultdict(set)
    for row in func:
        if row[0] == 'buffer':
            buffers[row[1]] = {'master': row[2], 'area': float(row[3]), 'head': plain(row[6]), 'head_kind': row[7],
                               'start': row[8], 'end': row[9], 'slack': row[10], 'mode': 'func'}
        elif row[0] == 'sink':
            sinks[row[1]].append((plain(row[2]), row[3]))
        elif row[0] == 'reach':
            reached[row[1]].add(row[2])
    for row in shift:
        if row[0] == 'buffer' and buffers[row[1]]['start'] == '-' and row[8] != '-':
            buffers[row[1]].update(start=row[8], end=row[9], slack=row[10], mode='shift')
        elif row[0] == 'reach':
            reached[row[1]].add(row[2])
    if not buffers:
        raise InputError(f'no hold buffers traced in {release}')
    return buffers, sinks, reached


def buffers_section(args, stage_cells, out):
    buffers, sinks, reached = traced_buffers(args, '1.2')
    stage = {}
    for name in buffers:
        stage[name] = next((label for key, label in STAGES if name in stage_cells[key]), '?')
    print(f'Hold buffers of the routed 1.2 top: {len(buffers)}, '
          f'{sum(buffer["area"] for buffer in buffers.values()):.1f} um2', file=out)
    table(['inserted at', 'buffers'], sorted(Counter(stage.values()).items()), out)
    table(['master', 'buffers', 'um2'], [[master, count, f'{sum(b["area"] for b in buffers.values() if b["master"] == master):.1f}']
                                          for master, count in Counter(b['master'] for b in buffers.values()).most_common()], out)

    print('by the start of the worst FF hold path through each buffer (func mode, shift mode where func has none)', file=out)
    ends = ['D', 'SI', 'SE', 'slice input', 'output port', 'other']
    groups = defaultdict(lambda: {'count': 0, 'area': 0.0, 'ends': Counter(), 'stages': Counter(), 'shift': 0,
                                  'reached': set()})
    for name, buffer in buffers.items():
        group = groups[start_group(buffer['start'])]
        group['count'] += 1
        group['reached'] |= reached[name]
        group['area'] += buffer['area']
        group['ends'][end_kind(buffer['end'])] += 1
        group['stages'][stage[name]] += 1
        group['shift'] += buffer['mode'] == 'shift'
    order = [group for group, _ in INTERFACES] + ['other ports', 'slice outputs', 'top registers', 'no hold path']
    rows = []
    for label in order:
        if label in groups:
            group = groups[label]
            rows.append([label, group['count'], f'{group["area"]:.1f}'] + [group['ends'][end] or '' for end in ends]
                        + [group['stages']['clock tree'] or '', group['stages']['global route'] or '', group['shift'] or '',
                           len(group['reached'])])
    table(['start', 'buffers', 'um2'] + ['to ' + end for end in ends] + ['at CTS', 'at GRT', 'shift only', 'ends reached'],
          rows, out)
    print('to: the end of that path; ends reached: timing ends in the fan-out of the group\'s buffers in either mode', file=out)

    sink_kinds = Counter(kind for name in buffers for _, kind in sinks[name])
    sink_pins = Counter(pin.rsplit('/', 1)[-1] for name in buffers for pin, kind in sinks[name] if kind == 'register')
    print('pins served, followed forward through buffers: ' + ', '.join(f'{kind} {count}' for kind, count in sink_kinds.most_common())
          + '; register pins ' + ', '.join(f'{pin} {count}' for pin, count in sink_pins.most_common()), file=out)
    heads = Counter(buffer['head_kind'] for buffer in buffers.values())
    print('chain drivers, followed back through buffers: ' + ', '.join(f'{kind} {count}' for kind, count in heads.most_common()), file=out)

    scan_ends = Counter(pin for name in buffers for pin, kind in sinks[name] if kind == 'register' and pin.endswith('/SI'))
    print(f'SI pins behind hold buffers {len(scan_ends)}, buffers in front of each: '
          + ', '.join(f'{count} on {ends}' for count, ends in sorted(Counter(scan_ends.values()).items())), file=out)
    bins = [(-1e9, 0), (0, 10), (10, 20), (20, 35), (35, 50), (50, 1e9)]
    rows = []
    for corner in ('SS', 'FF'):
        after = holds(raw(args, f'1.2-{corner}-func-unbuffered'))
        slacks = [after[pin][0] for pin in scan_ends if pin in after]
        rows.append([corner, len(slacks)] + [sum(1 for slack in slacks if low <= slack < high) for low, high in bins])
    print('hold of these SI pins without the buffers, placement estimate, func mode', file=out)
    table(['corner', 'pins', 'below 0', '0 to 10', '10 to 20', '20 to 35', '35 to 50', '50 and more'], rows, out)
    return buffers


def unbuffered_section(args, out):
    print('Hold without the hold buffers, estimated on placement parasitics (not sign-off extraction)', file=out)
    measured = {}
    for mode in ('func', 'shift'):
        for corner in ('SS', 'FF'):
            rows = signoff_rows(os.path.join(args.signoff, 'timing', mode, corner, 'sta.tsv'))
            measured[(mode, corner)] = {row[5]: (float(row[4]) * 1000, row[6]) for row in rows
                                        if row[0] == 'slack' and row[1] == 'min'}
    for mode, corners in (('func', ('SS', 'FF')), ('shift', ('FF',))):
        for corner in corners:
            removed = raw(args, f'1.2-{corner}-{mode}-unbuffered')
            kept = [row for row in removed if row[0] == 'removed']
            if not kept:
                raise InputError(f'no removal line in the {corner} {mode} run')
            after = holds(removed)
            before = holds(raw(args, f'1.2-{corner}-{mode}-placement'))
            print(f'{corner} {mode}: {kept[0][1]} buffers removed, {kept[0][2]} left in place; worst hold '
                  f'{worst(removed):.1f} ps without, {worst(raw(args, f"1.2-{corner}-{mode}-placement")):.1f} ps with them '
                  f'on the same estimates', file=out)
            groups = defaultdict(list)
            for end, (slack, start) in after.items():
                groups[endpoint_group(end, start)].append((slack, end))
            rows = []
            for label in [group for group, _ in INTERFACES] + ['other ports', 'slice outputs', 'top registers', 'scan path into SI']:
                if label not in groups:
                    continue
                slacks = sorted(groups[label])
                failing = [end for slack, end in slacks if slack < 0]
                buffered = [before[end][0] for end in failing if end in before]
                signoff = [measured[(mode, corner)][end][0] for end in failing if end in measured[(mode, corner)]]
                rows.append([label, len(slacks), f'{slacks[0][0]:.1f}', len(failing),
                             sum(1 for slack, _ in slacks if 0 <= slack < 10),
                             f'{sum(slack for slack, _ in slacks if slack < 0):.0f}',
                             f'{min(buffered):.1f}' if buffered else '-', f'{min(signoff):.1f}' if signoff else '-'])
            table(['start of worst path', 'ends', 'worst', 'failing', '0 to 10 ps', 'TNS', 'same ends buffered', 'sign-off'],
                  rows, out)
    calibration = []
    estimate = holds(raw(args, '1.2-FF-func-placement'))
    for end, (slack, _) in estimate.items():
        if end in measured[('func', 'FF')]:
            calibration.append(slack - measured[('func', 'FF')][end][0])
    print(f'estimate minus sign-off, FF func, same layout with buffers: median {statistics.median(calibration):+.1f} ps, '
          f'10th to 90th percentile {statistics.quantiles(calibration, n=10)[0]:+.1f} to '
          f'{statistics.quantiles(calibration, n=10)[-1]:+.1f} ps over {len(calibration)} ends', file=out)
    print(file=out)


def capture_rows(args, release, signoff_directory, corner):
    rows = raw(args, f'{release}-{corner}-func-spef')
    arrivals = registers(rows)
    references = {row[1]: row[2] for row in rows if row[0] == 'reference'}
    means = {row[1]: float(row[2]) for row in rows if row[0] == 'mean'}
    signoff = signoff_references(os.path.join(signoff_directory, 'timing', 'func', corner))
    notes = []
    for clock in ('gpu_clk', 'fab_clk'):
        own = arrivals[(clock, references[clock])]
        theirs = arrivals.get((clock, signoff[clock]))
        notes.append(f'{corner} {clock}: mean {means[clock]:.1f}, reference of this run {references[clock]} '
                     f'{own[2]:.1f} (early {own[0]:.1f}, late {own[1]:.1f}), reference of sign-off {signoff[clock]} '
                     + (f'{theirs[2]:.1f} (early {theirs[0]:.1f}, late {theirs[1]:.1f})' if theirs else 'not found'))
    captures = defaultdict(set)
    for row in rows:
        if row[0] == 'capture' and row[3] not in ('macro', 'logic'):
            captures[interface(row[1]) if not re.match(FAB_PORTS, row[1]) else interface(row[1]) + ' (fab_clk)'].add(row[3])
    groups = {}
    for group in sorted(captures):
        clock = 'fab_clk' if group.endswith('(fab_clk)') else 'gpu_clk'
        early, _, reference, _ = arrivals[(clock, signoff[clock])]
        times = [arrivals[(clock, pin)][2] for pin in captures[group] if (clock, pin) in arrivals]
        lates = [arrivals[(clock, pin)][1] for pin in captures[group] if (clock, pin) in arrivals]
        if len(times) != len(captures[group]):
            raise InputError(f'{len(captures[group]) - len(times)} {group} capture registers of {release} have no {clock} arrival')
        groups[group] = {'clock': clock, 'times': times, 'lates': lates, 'reference': reference, 'early': early,
                         'mean': means[clock]}
    return notes, groups


def arrival_agreement(args, release, signoff_directory, corner):
    arrivals = registers(raw(args, f'{release}-{corner}-func-spef'))
    rows = signoff_rows(os.path.join(signoff_directory, 'timing', 'func', corner, 'sta.tsv'))
    differences = [arrivals[(row[1], row[2])][2] - float(row[3]) * 1000 for row in rows
                   if row[0] == 'sink' and (row[1], row[2]) in arrivals]
    if not differences:
        raise InputError(f'no register of {release} at {corner} is among the sign-off clock sinks')
    return len(differences), min(differences), max(differences)


def capture_section(args, out):
    print('Clock arrival of the port capture registers, timed here on sign-off extraction, midway between early and late, ps', file=out)
    for corner in ('SS', 'FF'):
        notes, groups = capture_rows(args, '1.2', args.signoff, corner)
        for note in notes:
            print(note, file=out)
        table_rows = []
        for group, figures in groups.items():
            times = figures['times']
            later = sum(1 for time in times if time > figures['reference'])
            table_rows.append([group, figures['clock'], len(times), *stats(times), later,
                               f'{max(times) - figures["reference"]:+.1f}', f'{max(figures["lates"]):.1f}',
                               f'{max(figures["lates"]) - figures["early"]:+.1f}'])
        table(['inputs', 'clock', 'registers', 'min', 'mean', 'max', 'after reference', 'max - reference',
               'latest late', 'latest late - reference early'], table_rows, out)

    # agreement with sign-off's own arrivals
    for corner in ('SS', 'FF'):
        count, low, high = arrival_agreement(args, '1.2', args.signoff, corner)
        print(f'{corner}: register arrivals of this run minus sign-off over {count} registers: '
              f'{low:+.3f} to {high:+.3f} ps', file=out)
    print(file=out)


def slice_section(args, out):
    sizes = read_lef_sizes(args.lef)
    cells = read_def_components(args.slice_def)
    hold = Counter(master for name, master in cells.items() if re.match(r'hold\d+$', name))
    missing = [master for master in hold if master not in sizes]
    if missing:
        raise InputError(f'no LEF size for {", ".join(missing)}')
    print(f'Hold buffers of the routed 1.2 slice ({args.slice_def}): {sum(hold.values())}', file=out)
    table(['master', 'buffers', 'um2'], [[master, count, f'{count * sizes[master]:.1f}'] for master, count in hold.most_common()], out)


def reference_section(args, out):
    print('Port budget reference of gpu_clk at SS, release 1.1 against 1.2', file=out)
    runs = {release: raw(args, f'{release}-SS-func-spef') for release in ('1.1', '1.2')}
    arrivals = {release: registers(rows) for release, rows in runs.items()}
    signoff = {'1.1': signoff_references(os.path.join(args.signoff_1_1, 'timing', 'func', 'SS')),
               '1.2': signoff_references(os.path.join(args.signoff, 'timing', 'func', 'SS'))}
    rows = []
    for release in ('1.1', '1.2'):
        members = [key for key, value in arrivals[release].items() if key[0] == 'gpu_clk' and value[3]]
        mean = [float(row[2]) for row in runs[release] if row[0] == 'mean' and row[1] == 'gpu_clk'][0]
        own = [row[2] for row in runs[release] if row[0] == 'reference' and row[1] == 'gpu_clk'][0]
        external = [row for row in runs[release] if row[0] == 'external' and row[2] == 'max']
        spares = [row for row in runs[release] if row[0] == 'register' and row[1] == 'gpu_clk' and row[2].startswith('spare_g')]
        spare_members = sum(1 for row in spares if row[6] == '1')
        spare_drivers = Counter(row[7] for row in spares)
        reference = arrivals[release][('gpu_clk', signoff[release]['gpu_clk'])]
        rows.append([release, len(members), f'{mean:.3f}', signoff[release]['gpu_clk'], f'{reference[2]:.3f}',
                     f'{reference[0]:.1f}', f'{reference[1]:.1f}', own, external[0][3] if external else '-',
                     f'{len(spares)} ({spare_members} in mean, CLK from {",".join(spare_drivers) or "-"})'])
    table(['release', 'registers in mean', 'mean', 'sign-off reference', 'mid', 'early', 'late', 'reference of this run',
           'axi_awready max delay', 'spare flops'], rows, out)

    ports = sorted({row[1] for row in runs['1.2'] if row[0] == 'external'})
    for release, directory in (('1.1', args.signoff_1_1), ('1.2', args.signoff)):
        report = open(os.path.join(directory, 'timing', 'func', 'SS', 'setup.rpt')).read()
        for port in ports:
            match = re.search(r'^\s*\S+\s+(\S+) [\^v] input external delay\n.*' + re.escape(f' {port} (in)'), report, re.M)
            print(f'sign-off {release} SS setup report, {port}: input external delay '
                  + (f'{float(match.group(1)) * 1000:.1f} ps' if match else 'not among the reported paths'), file=out)

    old = arrivals['1.1']
    new = arrivals['1.2']
    common = [key for key in new if key in old and key[0] == 'gpu_clk' and new[key][3]]
    moved = sorted(((new[key][2] - old[key][2], key[1]) for key in common), reverse=True)
    changed = [item for item in moved if abs(item[0]) >= 0.001]
    print(f'gpu_clk registers whose midway arrival changed by 1 fs or more: {len(changed)} of {len(common)}, '
          f'from {moved[-1][0]:+.3f} to {moved[0][0]:+.3f} ps, median {statistics.median(item[0] for item in moved):+.3f} ps, '
          f'{sum(1 for item in moved if abs(item[0]) >= 0.05)} by 0.05 ps or more', file=out)
    for release in ('1.1', '1.2'):
        mean = [float(row[2]) for row in runs[release] if row[0] == 'mean' and row[1] == 'gpu_clk'][0]
        nearest = sorted(common, key=lambda key: abs(arrivals[release][key][2] - mean))[:4]
        print(f'nearest the {release} mean:', file=out)
        for key in nearest:
            early, late, middle, _ = arrivals[release][key]
            print(f'  {key[1]} mid {middle:.3f} ({middle - mean:+.3f}) early {early:.3f} late {late:.3f}', file=out)

    def_old = read_def_nets(args.def_1_1)
    def_new = read_def_nets(args.def_)
    clock_nets = {name for name, (use, _, _) in def_new.items() if use == 'CLOCK'}
    rerouted = sorted(name for name in clock_nets if name in def_old and def_old[name][1] != def_new[name][1])
    signal_rerouted = sum(1 for name, (use, text, _) in def_new.items() if use != 'CLOCK' and name in def_old and def_old[name][1] != text)
    added = [name for name in def_new if name not in def_old]
    caps_old = read_spef_caps(args.spef_1_1)
    caps_new = read_spef_caps(args.spef)
    shifted = sorted(((caps_new[name] - caps_old[name], name) for name in clock_nets if name in caps_old and name in caps_new
                      and abs(caps_new[name] - caps_old[name]) >= 0.0001), key=lambda item: -abs(item[0]))
    print(f'clock nets {len(clock_nets)}: {len(rerouted)} routed differently ({", ".join(rerouted)}), '
          f'{len(shifted)} with another extracted capacitance; signal nets routed differently {signal_rerouted}, '
          f'new nets {len(added)}', file=out)

    # A clock net whose capacitance changed should lie beside something that the spares brought.
    changed_places = [point for name in added + [name for name, (use, text, _) in def_new.items()
                      if use != 'CLOCK' and name in def_old and def_old[name][1] != text] for point in points(def_new[name][1])]
    changed_places += [point for name, point in read_def_places(args.def_) if name.startswith('spare_g')]
    near = 0
    for _, name in shifted:
        box = bounds(points(def_new[name][1]), 1000)
        near += any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in changed_places)
    print(f'clock nets with another capacitance that lie within 1 um of a spare cell, a tie net or a rerouted net: '
          f'{near} of {len(shifted)}', file=out)

    sinks = defaultdict(list)
    for name in clock_nets:
        for pin in def_new[name][2]:
            sinks[name].append(pin)
    for release in ('1.1', '1.2'):
        pin = signoff[release]['gpu_clk']
        net = next(name for name in clock_nets if pin in sinks[name])
        print(f'reference of {release} {pin} hangs on {net}, {caps_old[net]:.4f} fF in 1.1 and {caps_new[net]:.4f} fF in 1.2, '
              f'its arrival moved {moved_by_pin_of(moved).get(pin, 0):+.3f} ps', file=out)
    moved_by_pin = moved_by_pin_of(moved)
    rows = []
    for delta, name in shifted[:12]:
        pins = [moved_by_pin[pin] for pin in sinks[name] if pin in moved_by_pin]
        rows.append([name, f'{caps_old[name]:.3f}', f'{delta:+.4f}', 'yes' if name in rerouted else '',
                     len(pins), f'{max(pins, key=abs):+.3f}' if pins else '-'])
    table(['clock net', 'cap 1.1 fF', 'change fF', 'rerouted', 'registers', 'largest arrival change ps'], rows, out)

    logs = sorted(glob.glob(os.path.join(args.layout_logs, 'eco2', '*.log')))
    for path in logs:
        for line in open(path):
            if re.match(r'spares: \d+ (cells added|fillers)|tie net wire shapes|\[WARNING DPL-9537\]', line):
                print(f'{os.path.basename(path)}: {line.strip()}', file=out)
    print(file=out)


def repair_log_lines(directory, name, pattern):
    path = os.path.join(directory, name)
    lines = [line.strip() for line in open(path) if re.search(pattern, line)]
    if not lines:
        raise InputError(f'no hold repair lines in {path}')
    return [f'{name}: {line}' for line in lines]


def repair_log_section(args, out):
    print('hold repair in the layout logs of 1.0', file=out)
    for name in ('4_1_cts.log', '5_1_grt.log'):
        for line in repair_log_lines(os.path.join(args.layout_logs, 'base'), name,
                                     r'repair_timing .*hold_margin|RSZ-0032|RSZ-0508|RSZ-0046'):
            print(line, file=out)
    print(file=out)


def read_def_placements(path):
    units = None
    placements = {}
    with open(path) as file:
        inside = False
        for line in file:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                if units is None:
                    raise InputError(f'{path} gives no DEF units')
                return units, placements
            elif inside and line.lstrip().startswith('- '):
                match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if not match:
                    raise InputError(f'unplaced or unparsed component in {path}: {line.strip()}')
                placements[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    raise InputError(f'{path} has no complete COMPONENTS section')


# The sign-off parasitics are read onto the database of the layout stage, so
# the layout that sign-off extracted must hold the same cells in the same places.
def same_layout(args, stage, signoff_directory):
    rows = raw(args, 'cells-' + stage)
    units = int(next(row[1] for row in rows if row[0] == 'units'))
    cells = {plain(row[1]): (row[2], int(row[4]), int(row[5])) for row in rows if row[0] == 'cell'}
    path = os.path.join(signoff_directory, 'layout', 'final.def')
    def_units, placements = read_def_placements(path)
    differ = sorted(name for name in cells.keys() | placements.keys()
                    if name not in cells or name not in placements or cells[name][0] != placements[name][0]
                    or cells[name][1] * def_units != placements[name][1] * units
                    or cells[name][2] * def_units != placements[name][2] * units)
    if differ:
        raise InputError(f'{len(differ)} cells of {stage} differ from {path} in presence, master or place, '
                         f'such as {", ".join(differ[:3])}')
    return len(cells)


def run_line(args, name):
    return next(row for row in raw(args, name) if row[0] == 'run')


def drop_empty(headers, rows, keep):
    columns = [column for column in range(len(headers))
               if column < keep or any(row[column] not in ('', 0) for row in rows)]
    return [headers[column] for column in columns], [[row[column] for column in columns] for row in rows]


def compare_cells_section(args, out):
    releases = {'1.2': added_cells(args, STAGES, args.netlist_1_2), '1.3': added_cells(args, STAGES_1_3, args.netlist_1_3)}
    print('Cells added by layout over synthesis', file=out)
    for release, netlist in (('1.2', args.netlist_1_2), ('1.3', args.netlist_1_3)):
        cells = releases[release]
        final = cells['final']
        resized = sum(1 for name, master in cells['netlist_cells'].items() if name in final and final[name][0] != master)
        print(f'{release}: {len(cells["netlist_cells"])} synthesized cells ({netlist}), {len(cells["removed"])} gone, '
              f'{resized} with another master; {len(cells["placed"])} placed cells without taps, fill and macros',
              file=out)
    labels = [label for _, label in STAGES_1_3]
    kinds = [kind for kind, _ in KINDS] + ['tie cells']
    rows = []
    for kind in kinds:
        counts = [releases[release]['counts'][kind] for release in ('1.2', '1.3')]
        if any(counts):
            rows.append([kind] + [part for release in ('1.2', '1.3') for part in
                                  (releases[release]['counts'][kind], f'{releases[release]["areas"][kind]:.1f}')]
                        + [releases['1.3']['by_stage'][kind][label] or '' for label in labels])
    rows.append(['all added'] + [part for release in ('1.2', '1.3') for part in
                                 (releases[release]['added'], f'{added_area(releases[release]):.1f}')]
                + [sum(releases['1.3']['by_stage'][kind][label] for kind in kinds) or '' for label in labels])
    for kind, _ in PHYSICAL:
        rows.append([kind] + [part for release in ('1.2', '1.3') for part in
                              (releases[release]['counts'][kind], f'{releases[release]["areas"][kind]:.1f}')]
                    + [''] * len(labels))
    print('counts and area of each release, then the 1.3 cells by the first r13 or r13s database that holds them', file=out)
    table(*drop_empty(['kind', '1.2 cells', '1.2 um2', '1.3 cells', '1.3 um2'] + labels, rows, 5), out)
    print('1.3 instance name prefixes, the four commonest of each kind', file=out)
    for kind in kinds:
        if releases['1.3']['counts'][kind]:
            print(f'  {kind}: ' + ', '.join(f'{prefix} {count}' for prefix, count
                                            in releases['1.3']['prefixes'][kind].most_common(4)), file=out)
    print(file=out)
    return releases['1.3']['stage_cells']


def compare_repair_log_section(args, out):
    print('hold repair in the layout logs of 1.3', file=out)
    directory = os.path.join(args.layout_logs, 'r13')
    for name in ('4_1_cts.log', '5_1_grt.log'):
        for line in repair_log_lines(directory, name, r'repair_timing .*hold_margin|RSZ-0032|RSZ-0508|RSZ-0046'):
            print(line, file=out)
    for name in ('5_4_hold_func.log', '5_4_hold_shift.log'):
        for line in repair_log_lines(directory, name, ROUTED_REPAIR_LINES):
            print(line, file=out)
    print(file=out)


def compare_buffers_section(args, stage_cells, out):
    traced = {release: traced_buffers(args, release) for release in ('1.2', '1.3')}
    buffers = traced['1.3'][0]
    stage = {name: next((label for key, label in STAGES_1_3 if name in stage_cells[key]), '?') for name in buffers}
    stages = ['clock tree', 'global route', 'routed repair func', 'routed repair shift']
    unknown = [name for name, label in stage.items() if label not in stages]
    if unknown:
        raise InputError(f'{len(unknown)} hold buffers of 1.3 first appear outside hold repair, such as {unknown[0]} '
                         f'at {stage[unknown[0]]}')
    print('Hold buffers by the start of the worst FF hold path through each, timed on sign-off extraction '
          '(func mode, shift mode where func has none)', file=out)
    ends = ['D', 'SI', 'SE', 'slice input', 'output port', 'other', '-']
    order = [group for group, _ in INTERFACES] + ['other ports', 'slice outputs', 'top registers', 'no hold path']
    rows = []
    for label in order + ['all']:
        members = {release: [name for name, buffer in traced[release][0].items()
                             if label == 'all' or start_group(buffer['start']) == label] for release in traced}
        if not members['1.2'] and not members['1.3']:
            continue
        row = [label]
        for release in ('1.2', '1.3'):
            row += [len(members[release]) or '', f'{sum(traced[release][0][name]["area"] for name in members[release]):.1f}']
        found = Counter(end_kind(buffers[name]['end']) for name in members['1.3'])
        row += [found[end] or '' for end in ends]
        found = Counter(stage[name] for name in members['1.3'])
        row += [found[step] or '' for step in stages]
        row.append(sum(1 for name in members['1.3'] if buffers[name]['mode'] == 'shift') or '')
        rows.append(row)
    headers = (['start', '1.2 buffers', '1.2 um2', '1.3 buffers', '1.3 um2'] + ['1.3 to ' + end for end in ends[:-1]]
               + ['1.3 no path'] + ['at CTS', 'at GRT', 'at routed func', 'at routed shift', 'shift only'])
    table(*drop_empty(headers, rows, 5), out)
    print('1.3 masters: ' + ', '.join(f'{master} {count}' for master, count in
                                      Counter(buffer['master'] for buffer in buffers.values()).most_common()), file=out)
    print(file=out)
    return traced


def compare_capture_section(args, out):
    print('Clock arrival of the port capture registers, midway between early and late, ps, timed on sign-off extraction '
          'of each release; reference is the sign-off port budget reference register, mean the budget mean', file=out)
    directories = {'1.2': args.signoff_1_2, '1.3': args.signoff_1_3}
    for corner in ('SS', 'FF'):
        found = {release: capture_rows(args, release, directories[release], corner) for release in directories}
        for release in directories:
            rows = raw(args, f'{release}-{corner}-func-spef')
            run = registers(rows)
            means = {row[1]: float(row[2]) for row in rows if row[0] == 'mean'}
            reference = signoff_references(os.path.join(directories[release], 'timing', 'func', corner))
            for clock in ('gpu_clk', 'fab_clk'):
                early, late, middle, _ = run[(clock, reference[clock])]
                print(f'{corner} {release} {clock}: budget mean {means[clock]:.1f}, reference {middle:.1f} '
                      f'(early {early:.1f}, late {late:.1f}) at {reference[clock]}', file=out)
        rows = []
        for group in sorted(set(found['1.2'][1]) | set(found['1.3'][1])):
            for release in directories:
                figures = found[release][1].get(group)
                if figures is None:
                    rows.append([group, release, 0] + [''] * 7)
                    continue
                times = figures['times']
                rows.append([group, release, len(times), *stats(times),
                             sum(1 for time in times if time > figures['reference']),
                             f'{max(times) - figures["reference"]:+.1f}', f'{max(times) - figures["mean"]:+.1f}',
                             f'{statistics.fmean(times) - figures["mean"]:+.1f}'])
        table(['inputs', 'release', 'registers', 'min', 'mean', 'max', 'after reference', 'max - reference',
               'max - budget mean', 'mean - budget mean'], rows, out)
    for corner in ('SS', 'FF'):
        for release in directories:
            count, low, high = arrival_agreement(args, release, directories[release], corner)
            print(f'{corner} {release}: register arrivals of this run minus sign-off {low:+.3f} to {high:+.3f} ps '
                  f'over {count} registers', file=out)
    print(file=out)


def compare_scan_section(args, traced, out):
    print('Scan inputs (SI) of the top registers, hold at FF on sign-off extraction, ps', file=out)
    directories = {'1.2': args.signoff_1_2, '1.3': args.signoff_1_3}
    rows = []
    for release in directories:
        buffers, sinks, _ = traced[release]
        behind = Counter(pin for name in buffers for pin, kind in sinks[name] if kind == 'register' and pin.endswith('/SI'))
        print(f'{release}: SI pins behind hold buffers {len(behind)}, buffers in front of each: '
              + (', '.join(f'{count} on {pins}' for count, pins in sorted(Counter(behind.values()).items())) or '-'),
              file=out)
        for mode in ('func', 'shift'):
            slacks = {}
            for row in raw(args, f'{release}-FF-{mode}-spef'):
                if row[0] == 'hold' and end_kind(row[1]) == 'SI':
                    slacks[row[1]] = min(float(row[3]), slacks.get(row[1], float('inf')))
            if not slacks:
                raise InputError(f'no SI hold path in the {release} FF {mode} run')
            measured = [float(row[4]) * 1000 for row in signoff_rows(os.path.join(directories[release], 'timing', mode, 'FF', 'sta.tsv'))
                        if row[0] == 'slack' and row[1] == 'min' and end_kind(row[5]) == 'SI']
            buffered = [slacks[pin] for pin in behind if pin in slacks]
            values = sorted(slacks.values())
            rows.append([release, mode, len(values), f'{values[0]:.1f}', f'{statistics.median(values):.1f}',
                         sum(1 for value in values if value < 10),
                         f'{min(buffered):.1f}' if buffered else '-', f'{statistics.median(buffered):.1f}' if buffered else '-',
                         f'{min(measured):.1f}' if measured else '-'])
    table(['release', 'mode', 'SI ends', 'worst', 'median', 'below 10', 'worst behind buffers', 'median behind buffers',
           'sign-off worst'], rows, out)
    print(file=out)


def account_1_3(args, out):
    print('Release 1.3 against 1.2, routed top', file=out)
    for release, stage, directory in (('1.2', 'eco2-6_final', args.signoff_1_2), ('1.3', 'r13s-6_final', args.signoff_1_3)):
        count = same_layout(args, stage, directory)
        run = run_line(args, f'{release}-FF-func-spef')
        print(f'{release}: {run[1]} with the sign-off parasitics of {os.path.dirname(run[4])}, '
              f'whose layout holds the same {count} cells in the same places', file=out)
    print(file=out)
    stage_cells = compare_cells_section(args, out)
    compare_repair_log_section(args, out)
    traced = compare_buffers_section(args, stage_cells, out)
    compare_capture_section(args, out)
    compare_scan_section(args, traced, out)


def check_run(path):
    if not os.path.isfile(path):
        raise InputError(f'missing timing run output {path}')
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith('#'):
                continue
            row = line.rstrip('\n').split('\t')
            if rows and rows[-1][0] == 'end':
                raise InputError(f'{path} line {number}: a row after the end line')
            if row[0] not in RUN_ROWS:
                raise InputError(f'{path} line {number}: cannot parse "{line.strip()[:60]}"')
            least, most, numbers = RUN_ROWS[row[0]]
            if len(row) < least or (most is not None and len(row) > most):
                raise InputError(f'{path} line {number}: {row[0]} row with {len(row)} fields')
            for column in numbers:
                try:
                    float(row[column])
                except ValueError:
                    raise InputError(f'{path} line {number}: {row[0]} field {column} is not a number: {row[column]}')
            if row[0] == 'removed' and int(row[2]) != len(row) - 3:
                raise InputError(f'{path} line {number}: {row[2]} buffers left in place but {len(row) - 3} named')
            if not rows and row[0] != 'run':
                raise InputError(f'{path} line {number}: the first row is {row[0]}, not run')
            rows.append(row)
    if not rows or rows[-1][0] != 'end':
        raise InputError(f'{path} has no end line, so its run did not finish')
    return rows


def slice_raw(args, name):
    return check_run(os.path.join(args.raw, name + '.tsv'))


def slice_start(start, macros):
    if start == '-':
        return 'no hold path'
    if '/' not in start:
        return next((group for group, pattern in SLICE_INTERFACES if re.match(pattern, start)), 'other ports')
    if start.rsplit('/', 1)[0] in macros:
        return 'SRAM outputs'
    return 'registers'


def slice_end(end, macros):
    if end == '-':
        return '-'
    if '/' not in end:
        return 'output port'
    instance, pin = end.rsplit('/', 1)
    if instance in macros:
        return 'SRAM input'
    if pin == 'ENA':
        return 'clock gate enable'
    return pin if pin in ('D', 'SI', 'SE') else 'other'


def slice_holds(args, name):
    rows = slice_raw(args, name)
    found = holds(rows)
    if not found:
        raise InputError(f'no hold rows in {name}')
    return found, worst(rows)


def percentiles(values):
    deciles = statistics.quantiles(values, n=10)
    return (f'median {statistics.median(values):+.2f}, 10th to 90th percentile {deciles[0]:+.2f} to {deciles[-1]:+.2f}, '
            f'range {min(values):+.2f} to {max(values):+.2f} ps over {len(values)} ends')


def slice_cells_section(args, out):
    cells = added_cells(args, SLICE_STAGES, args.netlist)
    final = cells['final']
    resized = sum(1 for name, master in cells['netlist_cells'].items() if name in final and final[name][0] != master)
    print('Cells added by layout', file=out)
    print(f'{len(cells["netlist_cells"])} synthesized cells without macros ({args.netlist}), {len(cells["removed"])} gone '
          f'from the final layout, {resized} of the others with another master; {len(cells["placed"])} placed cells '
          f'without taps, fill and macros, {len(cells["macros"])} macros', file=out)
    labels = [label for _, label in SLICE_STAGES]
    counts = cells['counts']
    rows = []
    for kind in [kind for kind, _ in KINDS] + ['tie cells']:
        if counts[kind]:
            rows.append([kind, counts[kind], f'{cells["areas"][kind]:.1f}'] + [cells['by_stage'][kind][label] or '' for label in labels])
    rows.append(['all added', cells['added'], f'{added_area(cells):.1f}'] + [''] * len(labels))
    print('cells by the first database of base (1.0) or eco2 (1.2) that holds them', file=out)
    table(*drop_empty(['kind', 'cells', 'um2'] + labels, rows, 3), out)
    table(['physical', 'cells', 'um2'], [[kind, counts[kind], f'{cells["areas"][kind]:.1f}'] for kind, _ in PHYSICAL], out)
    print('instance name prefixes, the four commonest of each kind', file=out)
    for kind in counts:
        print(f'  {kind}: ' + ', '.join(f'{prefix} {count}' for prefix, count in cells['prefixes'][kind].most_common(4)),
              file=out)
    print(file=out)
    return cells


def slice_buffers_section(args, cells, macros, out):
    buffers, sinks, reached = traced_buffers(args, 'slice-1.2')
    failing = set()
    for corner, mode in SLICE_CORNERS:
        failing |= {end for end, (slack, _) in holds(slice_raw(args, f'slice-1.2-{corner}-{mode}-unbuffered')).items() if slack < 0}
    stage = {name: next((label for key, label in SLICE_STAGES if name in cells['stage_cells'][key]), '?') for name in buffers}
    unknown = [name for name, label in stage.items() if label not in ('clock tree', 'global route')]
    if unknown:
        raise InputError(f'{len(unknown)} hold buffers first appear outside hold repair, such as {unknown[0]} at {stage[unknown[0]]}')
    area = sum(buffer['area'] for buffer in buffers.values())
    print(f'Hold buffers of the routed 1.2 slice: {len(buffers)}, {area:.1f} um2, '
          + ', '.join(f'{count} inserted at {label}' for label, count in sorted(Counter(stage.values()).items())), file=out)
    print('masters: ' + ', '.join(f'{master} {count}' for master, count in
                                  Counter(buffer['master'] for buffer in buffers.values()).most_common()), file=out)
    print(file=out)

    print('by the start and end of the worst FF hold path through each buffer, on sign-off extraction '
          '(func mode, shift mode where func has none)', file=out)
    rows = []
    for label in SLICE_STARTS + ['all']:
        members = [name for name, buffer in buffers.items() if label == 'all' or slice_start(buffer['start'], macros) == label]
        if not members and label in ('other ports', 'no hold path'):
            continue
        ends = Counter(slice_end(buffers[name]['end'], macros) for name in members)
        steps = Counter(stage[name] for name in members)
        rows.append([label, len(members), f'{sum(buffers[name]["area"] for name in members):.1f}']
                    + [ends[end] for end in SLICE_ENDS]
                    + [steps['clock tree'], steps['global route'], sum(1 for name in members if buffers[name]['mode'] == 'shift'),
                       len(set().union(*[reached[name] for name in members])) if members else 0,
                       sum(1 for name in members if reached[name] & failing)])
    headers = (['start', 'buffers', 'um2'] + ['to ' + end for end in SLICE_ENDS]
               + ['at CTS', 'at GRT', 'shift only', 'ends reached', 'reach a failing end'])
    table(*drop_empty(headers, rows, 3), out)
    print('ends reached: timing ends in the fan-out of the buffers in either mode; reach a failing end: buffers whose '
          'fan-out holds an end that misses hold without the buffers at FF or SS in either mode', file=out)
    link = Counter(re.sub(r'\[\d+\]$', '', buffer['start']) for buffer in buffers.values()
                   if slice_start(buffer['start'], macros) == 'link (dn_*)')
    print('link buffers by port: ' + (', '.join(f'{port} {count}' for port, count in sorted(link.items())) or 'none'), file=out)
    for label in SLICE_STARTS[:4]:
        members = [buffer for buffer in buffers.values() if slice_start(buffer['start'], macros) == label]
        if members:
            worst_member = min(members, key=lambda buffer: float(buffer['slack']))
            print(f'{label}: worst path through its buffers {worst_member["start"]} to {worst_member["end"]}, '
                  f'{float(worst_member["slack"]):.1f} ps ({worst_member["mode"]})', file=out)

    sink_kinds = Counter(kind for name in buffers for _, kind in sinks[name])
    sink_pins = Counter(pin.rsplit('/', 1)[-1] for name in buffers for pin, kind in sinks[name] if kind == 'register')
    print('pins served, followed forward through buffers: ' + ', '.join(f'{kind} {count}' for kind, count in sink_kinds.most_common())
          + '; register pins ' + ', '.join(f'{pin} {count}' for pin, count in sink_pins.most_common()), file=out)
    heads = Counter(buffer['head_kind'] for buffer in buffers.values())
    print('chain drivers, followed back through buffers: ' + ', '.join(f'{kind} {count}' for kind, count in heads.most_common()), file=out)
    scan_ends = Counter(pin for name in buffers for pin, kind in sinks[name] if kind == 'register' and pin.endswith('/SI'))
    print(f'SI pins behind hold buffers {len(scan_ends)}, buffers in front of each: '
          + ', '.join(f'{count} on {ends}' for count, ends in sorted(Counter(scan_ends.values()).items())), file=out)
    bins = [(-1e9, 0), (0, 5), (5, 10), (10, 15), (15, 25), (25, 1e9)]
    rows = []
    for corner, mode in SLICE_CORNERS:
        after = holds(slice_raw(args, f'slice-1.2-{corner}-{mode}-unbuffered'))
        slacks = [after[pin][0] for pin in scan_ends if pin in after]
        rows.append([f'{corner} {mode}', len(slacks)] + [sum(1 for slack in slacks if low <= slack < high) for low, high in bins])
    print('hold of these SI pins without the buffers, ps', file=out)
    table(['corner, mode', 'pins', 'below 0', '0 to 5', '5 to 10', '10 to 15', '15 to 25', '25 and more'], rows, out)
    return buffers, reached


def slice_unbuffered_section(args, macros, reached, out):
    print('Hold without the hold buffers', file=out)
    print('The buffers are removed in the session and each one\'s input and output nets are joined. The joined nets take '
          'placement estimates, because the sign-off extraction holds the buffered layout, and every other net, the whole '
          'clock tree included, keeps the sign-off extraction of the same layout.', file=out)
    behind = set().union(*reached.values())
    summary = []
    details = {}
    for corner, mode in SLICE_CORNERS:
        rows = slice_raw(args, f'slice-1.2-{corner}-{mode}-unbuffered')
        removed = next((row for row in rows if row[0] == 'removed'), None)
        patched = next((row for row in rows if row[0] == 'patched'), None)
        unannotated = next((row for row in rows if row[0] == 'unannotated'), None)
        if removed is None or patched is None or unannotated is None:
            raise InputError(f'the {corner} {mode} run without buffers lacks its removal, patch or annotation line')
        after, worst_after = holds(rows), worst(rows)
        before, worst_before = slice_holds(args, f'slice-1.2-{corner}-{mode}-spef')
        missing = sorted(set(before) - set(after))
        if missing:
            raise InputError(f'{len(missing)} ends of the buffered {corner} {mode} run are not timed without the buffers, '
                             f'such as {missing[0]}')
        failing = [end for end, (slack, _) in after.items() if slack < 0]
        summary.append([f'{corner} {mode}', removed[1], removed[2], patched[1], unannotated[1], len(after), f'{worst_before:.1f}',
                        f'{worst_after:.1f}', len(failing), sum(1 for end in failing if end in behind),
                        sum(1 for slack, _ in after.values() if 0 <= slack < 10), f'{sum(after[end][0] for end in failing):.1f}'])
        details[(corner, mode)] = (after, before)
    table(['corner, mode', 'removed', 'left', 'nets estimated', 'constant nets', 'ends', 'worst with', 'worst without',
           'failing', 'failing behind buffers', '0 to 10 ps', 'TNS'], summary, out)
    print('nets estimated: nets of the hold buffers taken out of the extraction; constant nets: nets that case analysis '
          'holds constant and that the estimate passes over, left without parasitics; worst with: the same ends on '
          'sign-off extraction with the buffers in place; failing behind buffers: failing ends that a hold buffer reaches',
          file=out)
    print('The SRAM has a typical view only, which is timed at every corner with its own derate, so the figures of '
          'the SRAM inputs rest on that view.', file=out)
    print(file=out)

    for corner, mode in SLICE_CORNERS:
        after, before = details[(corner, mode)]
        groups = defaultdict(list)
        for end, (slack, start) in after.items():
            groups[(slice_start(start, macros), slice_end(end, macros))].append((slack, end))
        rows = []
        for start in SLICE_STARTS:
            for end in SLICE_ENDS:
                members = sorted(groups.get((start, end), []))
                failing = [name for slack, name in members if slack < 0]
                if not failing and corner == 'SS':
                    continue
                if not members:
                    continue
                rows.append([start, end, len(members), f'{members[0][0]:.1f}', len(failing),
                             sum(1 for slack, _ in members if 0 <= slack < 10),
                             f'{sum(slack for slack, _ in members if slack < 0):.1f}',
                             f'{min(before[name][0] for name in failing):.1f}' if failing else '-'])
        print(f'{corner} {mode} without the buffers, by the start and end of each end\'s worst path'
              + (' (groups with failing ends only)' if corner == 'SS' else ''), file=out)
        if rows:
            table(['start', 'end', 'ends', 'worst', 'failing', '0 to 10 ps', 'TNS', 'failing ends with buffers'], rows, out)
        else:
            print('no failing ends', file=out)
            print(file=out)

    for corner, mode in SLICE_CORNERS:
        after, before = details[(corner, mode)]
        worst_ends = sorted(after.items(), key=lambda item: item[1][0])[:10]
        print(f'worst ten ends, {corner} {mode}, without and with the buffers, ps', file=out)
        table(['end', 'start without', 'without', 'with', 'start with'],
              [[end, start, f'{slack:.1f}', f'{before[end][0]:.1f}', before[end][1]] for end, (slack, start) in worst_ends], out)


def slice_calibration_section(args, reached, out):
    print('Agreement', file=out)
    behind = set().union(*reached.values())
    for mode in ('func', 'shift'):
        patched, _ = slice_holds(args, f'slice-1.2-FF-{mode}-patched')
        extracted, _ = slice_holds(args, f'slice-1.2-FF-{mode}-spef')
        differences = [patched[end][0] - extracted[end][0] for end in extracted if end in behind]
        if not differences:
            raise InputError(f'no end behind a hold buffer in the FF {mode} runs')
        print(f'FF {mode}, buffers in place, their nets estimated minus all nets extracted, ends behind buffers: '
              f'{percentiles(differences)}', file=out)
    estimated, _ = slice_holds(args, 'slice-1.2-FF-func-placement')
    extracted, _ = slice_holds(args, 'slice-1.2-FF-func-spef')
    print(f'FF func, buffers in place, every net estimated minus extracted: '
          f'{percentiles([estimated[end][0] - extracted[end][0] for end in extracted])}', file=out)
    unbuffered, worst_unbuffered = slice_holds(args, 'slice-1.2-FF-func-placement-unbuffered')
    mixed, worst_mixed = slice_holds(args, 'slice-1.2-FF-func-unbuffered')
    print(f'FF func without buffers, every net estimated: worst {worst_unbuffered:.1f} ps, '
          f'{sum(1 for slack, _ in unbuffered.values() if slack < 0)} failing, against {worst_mixed:.1f} ps and '
          f'{sum(1 for slack, _ in mixed.values() if slack < 0)} with the extraction kept for the other nets', file=out)

    for corner, mode in SLICE_CORNERS:
        own, worst_own = slice_holds(args, f'slice-1.2-{corner}-{mode}-spef')
        rows = signoff_rows(os.path.join(args.signoff, 'timing', mode, corner, 'sta.tsv'))
        measured = {row[5]: float(row[4]) * 1000 for row in rows if row[0] == 'slack' and row[1] == 'min'}
        common = [end for end in own if end in measured]
        if not common:
            raise InputError(f'no end of the {corner} {mode} run is among the sign-off hold slacks')
        differences = [own[end][0] - measured[end] for end in common]
        apart = [own[end][0] for end in common if abs(own[end][0] - measured[end]) > 0.1]
        print(f'{corner} {mode} with buffers, this run minus sign-off: worst {worst_own:.3f} against '
              f'{min(measured.values()):.3f} ps, ends {len(own)} against {len(measured)}, per end '
              f'{min(differences):+.3f} to {max(differences):+.3f} ps over {len(common)}; '
              + (f'{len(apart)} ends differ by more than 0.1 ps, all with {min(apart):.1f} ps or more here' if apart
                 else 'every end within 0.1 ps'), file=out)
    print(file=out)


def slice_times_section(args, out):
    rows = []
    for path in sorted(glob.glob(os.path.join(args.raw, 'slice-1.2-*.time')) + glob.glob(os.path.join(args.raw, 'cells-slice-*.time'))):
        words = open(path).read().split()
        if len(words) != 2:
            raise InputError(f'cannot parse the run time in {path}')
        name = os.path.basename(path)[:-len('.time')]
        slice_raw(args, name)
        rows.append([name, f'{float(words[0]):.1f}', f'{int(words[1]) / 1024:.0f}'])
    if not rows:
        raise InputError(f'no run times in {args.raw}')
    print('Run times, one session each with 4 threads', file=out)
    table(['run', 'seconds', 'peak MB'], rows + [['all', f'{sum(float(row[1]) for row in rows):.1f}', '']], out)


def slice_warnings_section(args, out):
    lines = []
    for path in sorted(glob.glob(os.path.join(args.raw, 'slice-1.2-*.log'))):
        for line in open(path):
            if re.match(r'\[(WARNING|ERROR)', line):
                lines.append(f'{os.path.basename(path)}: {line.strip()}')
    print('Warnings of the timing runs', file=out)
    for line in lines or ['none']:
        print(line, file=out)
    print(file=out)


def account_slice(args, out):
    count = same_layout(args, 'slice-eco2-6_final', args.signoff)
    run = run_line(args, 'slice-1.2-FF-func-spef')
    print('Hold account of the routed 1.2 slice', file=out)
    print(f'{run[1]} with the sign-off parasitics of {os.path.dirname(run[4])}, whose layout holds the same {count} cells '
          f'in the same places', file=out)
    print(file=out)
    cells = slice_cells_section(args, out)
    macros = set(cells['macros'])
    print('hold repair in the layout logs of 1.0', file=out)
    for name in ('4_1_cts.log', '5_1_grt.log'):
        for line in repair_log_lines(os.path.join(args.layout_logs, 'base'), name,
                                     r'repair_timing .*hold_margin|RSZ-0032|RSZ-0046'):
            print(line, file=out)
    print(file=out)
    _, reached = slice_buffers_section(args, cells, macros, out)
    slice_unbuffered_section(args, macros, reached, out)
    slice_calibration_section(args, reached, out)
    slice_warnings_section(args, out)
    slice_times_section(args, out)


def main():
    parser = argparse.ArgumentParser()
    accounts = parser.add_subparsers(dest='release', required=True)
    older = accounts.add_parser('1.2')
    older.add_argument('--raw', required=True)
    older.add_argument('--netlist', required=True)
    older.add_argument('--lef', action='append', required=True)
    older.add_argument('--def', dest='def_', required=True)
    older.add_argument('--def-1.1', dest='def_1_1', required=True)
    older.add_argument('--slice-def', required=True)
    older.add_argument('--spef', required=True)
    older.add_argument('--spef-1.1', dest='spef_1_1', required=True)
    older.add_argument('--signoff', required=True)
    older.add_argument('--signoff-1.1', dest='signoff_1_1', required=True)
    older.add_argument('--layout-logs', required=True)
    newer = accounts.add_parser('1.3')
    newer.add_argument('--raw', required=True)
    newer.add_argument('--netlist-1.2', dest='netlist_1_2', required=True)
    newer.add_argument('--netlist-1.3', dest='netlist_1_3', required=True)
    newer.add_argument('--signoff-1.2', dest='signoff_1_2', required=True)
    newer.add_argument('--signoff-1.3', dest='signoff_1_3', required=True)
    newer.add_argument('--layout-logs', required=True)
    part = accounts.add_parser('slice')
    part.add_argument('--raw', required=True)
    part.add_argument('--netlist', required=True)
    part.add_argument('--signoff', required=True)
    part.add_argument('--layout-logs', required=True)
    run = accounts.add_parser('run-check')
    run.add_argument('run')
    args = parser.parse_args()
    out = sys.stdout
    try:
        if args.release == '1.3':
            account_1_3(args, out)
            return 0
        if args.release == 'slice':
            account_slice(args, out)
            return 0
        if args.release == 'run-check':
            rows = check_run(args.run)
            print(f'{args.run}: {len(rows)} rows, complete', file=out)
            return 0
        same_layout(args, 'eco2-6_final', args.signoff)
        stage_cells = cells_section(args, out)
        repair_log_section(args, out)
        buffers_section(args, stage_cells, out)
        unbuffered_section(args, out)
        capture_section(args, out)
        slice_section(args, out)
        reference_section(args, out)
    except (InputError, OSError, KeyError, IndexError, ValueError, StopIteration) as error:
        print(f'hold_account: {error!r}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
