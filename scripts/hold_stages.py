#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

from hold_count import BUFFER_MASTER, InputError, read_def

HOLD_NAME = re.compile(r'hold\d+')
SHOWN_REUSED = 20


def stage_name(database):
    return os.path.join(os.path.basename(os.path.dirname(database)), os.path.splitext(os.path.basename(database))[0])


def read_listing(path, level):
    if not os.path.isfile(path):
        raise InputError(f'missing stage listing {path}')
    database = None
    design = None
    instances = None
    masters = {}
    declared = None
    try:
        with open(path) as file:
            lines = file.read().split('\n')
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'cannot read listing {path}: {error}')
    if lines and lines[-1] == '':
        lines.pop()

    for number, line in enumerate(lines, 1):
        words = line.split(' ')
        where = f'{path} line {number}'
        if declared is not None:
            raise InputError(f'{where}: text after the end line')
        if number == 1:
            if words[0] != 'database' or len(words) != 2:
                raise InputError(f'{where}: expected "database PATH", found "{line[:60]}"')
            database = words[1]
        elif number == 2:
            if words[0] != 'design' or len(words) != 2:
                raise InputError(f'{where}: expected "design NAME", found "{line[:60]}"')
            design = words[1]
        elif number == 3:
            if words[0] != 'instances' or len(words) != 2 or not words[1].isdigit():
                raise InputError(f'{where}: expected "instances COUNT", found "{line[:60]}"')
            instances = int(words[1])
        elif words[0] == 'hold' and len(words) == 3 and HOLD_NAME.fullmatch(words[1]):
            if words[1] in masters:
                raise InputError(f'{where}: {words[1]} listed twice')
            masters[words[1]] = words[2]
        elif words[0] == 'end' and len(words) == 2 and words[1].isdigit():
            declared = int(words[1])
        else:
            raise InputError(f'{where}: cannot parse "{line[:60]}"')

    if database is None:
        raise InputError(f'{path}: empty listing')
    if declared is None:
        raise InputError(f'{path}: no end line, the listing of {database} is cut short after {len(masters)} hold buffers')
    if declared != len(masters):
        raise InputError(f'{path}: the end line gives {declared} hold buffers but the listing holds {len(masters)}')
    if design != level:
        raise InputError(f'{path}: {database} is of design {design}, not {level}')
    if instances < len(masters):
        raise InputError(f'{path}: {len(masters)} hold buffers among {instances} instances')
    for name, master in sorted(masters.items()):
        if not BUFFER_MASTER.fullmatch(master):
            raise InputError(f'{path}: {name} is {master}, not a buffer or delay cell')
    return stage_name(database), masters


