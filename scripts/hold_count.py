#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

BUFFER_MASTER = re.compile(r'(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)')
COMPONENT = re.compile(r'-\s+(\S+)\s+([A-Za-z_][\w$]*)(\s+\+.*)?\s*;')


class InputError(Exception):
    pass


def read_def(path):
    design = None
    declared = None
    components = {}
    section = None
    statement = []
    finished = False
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                text = line.strip()
                if not text or text.startswith('#'):
                    continue

                if section == 'COMPONENTS':
                    if text == 'END COMPONENTS':
                        if statement:
                            raise InputError(f'{path} line {number}: component "{statement[0][:60]}" has no closing ";"')
                        section = 'done'
                        continue
                    statement.append(text)
                    if not text.endswith(';'):
                        continue
                    joined = ' '.join(statement)
                    statement = []
                    match = COMPONENT.fullmatch(joined)
                    if not match:
                        raise InputError(f'{path} line {number}: cannot parse component "{joined[:60]}"')
                    name = re.sub(r'\\(.)', r'\1', match.group(1))
                    if name in components:
                        raise InputError(f'{path} line {number}: component {name} given twice')
                    components[name] = match.group(2)
                    continue

                words = text.split()
                if words[0] == 'COMPONENTS':
                    if section is not None:
                        raise InputError(f'{path} line {number}: second COMPONENTS section')
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ';':
                        raise InputError(f'{path} line {number}: cannot parse "{text[:60]}"')
                    declared = int(words[1])
                    section = 'COMPONENTS'
                elif words[0] == 'DESIGN' and len(words) == 3:
                    design = words[1]
                elif words[:2] == ['END', 'DESIGN']:
                    finished = True
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'cannot read DEF {path}: {error}')

    if section is None:
        raise InputError(f'{path}: no COMPONENTS section')
    if section == 'COMPONENTS':
        raise InputError(f'{path}: COMPONENTS ends without END COMPONENTS')
    if not finished:
        raise InputError(f'{path}: no END DESIGN, the file is cut short')
    if declared != len(components):
        raise InputError(f'{path}: COMPONENTS declares {declared} but holds {len(components)}')
    if not components:
        raise InputError(f'{path}: COMPONENTS holds no components')
    return design, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if words[:1] == ['MACRO'] and len(words) == 2:
                        macro = words[1]
                    elif words[:1] == ['SIZE'] and macro is not None:
                        if len(words) != 5 or words[2] != 'BY':
                            raise InputError(f'{path}: cannot parse the SIZE of {macro}')
                        sizes[macro] = float(words[1]) * float(words[3])
                        macro = None
        except (OSError, UnicodeDecodeError, ValueError) as error:
            raise InputError(f'cannot read LEF {path}: {error}')
        if not sizes:
            raise InputError(f'{path}: no MACRO with a SIZE')
    return sizes


def main():
    parser = argparse.ArgumentParser(description='Count the hold buffers of a routed level by master.')
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--limit', type=int, required=True)
    parser.add_argument('--level', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--prefix', default='hold')
    args = parser.parse_args()

    print(f'hold buffers of {args.level} in {args.layout}')
    failures = []
    try:
        design, components = read_def(args.layout)
        sizes = read_sizes(args.lef)
    except InputError as error:
        print(f'  FAIL {error}')
        print(f'HOLD BUFFERS FAIL {args.level}: not counted, the input could not be read')
        return 1
    if design != args.level:
        failures.append(f'the DEF is of design {design}, not {args.level}')

    # by name and by master
    named = re.compile(re.escape(args.prefix) + r'\d+')
    by_name = Counter(master for name, master in components.items() if named.fullmatch(name))
    by_master = Counter(master for master in components.values() if master in by_name)
    for master in sorted(by_name):
        if not BUFFER_MASTER.fullmatch(master):
            instance = next(name for name, cell in components.items() if cell == master and named.fullmatch(name))
            failures.append(f'{instance} is {master}, not a buffer or delay cell')
        if args.lef and master not in sizes:
            failures.append(f'no LEF gives the size of {master}')

    # table
    count = sum(by_name.values())
    print(f'  components {len(components)}, named {args.prefix}<N> {count}')
    area_head = f' {"area um2":>10}' if args.lef else ''
    print(f'  {"master":<24} {"by name":>8} {"all of master":>14}{area_head}')
    area = 0.0
    for master, number in sorted(by_name.items(), key=lambda item: -item[1]):
        cell_area = number * sizes.get(master, 0.0)
        area += cell_area
        print(f'  {master:<24} {number:>8} {by_master[master]:>14}' + (f' {cell_area:>10.2f}' if args.lef else ''))
    print(f'  {"total":<24} {count:>8} {sum(by_master.values()):>14}' + (f' {area:>10.2f}' if args.lef else ''))
    print('  the limit applies to the count by name')

    if count > args.limit:
        failures.append(f'{count} hold buffers, limit {args.limit}')
    for failure in failures:
        print(f'  FAIL {failure}')
    result = 'FAIL' if failures else 'PASS'
    print(f'HOLD BUFFERS {result} {args.level}: {count} of at most {args.limit}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
