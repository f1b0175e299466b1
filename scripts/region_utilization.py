#!/usr/bin/env python3
import argparse
import os
import sys

SLICE_MASTER = 'rop_slice'
ROTATED = {'E', 'W', 'FE', 'FW'}
ROW_REGIONS = ('corner square', 'vertical spine', 'horizontal spine')


def fail(message):
    sys.exit(f'region_utilization: {message}')


def read_lefs(paths):
    entries, kind = {}, None
    for path in paths:
        for line in open(path):
            words = line.split('#')[0].split()
            if kind is None and words[:1] in (['MACRO'], ['SITE']) and len(words) == 2:
                kind, name = words
                entry = entries[kind, name] = {'class': '', 'size': None}
            elif kind and words == ['END', name]:
                kind = None
            elif kind and words[:1] == ['CLASS'] and not entry['class']:
                entry['class'] = words[1]
            elif kind and words[:1] == ['SIZE']:
                entry['size'] = (float(words[1]), float(words[3]))
    return entries


def statements(path):
    words = []
    for line in open(path):
        for word in line.split():
            words.append(word)
            if word == ';' or words == ['END', word]:
                yield words
                words = []


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def area(rect):
    return max(rect[2] - rect[0], 0) * max(rect[3] - rect[1], 0)


def gaps(spans, start, stop):
    result = []
    for low, high in sorted(spans):
        if low > start:
            result.append((start, low))
        start = max(start, high)
    return result + [(start, stop)] if start < stop else result


parser = argparse.ArgumentParser(description='Row and cell area per region of the L-shaped top.')
parser.add_argument('def_path', metavar='DEF')
parser.add_argument('lefs', metavar='LEF', nargs='+')
args = parser.parse_args()
for path in [args.def_path] + args.lefs:
    if not os.access(path, os.R_OK):
        fail(f'cannot read {path}')
lef = read_lefs(args.lefs)

# DEF up to the end of COMPONENTS
dbu = die = declared = None
rows, components, closed = [], [], False
for words in statements(args.def_path):
    if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
        dbu = int(words[3])
    elif words[0] == 'DIEAREA':
        numbers = [int(word) for word in words if word.lstrip('-').isdigit()]
        die = list(zip(numbers[0::2], numbers[1::2]))
    elif words[0] == 'ROW':
        rows.append(words)
    elif words[0] == 'COMPONENTS':
        declared = int(words[1])
    elif words == ['END', 'COMPONENTS']:
        closed = True
        break
    elif words[0] == '-' and declared is not None:
        components.append(words)
for value, missing in ((dbu, 'UNITS DISTANCE MICRONS'), (die, 'DIEAREA'), (declared, 'COMPONENTS'), (rows, 'ROW')):
    if not value:
        fail(f'{args.def_path} has no {missing} statement')
if not closed or len(components) != declared:
    fail(f'COMPONENTS is truncated: {len(components)} of {declared} components read before the section ends')

# outline and inside corner
left, bottom = min(x for x, _ in die), min(y for _, y in die)
right, top = max(x for x, _ in die), max(y for _, y in die)
inside = [(x, y) for x, y in die if left < x < right and bottom < y < top]
if len(die) != 6 or len(inside) != 1:
    fail(f'DIEAREA has {len(die)} points and {len(inside)} inside corners, so it is not an L')
leg_x, leg_y = inside[0]
if set(die) != {(left, bottom), (right, bottom), (right, leg_y), (leg_x, leg_y), (leg_x, top), (left, top)}:
    fail('the notch of the DIEAREA L is not at the north-east')

# placed components
cells, blocks, legs = [], [], {'vertical': [], 'horizontal': []}
for words in components:
    name, master = words[1], words[2]
    macro = lef.get(('MACRO', master))
    if not macro or not macro['size']:
        fail(f'master {master} of {name} is in no LEF')
    at = next((index for index, word in enumerate(words) if word in ('PLACED', 'FIXED', 'COVER')), None)
    if at is None:
        fail(f'{name} is not placed')
    x, y = int(words[at + 2]), int(words[at + 3])
    width, height = (round(size * dbu) for size in macro['size'])
    if words[at + 5] in ROTATED:
        width, height = height, width
    rect = (x, y, x + width, y + height)
    if macro['class'] == 'CORE':
        cells.append((master, rect))
        continue
    blocks.append(rect)
    if master == SLICE_MASTER:
        if y < leg_y and x < leg_x:
            fail(f'slice {name} lies in the corner square')
        legs['vertical' if y >= leg_y else 'horizontal'].append(rect)