def main():
    parser = argparse.ArgumentParser(description='Attribute the hold buffers of a routed level to the stage that inserted them.')
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='layout', required=True, help='hand-off DEF written from the last stage')
    parser.add_argument('listings', nargs='+', help='listings of the stage databases, in flow order')
    args = parser.parse_args()

    print(f'hold buffers of {args.level} by stage')
    try:
        stages = [read_listing(path, args.level) for path in args.listings]
        design, components = read_def(args.layout)
    except InputError as error:
        print(f'  FAIL {error}')
        print(f'HOLD STAGES FAIL {args.level}: not attributed, an input could not be read')
        return 1
    names = [name for name, _ in stages]
    if len(set(names)) != len(names):
        print(f'  FAIL a stage is listed twice: {" ".join(names)}')
        print(f'HOLD STAGES FAIL {args.level}: not attributed, the stage list is wrong')
        return 1

    # A buffer lives from the stage that first holds its name to the last
    # stage in an unbroken run. A name that comes back after a gap starts a
    # new buffer at the stage where it comes back.
    count = len(stages)
    inserted = Counter()
    removed_here = Counter()
    removed_later = Counter()
    kept = Counter()
    resized = Counter()
    reused = {}
    every_name = sorted(set().union(*(masters for _, masters in stages)), key=lambda name: int(name[4:]))
    for name in every_name:
        present = [name in masters for _, masters in stages]
        starts = [index for index in range(count) if present[index] and (index == 0 or not present[index - 1])]
        for start in starts:
            end = start
            while end + 1 < count and present[end + 1]:
                end += 1
            inserted[start] += 1
            if end == count - 1:
                kept[start] += 1
                if stages[start][1][name] != stages[end][1][name]:
                    resized[start] += 1
            else:
                removed_later[start] += 1
                removed_here[end + 1] += 1
        if len(starts) > 1:
            events = []
            for index in range(count):
                if present[index] and (index == 0 or not present[index - 1]):
                    events.append(f'{"appears" if not events else "appears again"} at {names[index]}')
                elif not present[index] and index > 0 and present[index - 1]:
                    events.append(f'is gone at {names[index]}')
            reused[name] = events

    # table
    width = max(len(name) for name in names + ['total'])
    print(f'  {"stage":<{width}} {"in database":>11} {"inserted":>9} {"removed here":>13} {"removed later":>14} {"kept":>6} {"resized":>8}')
    for index, (name, masters) in enumerate(stages):
        print(f'  {name:<{width}} {len(masters):>11} {inserted[index]:>9} {removed_here[index]:>13} '
              f'{removed_later[index]:>14} {kept[index]:>6} {resized[index]:>8}')
    total_kept = sum(kept.values())
    print(f'  {"total":<{width}} {"":>11} {sum(inserted.values()):>9} {sum(removed_here.values()):>13} '
          f'{sum(removed_later.values()):>14} {total_kept:>6} {sum(resized.values()):>8}')
    print('  inserted counts the buffers first seen at the stage, removed here those gone since the stage before,')
    print('  removed later those of the stage that are gone by the last stage, resized the kept ones whose master changed')

    # names used for more than one buffer
    if reused:
        print(f'  names gone at one stage and back at a later one: {len(reused)}, each counted again where it comes back')
        for name in list(reused)[:SHOWN_REUSED]:
            print(f'    {name} {", ".join(reused[name])}')
        if len(reused) > SHOWN_REUSED:
            print(f'    and {len(reused) - SHOWN_REUSED} more')
    else:
        print('  no name is gone at one stage and back at a later one')

    # the last stage against the hand-off
    failures = []
    final_name, final_masters = stages[-1]
    handed_off = {name: master for name, master in components.items() if HOLD_NAME.fullmatch(name)}
    for name, master in sorted(handed_off.items()):
        if not BUFFER_MASTER.fullmatch(master):
            failures.append(f'{name} of {args.layout} is {master}, not a buffer or delay cell')
    print(f'  last stage {final_name}: {len(final_masters)} hold buffers, hand-off DEF {args.layout}: {len(handed_off)}')
    if design != args.level:
        failures.append(f'the DEF is of design {design}, not {args.level}')
    if total_kept != len(handed_off):
        failures.append(f'the kept column sums to {total_kept} but the hand-off DEF holds {len(handed_off)} hold buffers')
    only_final = sorted(set(final_masters) - set(handed_off))
    only_def = sorted(set(handed_off) - set(final_masters))
    if only_final or only_def:
        failures.append(f'the last stage and the hand-off DEF differ in {len(only_final) + len(only_def)} names '
                        f'({" ".join((only_final + only_def)[:5])})')
    changed = sorted(name for name in set(final_masters) & set(handed_off) if final_masters[name] != handed_off[name])
    if changed:
        failures.append(f'hold buffers with another master in the hand-off DEF: {len(changed)} ({" ".join(changed[:5])})')

    for failure in failures:
        print(f'  FAIL {failure}')
    result = 'FAIL' if failures else 'PASS'
    print(f'HOLD STAGES {result} {args.level}: {total_kept} hold buffers kept of {sum(inserted.values())} inserted '
          f'in {count} stages')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
