#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from layout_files import ParseError, cell_kind, read_def, read_verilog


def def_counts(path, blocks, macros):
    layout = read_def(path, need_rows=False)
    counts = Counter()
    for component in layout.components:
        kind = cell_kind(component.master, blocks, macros)
        if kind is None:
            raise ParseError(f'{path}: unknown master {component.master} of {component.name}')
        counts[kind] += 1
        if kind == 'block':
            counts['block:' + component.master] += 1
        elif kind == 'cell':
            counts['slvt'] += component.master.endswith('_SL')
    return layout.design, counts


def verilog_counts(path, blocks, macros):
    modules = read_verilog(path)
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f'{path}: {len(tops)} top modules ({" ".join(tops)})')

    def count(name, trail):
        if name in trail:
            raise ParseError(f'{path}: {name} instantiates itself')
        counts = Counter()
        for instance in modules[name].instances:
            if instance.master in modules and instance.master not in blocks:
                counts.update(count(instance.master, trail + [name]))
                continue
            kind = cell_kind(instance.master, blocks, macros)
            if kind is None:
                raise ParseError(f'{path}: unknown master {instance.master} of {instance.name}')
            counts[kind] += 1
            if kind == 'block':
                counts['block:' + instance.master] += 1
            elif kind == 'cell':
                counts['slvt'] += instance.master.endswith('_SL')
        return counts

    return tops[0], count(tops[0], [])


def level_counts(path, blocks, macros):
    if path.endswith(('.def', '.def.gz')):
        return def_counts(path, blocks, macros)
    if path.endswith(('.v', '.v.gz')):
        return verilog_counts(path, blocks, macros)
    raise ParseError(f'{path}: neither a DEF nor a Verilog netlist')


def main():
    parser = argparse.ArgumentParser(description='share of SLVT standard cells, per level and over the die')
    parser.add_argument('top', help='DEF or netlist of the top level')
    parser.add_argument('blocks', nargs='*', help='DEF or netlist of each hardened block, as NAME=FILE')
    parser.add_argument('--max', type=float, default=32.0, help='largest SLVT share in percent')
    parser.add_argument('--macro', action='append', default=['fakeram.*'], help='pattern of macro masters')
    arguments = parser.parse_args()

    try:
        block_files = dict(entry.split('=', 1) for entry in arguments.blocks)
    except ValueError:
        sys.exit('slvt: give each block as NAME=FILE')
    failed = False
    rows = []
    levels = {}
    try:
        for name, path in block_files.items():
            design, counts = level_counts(path, (), arguments.macro)
            if design != name:
                raise ParseError(f'{path}: holds {design}, not {name}')
            levels[name] = counts
        top, top_counts = level_counts(arguments.top, tuple(block_files), arguments.macro)
    except ParseError as error:
        print(f'slvt: FAIL, {error}')
        return 1

    total = Counter(cell=top_counts['cell'], slvt=top_counts['slvt'])
    rows.append((top, 1, top_counts))
    for name, counts in levels.items():
        copies = top_counts['block:' + name]
        if copies == 0:
            print(f'slvt: FAIL, {arguments.top} has no instance of {name}')
            return 1
        rows.append((name, copies, counts))
        total['cell'] += copies * counts['cell']
        total['slvt'] += copies * counts['slvt']
    rows.append(('die', 1, total))

    print(f'{"level":<12} {"copies":>6} {"cells":>9} {"slvt":>9} {"share":>7}')
    for name, copies, counts in rows:
        if counts['cell'] == 0:
            print(f'slvt: FAIL, {name} has no standard cells')
            return 1
        share = 100.0 * counts['slvt'] / counts['cell']
        mark = ''
        if share > arguments.max:
            failed = True
            mark = f'  over {arguments.max:g}%'
        print(f'{name:<12} {copies:>6} {counts["cell"]:>9} {counts["slvt"]:>9} {share:>6.1f}%{mark}')
    print('fill, decap and tap cells and macros are not counted')
    print(f'slvt: {"FAIL" if failed else "pass"}, limit {arguments.max:g}% at every level and over the die')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
