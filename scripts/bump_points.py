#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDN_SCRIPT = ROOT / 'flow/dione_rop/pdn_post.tcl'
OUTLINE_SCRIPT = ROOT / 'flow/dione_rop/outline.tcl'
OUTLINE_RULES = ROOT / 'flow/rules/outline.tcl'
TOP_CONFIG = ROOT / 'flow/dione_rop/config.mk'
POINTS_FILE = ROOT / 'signoff/dione_rop.bumps.toml'
LAYER = 'M9'

# bump map of the chip, which the flow does not set
PAD_SIZE = '16.0'
PAD_POINTS = 5
PAD_STRAP_PAIRS = 2
VDD_FIRST_ROW = '10.0'
ROW_SITE = 'asap7sc7p5t'
SLICE_MACRO = 'rop_slice'

# work in nanometres so that every figure is an exact integer
NM = 1000


class BumpError(Exception):
    pass


def nm(text):
    value = Decimal(str(text)) * NM
    if value != value.to_integral_value():
        raise BumpError(f'{text} um is off the 1 nm grid')
    return int(value)


def microns(value):
    sign = '-' if value < 0 else ''
    return f'{sign}{abs(value) // NM}.{abs(value) % NM:03d}'


def figure(path, pattern, what):
    match = re.search(pattern, path.read_text(), re.MULTILINE)
    if not match:
        raise BumpError(f'{path.relative_to(ROOT)}: cannot find {what}')
    return match.group(1)


# The figures are read from the outline and grid scripts. A formula there that
# no longer matches stops the script, because the points would no longer follow.
def flow_figures():
    figures = {
        'strap_width': nm(figure(PDN_SCRIPT, r'set mesh_width \[expr \{int\(([\d.]+) \* \$dbu\)\}\]', 'the mesh strap width')),
        'strap_pitch': nm(figure(PDN_SCRIPT, r'set mesh_pitch \[expr \{int\(([\d.]+) \* \$dbu\)\}\]', 'the mesh pitch')),
        'nets': figure(PDN_SCRIPT, rf'^draw_straps {LAYER} \$mesh_width \$mesh_pitch \{{([\w ]+)\}} \$core_box \[list \$notch\]$',
                       f'the {LAYER} straps inside the core and outside the notch').split(),
        'margin_rows': int(figure(OUTLINE_SCRIPT, r'set margin \[expr \{(\d+) \* \$row_height\}\]', 'the core margin')),
        'slices_x': int(figure(OUTLINE_SCRIPT, r'set die_x \[expr \{\$leg_x \+ (\d+) \* \(\$width \+ \$channel\)\}\]', 'the die width')),
        'slices_y': int(figure(OUTLINE_SCRIPT, r'set die_y \[expr \{\$leg_y \+ (\d+) \* \(\$height \+ \$channel\)\}\]', 'the die height')),
        'spine': nm(figure(TOP_CONFIG, r'^export SPINE_WIDTH = ([\d.]+)$', 'SPINE_WIDTH')),
        'channel': nm(figure(TOP_CONFIG, r'^export CHANNEL_WIDTH = ([\d.]+)$', 'CHANNEL_WIDTH')),
    }
    grid_layers = figure(OUTLINE_RULES, r'foreach \{layer_name multiple\} \{([\w ]+)\}', 'the outline grid layers').split()
    figures['grid_layers'] = list(zip(grid_layers[0::2], map(int, grid_layers[1::2])))
    for path, pattern, what in (
            (OUTLINE_SCRIPT, r'set leg_x \[expr \{\$offset \+ \$width \+ \$spine\}\]', 'the inside corner in x'),
            (OUTLINE_SCRIPT, r'set leg_y \[expr \{\$offset \+ \$height \+ \$spine\}\]', 'the inside corner in y'),
            (PDN_SCRIPT, r'set notch \[list \$leg_x \$leg_y \[\$die xMax\] \[\$die yMax\]\]', 'the notch keep-out')):
        figure(path, f'({pattern})', what)
    return figures


def read_lefs(paths):
    found = {'layers': {}, 'sites': {}, 'macros': {}, 'grid': None}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if kind is None and words[0] in ('LAYER', 'SITE', 'MACRO') and len(words) == 2:
                    kind, name = words[0], words[1]
                    if kind == 'LAYER':
                        found['layers'].setdefault(name, {})
                elif kind is None and words[0] == 'MANUFACTURINGGRID':
                    found['grid'] = nm(words[1])
                elif kind is not None and words[:2] == ['END', name]:
                    kind = name = None
                elif kind == 'LAYER' and words[0] in ('PITCH', 'DIRECTION'):
                    found['layers'][name][words[0]] = words[1]
                elif kind in ('SITE', 'MACRO') and words[0] == 'SIZE' and words[2:3] == ['BY']:
                    found['sites' if kind == 'SITE' else 'macros'][name] = (nm(words[1]), nm(words[3]))
    return found


