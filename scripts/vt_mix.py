#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

FLAVOURS = ('RVT', 'LVT', 'SLVT')
GROUPS = FLAVOURS + ('other', 'macro', 'physical')
GROUP_LINE = re.compile(r'(\S+) cells (\d+) area (\d+\.\d+) leakage_uw (\d+\.\d+|-)')
SLVT_LINE = re.compile(r'slvt (\S+) (\S+_ASAP7_75t_SL)')
SYNTHESIS_NAME = re.compile(r'_\d+_')
REPAIR_NAME = re.compile(r'[A-Za-z_]*?[A-Za-z]+(?=_?\d)')


class InputError(Exception):
    pass


def stage_name(database):
    return os.path.join(os.path.basename(os.path.dirname(database)), os.path.splitext(os.path.basename(database))[0])


def read_listing(path, level):
    if not os.path.isfile(path):
        raise InputError(f'missing stage listing {path}')
    try:
        with open(path) as file:
            lines = file.read().split('\n')
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'cannot read listing {path}: {error}')
    if lines and lines[-1] == '':
        lines.pop()

    database = None
    design = None
    groups = {}
    slvt = {}
    declared = None
    for number, line in enumerate(lines, 1):
        where = f'{path} line {number}'
        words = line.split(' ')
        if declared is not None:
            raise InputError(f'{where}: text after the end line')
        if number == 1:
            if words[0] != 'database' or len(words) != 2:
                raise InputError(f'{where}: expected "database PATH", found "{line[:60]}"')
            database = words[1]
            continue
        if number == 2:
            if words[0] != 'design' or len(words) != 2:
                raise InputError(f'{where}: expected "design NAME", found "{line[:60]}"')
            design = words[1]
            continue

        group = GROUP_LINE.fullmatch(line)
        slvt_cell = SLVT_LINE.fullmatch(line)
        if number - 3 < len(GROUPS):
            expected = GROUPS[number - 3]
            if not group or group.group(1) != expected:
                raise InputError(f'{where}: expected the {expected} line, cannot parse "{line[:60]}"')
            leakage = None if group.group(4) == '-' else float(group.group(4))
            groups[expected] = (int(group.group(2)), float(group.group(3)), leakage)
        elif slvt_cell:
            if slvt_cell.group(1) in slvt:
                raise InputError(f'{where}: {slvt_cell.group(1)} listed twice')
            slvt[slvt_cell.group(1)] = slvt_cell.group(2)
        elif words[0] == 'end' and len(words) == 2 and words[1].isdigit():
            declared = int(words[1])
        else:
            raise InputError(f'{where}: cannot parse "{line[:60]}"')

    if database is None:
        raise InputError(f'{path}: empty listing')
    if declared is None:
        raise InputError(f'{path}: no end line, the listing of {database} is cut short')
    if len(groups) != len(GROUPS):
        raise InputError(f'{path}: {len(groups)} of the {len(GROUPS)} group lines')
    if declared != len(slvt) or declared != groups['SLVT'][0]:
        raise InputError(f'{path}: the end line gives {declared} SLVT cells, the listing names {len(slvt)} '
                         f'and counts {groups["SLVT"][0]}')
    if design != level:
        raise InputError(f'{path}: {database} is of design {design}, not {level}')
    if groups['other'][0]:
        raise InputError(f'{path}: {groups["other"][0]} standard cells of {database} carry no _R, _L or _SL suffix')
    return {'stage': stage_name(database), 'groups': groups, 'slvt': slvt}


def list_database(database, args):
    listing = os.path.join(args.work, stage_name(database).replace('/', '-') + '.txt')
    log = listing + '.log'
    if os.path.exists(listing):
        os.remove(listing)
    environment = dict(os.environ, VT_MIX_DB=database, VT_MIX_LISTING=listing)
    if args.libs:
        environment['VT_MIX_LIBS'] = args.libs
    command = [args.router, '-threads', '1', '-exit', os.path.join(os.path.dirname(os.path.abspath(__file__)), 'vt_mix.tcl')]
    with open(log, 'w') as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise InputError(f'the listing of {database} took more than {args.timeout} s')
        except OSError as error:
            raise InputError(f'cannot run {args.router}: {error}')
    if status != 0:
        with open(log, errors='replace') as output:
            for line in output.read().splitlines()[-5:]:
                print(f'    {line}')
        raise InputError(f'the listing of {database} ended with status {status}, see {log}')
    return listing


def name_kind(name):
    if SYNTHESIS_NAME.fullmatch(name):
        return 'synthesis cells'
    if '.' in name or '$' in name or '[' in name or name.startswith('u_'):
        return 'RTL instances'
    match = REPAIR_NAME.match(name)
    return match.group(0) if match else name