for leg, slices in legs.items():
    if not slices:
        fail(f'no {SLICE_MASTER} slice in the {leg} leg')
vertical_edge = max(rect[2] for rect in legs['vertical'])
horizontal_edge = max(rect[3] for rect in legs['horizontal'])
if vertical_edge >= leg_x or horizontal_edge >= leg_y:
    fail('the slices reach the inside corner and leave no spine')

# regions
vertical_gaps = gaps([(rect[1], rect[3]) for rect in legs['vertical']], leg_y, top)
horizontal_gaps = gaps([(rect[0], rect[2]) for rect in legs['horizontal']], leg_x, right)
regions = {
    'corner square': [(left, bottom, leg_x, leg_y)],
    'vertical spine': [(vertical_edge, leg_y, leg_x, top)],
    'horizontal spine': [(leg_x, horizontal_edge, right, leg_y)],
    'channels': [(left, low, vertical_edge, high) for low, high in vertical_gaps]
                + [(low, bottom, high, horizontal_edge) for low, high in horizontal_gaps],
}
totals = {name: [0, 0, 0, 0] for name in list(regions) + ['rest', 'total']}

# row area outside blocks
for words in rows:
    site = lef.get(('SITE', words[2]))
    if not site or not site['size']:
        fail(f'site {words[2]} of row {words[1]} is in no LEF')
    site_width, site_height = (round(size * dbu) for size in site['size'])
    at = words.index('DO') if 'DO' in words else None
    count_x, count_y = (int(words[at + 1]), int(words[at + 3])) if at else (1, 1)
    step_x, step_y = (int(words[at + 5]), int(words[at + 6])) if at and words[at + 4] == 'STEP' else (site_width, site_height)
    x, y = int(words[3]), int(words[4])
    row = (x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height)
    for name, rects in list(regions.items()) + [('total', [row])]:
        for rect in rects:
            part = clip(row, rect)
            if area(part):
                totals[name][0] += area(part) - sum(area(clip(part, block)) for block in blocks)
totals['rest'][0] = totals['total'][0] - sum(totals[name][0] for name in regions)

# cell area by centre
for master, (x0, y0, x1, y1) in cells:
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    found = [name for name, rects in regions.items() if any(r[0] <= x < r[2] and r[1] <= y < r[3] for r in rects)]
    column = 2 if master.startswith('TAPCELL') else 3 if master.startswith(('FILLER', 'DECAP')) else 1
    for name in (found[0] if found else 'rest', 'total'):
        totals[name][column] += (x1 - x0) * (y1 - y0)

# channels are plain routing space, so they may have no rows as long as they hold no cells
if not any(totals['rest']):
    del totals['rest']
for name, (row_area, *cell_areas) in totals.items():
    if row_area <= 0 and (name in ROW_REGIONS or any(cell_areas)):
        fail(f'region {name} has no rows' + (' but holds cells' if any(cell_areas) else ''))

um = 1.0 / dbu
print(f'die {(right - left) * um:.3f} x {(top - bottom) * um:.3f} um, '
      f'inside corner (leg_x, leg_y) at ({leg_x * um:.3f}, {leg_y * um:.3f}) um')
for leg, side, edge, spine, spans in (('vertical', 'east', vertical_edge, leg_x - vertical_edge, vertical_gaps),
                                      ('horizontal', 'north', horizontal_edge, leg_y - horizontal_edge, horizontal_gaps)):
    widths = ', '.join(f'{(high - low) * um:.3f}' for low, high in spans) or 'none'
    print(f'{leg} leg: {len(legs[leg])} slices, {side} edge {edge * um:.3f} um, spine {spine * um:.3f} um wide, channels {widths} um')
print(f'\n{"region":<18}{"rows um2":>12}{"logic um2":>12}{"taps um2":>10}{"decap+fill um2":>16}{"util %":>10}')
for name, (row_area, logic, taps, fill) in totals.items():
    utilization = f'{100.0 * (logic + taps) / row_area:.1f}' if row_area > 0 else '-'
    areas = ''.join(f'{value * um * um:>{width}.1f}' for value, width in zip((row_area, logic, taps, fill), (12, 12, 10, 16)))
    print(f'{name:<18}{areas}{utilization:>10}')