def outline(figures, lefs):
    if lefs['grid'] is None:
        raise BumpError('no MANUFACTURINGGRID in the LEF files')
    for name, table in (('site ' + ROW_SITE, lefs['sites']), ('macro ' + SLICE_MACRO, lefs['macros'])):
        if name.split()[1] not in table:
            raise BumpError(f'no size of {name} in the LEF files')
    grid = lefs['grid']
    for layer, multiple in figures['grid_layers']:
        if 'PITCH' not in lefs['layers'].get(layer, {}):
            raise BumpError(f'no pitch of {layer} in the LEF files')
        grid = math.lcm(grid, nm(lefs['layers'][layer]['PITCH']) * multiple)

    def on_grid(value):
        return -(-value // grid) * grid

    width, height = lefs['macros'][SLICE_MACRO]
    margin = figures['margin_rows'] * lefs['sites'][ROW_SITE][1]
    offset = on_grid(margin)
    spine = on_grid(figures['spine'])
    channel = on_grid(figures['channel'])
    leg_x = offset + width + spine
    leg_y = offset + height + spine
    die_x = leg_x + figures['slices_x'] * (width + channel)
    die_y = leg_y + figures['slices_y'] * (height + channel)
    return {
        'die': (0, 0, die_x, die_y),
        'core': (margin, margin, die_x - margin, die_y - margin),
        'notch': (leg_x, leg_y, die_x, die_y),
    }


# same centres and cuts as draw_straps and strap_spans in the grid script
def mesh_straps(figures, shape):
    width = figures['strap_width']
    pitch = figures['strap_pitch']
    nets = figures['nets']
    half = width // 2
    low, along_low, high, along_high = shape['core']
    notch_x0, notch_y0, notch_x1, notch_y1 = shape['notch']
    straps = []
    for index, net in enumerate(nets):
        centre = low + half + index * pitch // len(nets)
        while centre + half <= high:
            spans = [(along_low, along_high)]
            if centre + half > notch_x0 and centre - half < notch_x1:
                remaining = []
                for start, end in spans:
                    if notch_y0 > start:
                        remaining.append((start, min(end, notch_y0)))
                    if notch_y1 < end:
                        remaining.append((max(start, notch_y1), end))
                spans = [span for span in remaining if span[1] > span[0]]
            straps.append((net, centre, spans))
            centre += pitch
    return straps


def bump_points(figures, shape):
    width = figures['strap_width']
    pitch = figures['strap_pitch']
    nets = figures['nets']
    half = width // 2
    straps = mesh_straps(figures, shape)
    core_x0 = shape['core'][0]
    die_x0, die_y0, die_x1, die_y1 = shape['die']
    pad = nm(PAD_SIZE)
    pad_pitch = PAD_STRAP_PAIRS * pitch
    first_row = nm(VDD_FIRST_ROW)
    offsets = [(2 * index - (PAD_POINTS - 1)) * pad // (2 * PAD_POINTS) for index in range(PAD_POINTS)]

    points = {}
    for step, net in enumerate(dict.fromkeys(nets)):
        first_pair = [core_x0 + half + index * pitch // len(nets) for index, name in enumerate(nets) if name == net]
        column = sum(first_pair) // len(first_pair)
        row_start = first_row + step * pad_pitch // 2
        while row_start - pad_pitch + pad // 2 > die_y0:
            row_start -= pad_pitch
        while column - pad_pitch + pad // 2 > die_x0:
            column -= pad_pitch
        groups = []
        while column - pad // 2 < die_x1:
            row = row_start
            while row - pad // 2 < die_y1:
                under = sorted((centre, spans) for name, centre, spans in straps
                               if name == net and abs(centre - column) + half <= pad // 2)
                for centre, spans in under:
                    group = [(centre, row + offset) for offset in offsets
                             if any(start <= row + offset <= end for start, end in spans)]
                    if group:
                        groups.append(group)
                row += pad_pitch
            column += pad_pitch
        points[net] = groups
    return points


def write_points(points, pad_pitch, path):
    pad = PAD_SIZE.rstrip('0').rstrip('.')
    lines = [
        '# generated by scripts/bump_points.py (make bumps), do not edit',
        f'# Bumps on the {LAYER} straps of the mesh, every second strap pair of each net and',
        f'# every {microns(pad_pitch)} um along it, VSS half a step from VDD. Each {pad} um pad is given',
        f'# as {PAD_POINTS} points along each strap of its own net under it.',
        '[power]',
    ]
    for net, groups in points.items():
        lines.append(f'sources.{net} = [')
        for group in groups:
            lines.append('  ' + ' '.join(f'["{LAYER}", {microns(x)}, {microns(y)}],' for x, y in group))
        lines.append(']')
    path.write_text('\n'.join(lines) + '\n')


def generate(arguments):
    figures = flow_figures()
    lefs = read_lefs(arguments.lef)
    if lefs['layers'].get(LAYER, {}).get('DIRECTION') != 'VERTICAL':
        raise BumpError(f'the points need vertical {LAYER} straps, and the LEF files give no such layer')
    shape = outline(figures, lefs)
    points = bump_points(figures, shape)
    write_points(points, PAD_STRAP_PAIRS * figures['strap_pitch'], arguments.out)
    counts = ', '.join(f'{sum(map(len, groups))} {net}' for net, groups in points.items())
    die = shape['die']
    notch = shape['notch']
    print(f'bumps: {counts} points, die {microns(die[2])} x {microns(die[3])} um, '
          f'notch from {microns(notch[0])} {microns(notch[1])} um, written to {arguments.out}')


class Tokens:
    def __init__(self, lines):
        self.lines = lines
        self.pending = []
        self.line = 0

    def fill(self):
        while not self.pending:
            try:
                self.line, text = next(self.lines)
            except StopIteration:
                raise BumpError('SPECIALNETS ends without END SPECIALNETS') from None
            if text.lstrip().startswith('#'):
                continue
            if text.split()[:2] == ['END', 'SPECIALNETS']:
                self.pending = ['END']
            else:
                self.pending = text.replace('(', ' ( ').replace(')', ' ) ').split()[::-1]

    def peek(self):
        self.fill()
        return self.pending[-1]

    def next(self):
        self.fill()
        return self.pending.pop()

    def skip_option(self):
        while self.peek() not in ('+', ';', 'END'):
            self.next()

    def number(self):
        text = self.next()
        if not re.fullmatch(r'-?\d+', text):
            raise BumpError(f'line {self.line}: {text} where a number should be')
        return int(text)


# rectangles in half database units, so that odd widths stay exact
def read_straps(path, layer):
    straps = {}
    dbu = None
    with open(path) as design:
        lines = enumerate(design, 1)
        for number, text in lines:
            words = text.split()
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                dbu = int(words[3])
            elif words[:1] == ['SPECIALNETS']:
                break
        else:
            raise BumpError(f'{path}: no SPECIALNETS section')
        if dbu is None:
            raise BumpError(f'{path}: no UNITS DISTANCE MICRONS before SPECIALNETS')
        tokens = Tokens(lines)
        tokens.pending = words[1:][::-1]
        tokens.line = number
        tokens.next()
        if tokens.next() != ';':
            raise BumpError(f'line {tokens.line}: SPECIALNETS count not ended by ;')
        while (token := tokens.next()) != 'END':
            if token != '-':
                raise BumpError(f'line {tokens.line}: {token} where a special net should start')
            net = tokens.next()
            tokens.skip_option()
            while (token := tokens.next()) != ';':
                if token != '+':
                    raise BumpError(f'line {tokens.line}: {token} in special net {net}')
                keyword = tokens.next()
                if keyword in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
                    if keyword == 'SHIELD':
                        tokens.next()
                    read_wires(tokens, layer, straps.setdefault(net, []))
                elif keyword in ('RECT', 'POLYGON'):
                    read_shape(tokens, keyword, layer, straps.setdefault(net, []))
                elif keyword == 'END':
                    raise BumpError(f'line {tokens.line}: special net {net} not ended by ;')
                else:
                    tokens.skip_option()
    return dbu, straps


def read_point(tokens, previous):
    tokens.next()
    values = []
    while (text := tokens.next()) != ')':
        values.append(text)
    if len(values) not in (2, 3):
        raise BumpError(f'line {tokens.line}: point ( {" ".join(values)} ) not read')
    if previous is None and '*' in values[:2]:
        raise BumpError(f'line {tokens.line}: * in the first point of a wire')
    x, y = (previous[index] if value == '*' else int(value) for index, value in enumerate(values[:2]))
    extension = int(values[2]) if len(values) == 3 else 0
    return x, y, extension


def read_wires(tokens, layer, boxes):
    wire_layer = tokens.next()
    width = tokens.number()
    previous = None
    via_line = None
    while True:
        token = tokens.peek()
        if token in (';', 'END'):
            return
        if token == '+':
            tokens.next()
            option = tokens.peek()
            if option in ('SHAPE', 'MASK', 'STYLE'):
                tokens.next()
                tokens.next()
                continue
            tokens.pending.append('+')
            return
        if token == 'NEW':
            tokens.next()
            wire_layer = tokens.next()
            width = tokens.number()
            previous = None
            via_line = None
        elif token == '(':
            point = read_point(tokens, previous)
            if via_line is not None:
                raise BumpError(f'line {tokens.line}: a wire goes on after the via on line {via_line}, which is not read')
            if wire_layer == layer and previous is not None:
                boxes.append(segment_box(previous, point, width, tokens.line))
            previous = point
        else:
            tokens.next()
            via_line = tokens.line
            if tokens.peek() == 'DO':
                for _ in range(6):
                    tokens.next()


def segment_box(start, end, width, line):
    (x0, y0, extension0), (x1, y1, extension1) = sorted((start, end))
    if x0 != x1 and y0 != y1:
        raise BumpError(f'line {line}: diagonal wire not read')
    if x0 == x1:
        (y0, extension0), (y1, extension1) = sorted(((y0, extension0), (y1, extension1)))
        return (2 * x0 - width, 2 * (y0 - extension0), 2 * x0 + width, 2 * (y1 + extension1))
    return (2 * (x0 - extension0), 2 * y0 - width, 2 * (x1 + extension1), 2 * y0 + width)


def read_shape(tokens, keyword, layer, boxes):
    shape_layer = tokens.next()
    if tokens.peek() == '+':
        tokens.next()
        tokens.next()
        tokens.next()
    corners = []
    while tokens.peek() == '(':
        corners.append(read_point(tokens, corners[-1] if corners else None)[:2])
    if shape_layer != layer:
        return
    if keyword == 'POLYGON':
        raise BumpError(f'line {tokens.line}: POLYGON on {layer} not read')
    if len(corners) != 2:
        raise BumpError(f'line {tokens.line}: RECT on {layer} without two corners')
    (x0, y0), (x1, y1) = corners
    boxes.append((2 * min(x0, x1), 2 * min(y0, y1), 2 * max(x0, x1), 2 * max(y0, y1)))


def read_points(path):
    with open(path, 'rb') as table:
        sources = tomllib.load(table).get('power', {}).get('sources', {})
    if not sources or not any(sources.values()):
        raise BumpError(f'{path}: no points in power.sources')
    return sources


def check(arguments):
    sources = read_points(arguments.points)
    dbu, straps = read_straps(arguments.check, LAYER)
    for net in sources:
        if not straps.get(net):
            raise BumpError(f'{arguments.check}: no {LAYER} strap of {net} in SPECIALNETS')

    def on(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    failed = 0
    total = 0
    for net, points in sources.items():
        for index, point in enumerate(points):
            total += 1
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                raise BumpError(f'{arguments.points}: {net} point {index} is not [layer, x, y]')
            layer, x, y = point
            place = f'{net} point {index} {layer} ({x:.3f}, {y:.3f})'
            if layer != LAYER:
                print(f'FAIL {place} is on {layer}, not {LAYER}')
                failed += 1
                continue
            x2 = 2 * round(Decimal(str(x)) * dbu)
            y2 = 2 * round(Decimal(str(y)) * dbu)
            if any(on(box, x2, y2) for box in straps[net]):
                continue
            others = sorted(name for name, boxes in straps.items() if name != net and any(on(box, x2, y2) for box in boxes))
            where = f'on a {" and ".join(others)} strap and ' if others else ''
            print(f'FAIL {place} is {where}on no {LAYER} strap of {net}')
            failed += 1

    counts = ', '.join(f'{len(points)} {net}' for net, points in sources.items())
    strap_counts = ', '.join(f'{len(boxes)} {net}' for net, boxes in sorted(straps.items()))
    print(f'bumps: {counts} points of {arguments.points} against {LAYER} shapes ({strap_counts}) of {arguments.check}')
    if failed:
        print(f'BUMPS FAIL: {failed} of {total} points off the {LAYER} straps of their own net')
        return 1
    print('BUMPS PASS')
    return 0


def main():
    parser = argparse.ArgumentParser(description='bump feed points of the top on its M9 straps')
    parser.add_argument('--lef', action='append', default=[],
                        help='technology, cell and slice LEF files, for the outline')
    parser.add_argument('--out', type=Path, default=POINTS_FILE, help='points file to write')
    parser.add_argument('--check', metavar='DEF', help='check the points against the SPECIALNETS of this DEF')
    parser.add_argument('--points', type=Path, default=POINTS_FILE, help='points file to check')
    arguments = parser.parse_args()
    try:
        if arguments.check:
            return check(arguments)
        if not arguments.lef:
            parser.error('the outline needs --lef files')
        generate(arguments)
        return 0
    except (BumpError, OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f'BUMPS FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