def signed(value, digits=0):
    return f'{value:+,.{digits}f}' if value else '0'


def main():
    parser = argparse.ArgumentParser(description='Threshold-voltage mix of a level by stage, as an rst table.')
    parser.add_argument('--level', required=True)
    parser.add_argument('--name', help='name of the build in the result line, the level if not given')
    parser.add_argument('--title', required=True)
    parser.add_argument('--out', help='rst file to write')
    parser.add_argument('--databases', action='store_true', help='the inputs are stage databases, to be listed first')
    parser.add_argument('--router', default=os.environ.get('OPENROAD_EXE', ''), help='the router that lists them')
    parser.add_argument('--work', default='.', help='folder of the listings and their logs')
    parser.add_argument('--libs', default='', help='timing libraries for leakage, separated by spaces')
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('inputs', nargs='+', help='stage listings, or stage databases, in flow order')
    args = parser.parse_args()
    build = args.name or args.level

    try:
        if args.databases:
            if not args.router:
                raise InputError('no router to list the databases with')
            for database in args.inputs:
                if not os.path.isfile(database):
                    raise InputError(f'missing stage database {database}')
            os.makedirs(args.work, exist_ok=True)
            listings = [list_database(database, args) for database in args.inputs]
        else:
            listings = args.inputs
        stages = [read_listing(path, args.level) for path in listings]
    except InputError as error:
        print(f'  FAIL {error}')
        print(f'VT MIX FAIL {build}: no table, an input could not be read')
        return 1
    names = [stage['stage'] for stage in stages]
    if len(set(names)) != len(names):
        print(f'  FAIL a stage is listed twice: {" ".join(names)}')
        print(f'VT MIX FAIL {build}: no table, the stage list is wrong')
        return 1

    # table
    header = ['stage', 'cells', 'RVT', 'LVT', 'SLVT', 'change RVT / LVT / SLVT', 'SLVT in', 'SLVT out',
              'leakage, uW', 'change, uW', 'macros', 'physical']
    rows = []
    added = []
    previous = None
    for stage in stages:
        groups = stage['groups']
        cells = sum(groups[flavour][0] for flavour in FLAVOURS)
        leakages = [groups[flavour][2] for flavour in FLAVOURS]
        leakage = None if None in leakages else sum(leakages)
        row = [stage['stage'], f'{cells:,}']
        for flavour in FLAVOURS:
            count = groups[flavour][0]
            row.append(f'{count:,} ({100.0 * count / cells:.1f}%)' if cells else '0')
        if previous is None:
            row += ['', '', '']
        else:
            change = [groups[flavour][0] - previous['groups'][flavour][0] for flavour in FLAVOURS]
            gained = sorted(set(stage['slvt']) - set(previous['slvt']))
            lost = set(previous['slvt']) - set(stage['slvt'])
            row += [' / '.join(signed(value) for value in change), f'{len(gained):,}', f'{len(lost):,}']
            if gained:
                added.append((stage['stage'], Counter(name_kind(name) for name in gained)))
        row.append('-' if leakage is None else f'{leakage:.2f}')
        if previous is None or leakage is None or previous['leakage'] is None:
            row.append('')
        else:
            row.append(signed(leakage - previous['leakage'], 2))
        row += [f'{groups["macro"][0]:,}', f'{groups["physical"][0]:,}']
        rows.append(row)
        stage['leakage'] = leakage
        previous = stage

    lines = [args.title, '-' * len(args.title), '',
             'Standard cells by threshold voltage at each stage, with macros and physical-only cells counted apart. '
             'Leakage is that of the standard cells in the timing libraries given, on the default state probabilities '
             'of the timer.', '', '.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {value}' if value else '     -' for value in row[1:]]
    lines.append('')
    if added:
        lines += ['SLVT cells new at each stage, by instance name:', '']
        for name, kinds in added:
            parts = ', '.join(f'{count} {kind}' for kind, count in kinds.most_common())
            lines.append(f'- {name}: {parts}')
        lines.append('')
    text = '\n'.join(lines)

    if args.out:
        with open(args.out, 'w') as file:
            file.write(text)
    print(text)
    last = stages[-1]['groups']
    cells = sum(last[flavour][0] for flavour in FLAVOURS)
    print(f'VT MIX {build}: {len(stages)} stages, SLVT {last["SLVT"][0]:,} of {cells:,} cells '
          f'({100.0 * last["SLVT"][0] / max(cells, 1):.1f}%) at {stages[-1]["stage"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
