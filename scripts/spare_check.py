#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

SEQUENTIAL_PREFIXES = ('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'ASYNC')
NOT_TARGETS = {'CORE WELLTAP', 'CORE SPACER', 'CORE TIEHIGH', 'CORE TIELOW'}
TIE_KINDS = {'tiehi': ('CORE TIEHIGH', 'one'), 'tielo': ('CORE TIELOW', 'zero')}
TIE_NETS = {'low': 'zero', 'high': 'one'}
PADDED_PINS = 5
ROTATED = {'E', 'W', 'FE', 'FW'}

LEF_BLOCKS = {'LAYER', 'VIA', 'VIARULE', 'SITE', 'UNITS', 'PROPERTYDEFINITIONS', 'SPACING',
              'NONDEFAULTRULE', 'NOISETABLE', 'CORRECTIONTABLE', 'ARRAY', 'DIELECTRIC'}
DEF_SECTIONS = {'PROPERTYDEFINITIONS', 'VIAS', 'NONDEFAULTRULES', 'REGIONS', 'PINS', 'PINPROPERTIES',
                'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'SCANCHAINS', 'GROUPS', 'STYLES'}
DEF_STATEMENTS = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'UNITS', 'HISTORY',
                  'DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID', 'NAMESCASESENSITIVE', 'COMPONENTMASKSHIFT'}
NETLIST_DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1',
                        'assign', 'parameter', 'localparam', 'defparam'}


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name) if '\\' in name else name


def read_lines(path, what):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'cannot read {what} {path}: {error}')


def read_plan(path, level):
    kinds = {}
    levels = {}
    share = None
    errors = []
    for number, line in enumerate(read_lines(path, 'plan'), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == 'kind' and len(words) == 6:
                kind_level, name, cell, count, tie = words[1:]
                if not re.fullmatch(r'[a-z][a-z0-9]*', name) or int(count) < 1 or tie not in ('low', 'high', '-'):
                    raise ValueError
                if (kind_level, name) in kinds:
                    errors.append(f'plan line {number}: kind {name} of {kind_level} given twice')
                kinds[(kind_level, name)] = {'cell': cell, 'count': int(count), 'tie': tie}
            elif words[0] == 'level' and len(words) == 4:
                groups, reach = int(words[2]), float(words[3])
                if not 1 <= groups <= 99 or reach <= 0:
                    raise ValueError
                if words[1] in levels:
                    errors.append(f'plan line {number}: level {words[1]} given twice')
                levels[words[1]] = (groups, reach)
            elif words[0] == 'share' and len(words) == 3:
                low, high = float(words[1]), float(words[2])
                if not 0 <= low <= high:
                    raise ValueError
                if share is not None:
                    errors.append(f'plan line {number}: second share line')
                share = (low, high)
            else:
                raise ValueError
        except ValueError:
            errors.append(f'plan line {number}: cannot parse "{line.strip()}"')

    kinds = {name: entry for (kind_level, name), entry in kinds.items() if kind_level == level}
    if not kinds:
        errors.append(f'plan: no kind lines for {level}')
    if share is None:
        errors.append('plan: no share line')
    if level not in levels:
        errors.append(f'plan: no level line for {level}')
    for name, kind in kinds.items():
        if (kind['tie'] == '-') != (name in TIE_KINDS):
            errors.append(f'plan: kind {name} has tie {kind["tie"]}, only tiehi and tielo take "-"')
        if name in TIE_KINDS and kind['count'] != 1:
            errors.append(f'plan: a group has exactly one {name}, not {kind["count"]}')
    for name in TIE_KINDS:
        if name not in kinds:
            errors.append(f'plan: no kind {name} for {level}')
    if errors:
        raise InputError('\n'.join(errors))
    groups, reach = levels[level]
    return {'kinds': kinds, 'groups': groups, 'reach': reach, 'share': share}


def read_lefs(paths, units):
    sites = {}
    macros = {}
    for path in paths:
        found = 0
        block = macro = pin = None
        for number, line in enumerate(read_lines(path, 'LEF'), 1):
            words = line.split()
            if words[:1] == ['SIZE'] and not re.fullmatch(r'SIZE [\d.]+ BY [\d.]+ ;', ' '.join(words)):
                raise InputError(f'{path} line {number}: cannot parse "{line.strip()}"')
            if not words or words[0].startswith('#'):
                continue
            if block is not None:
                if words[0] == 'END' and words[1:2] == [block[1]]:
                    block = None
                elif block[0] == 'SITE' and words[0] == 'SIZE':
                    sites[block[1]] = (round(float(words[1]) * units), round(float(words[3]) * units))
                continue
            if macro is None:
                if words[0] == 'MACRO' and len(words) == 2:
                    macro = {'class': None, 'size': None, 'site': None, 'pins': {}}
                    macros[words[1]] = macro
                    macro_name = words[1]
                    found += 1
                elif words[0] == 'BEGINEXT':
                    block = ('EXT', 'ENDEXT')
                elif words[0] in LEF_BLOCKS and words[-1] != ';':
                    named = len(words) > 1 and words[0] not in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING')
                    block = (words[0], words[1] if named else words[0])
                    found += words[0] == 'SITE'
                continue
            if pin is not None:
                if words[0] == 'END' and words[1:2] == [pin]:
                    pin = None
                elif words[0] in ('DIRECTION', 'USE') and len(words) >= 2:
                    macro['pins'][pin][words[0]] = words[1]
                continue
            if words[0] == 'END' and words[1:2] == [macro_name]:
                if macro['size'] is None or macro['class'] is None:
                    raise InputError(f'{path} line {number}: macro {macro_name} has no SIZE or CLASS')
                macro = None
            elif words[0] == 'CLASS':
                macro['class'] = ' '.join(word for word in words[1:] if word != ';')
            elif words[0] == 'SIZE' and len(words) >= 4 and words[2] == 'BY':
                macro['size'] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == 'SITE' and len(words) >= 2:
                macro['site'] = words[1]
            elif words[0] == 'PIN' and len(words) == 2:
                pin = words[1]
                macro['pins'][pin] = {}
        if block is not None or macro is not None:
            raise InputError(f'{path} ends inside {block[0] if block else "MACRO " + macro_name}')
        if not found:
            raise InputError(f'{path}: no MACRO or SITE')
    return sites, macros


def read_def(path):
    try:
        with open(path) as file:
            return parse_def(file, path)
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'cannot read DEF {path}: {error}')


def parse_def(lines, path):
    layout = {'design': None, 'units': None, 'components': {}, 'nets': {}, 'uses': {}, 'pins': defaultdict(list)}
    components = layout['components']
    nets = layout['nets']
    pins = layout['pins']
    declared = {}
    seen = set()
    section = None
    statement = []
    net = None
    header = False
    placement = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith('#'):
            continue

        if section == 'NETS':
            if text == 'END NETS':
                section = None
                continue
            if text.startswith('- ') and (net is None or not header):
                words = text.split()
                net = unescape(words[1])
                nets[net] = []
                header = True
                words = words[2:]
            elif header:
                words = text.split()
            else:
                words = None
            # connections stand ahead of the first option, the routing after it
            if words is not None:
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == '(' and index + 3 < len(words) and words[index + 3] == ')':
                        instance, pin = unescape(words[index + 1]), unescape(words[index + 2])
                        if instance not in ('PIN', '*'):
                            nets[net].append((instance, pin))
                            pins[(instance, pin)].append(net)
                        else:
                            nets[net].append(('PIN', pin))
                        index += 4
                    elif word in ('+', ';'):
                        header = False
                        rest = words[index:]
                        if any(rest[position:position + 2] == ['USE', 'CLOCK'] for position in range(len(rest))):
                            layout['uses'][net] = 'CLOCK'
                        break
                    else:
                        raise InputError(f'{path} line {number}: cannot parse the connections of net {net}')
            continue

        if section == 'COMPONENTS':
            if text == 'END COMPONENTS':
                section = None
                continue
            statement.append(text)
            if not text.endswith(';'):
                continue
            joined = ' '.join(statement)
            statement = []
            words = joined.split(None, 3)
            if len(words) < 3 or words[0] != '-':
                raise InputError(f'{path} line {number}: cannot parse component "{joined[:60]}"')
            name = unescape(words[1])
            match = placement.search(joined)
            if match:
                components[name] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            else:
                components[name] = (words[2], None, None, None)
            continue

        if section is not None:
            if text == f'END {section}':
                section = None
            continue

        statement.append(text)
        words = ' '.join(statement).split()
        keyword = words[0]
        if keyword in ('COMPONENTS', 'NETS') or keyword in DEF_SECTIONS:
            if not text.endswith(';') and keyword != 'PROPERTYDEFINITIONS':
                continue
            statement = []
            if keyword in seen:
                raise InputError(f'{path} line {number}: second {keyword} section')
            seen.add(keyword)
            section = keyword
            if len(words) >= 2 and words[1].isdigit():
                declared[keyword] = int(words[1])
        elif keyword == 'END' and words[1:2] == ['DESIGN']:
            statement = []
            seen.add('END DESIGN')
        elif keyword in DEF_STATEMENTS:
            if text.endswith(';'):
                statement = []
                if keyword == 'DESIGN' and len(words) == 3:
                    layout['design'] = words[1]
                elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS'] and len(words) > 3 and words[3].isdigit():
                    layout['units'] = int(words[3])
        else:
            raise InputError(f'{path} line {number}: cannot parse "{text[:60]}"')

    if section is not None:
        raise InputError(f'{path}: {section} ends without END {section}')
    for required in ('COMPONENTS', 'NETS', 'END DESIGN'):
        if required not in seen:
            raise InputError(f'{path}: no {required}')
    if not layout['units']:
        raise InputError(f'{path}: no UNITS DISTANCE MICRONS')
    for keyword, table in (('COMPONENTS', components), ('NETS', nets)):
        if declared.get(keyword) != len(table):
            raise InputError(f'{path}: {keyword} declares {declared.get(keyword)} but holds {len(table)}')
    return layout


def read_netlist(path, top):
    try:
        with open(path) as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'cannot read netlist {path}: {error}')
    token = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d*\'[sS]?[bodhBODH][\w?]+|\d+|"[^"]*"|[^\s\w]', re.S)
    modules = {}
    instances = None
    statement = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if match is None:
            raise InputError(f'{path} line {text.count(chr(10), 0, position) + 1}: cannot read')
        position = match.end()
        word = match.group()
        if word[0].isspace() or word.startswith(('/*', '//')):
            continue
        if word == 'endmodule' and not statement:
            instances = None
            continue
        if word != ';':
            statement.append(word)
            continue
        if statement[0] == 'module':
            instances = modules[statement[1]] = []
        elif instances is None:
            raise InputError(f'{path} line {text.count(chr(10), 0, position) + 1}: statement outside a module')
        elif statement[0] not in NETLIST_DECLARATIONS:
            try:
                instances.extend(netlist_instances(statement))
            except ValueError as error:
                raise InputError(f'{path} line {text.count(chr(10), 0, position) + 1}: {error}')
        statement = []
    if instances is not None:
        raise InputError(f'{path}: ends inside a module')
    if statement:
        raise InputError(f'{path}: ends with "{" ".join(statement[:4])}" outside a statement')
    if top not in modules:
        raise InputError(f'{path}: no module {top}')

    names = {}

    def flatten(module, prefix, depth):
        if depth > 64:
            raise InputError(f'{path}: module hierarchy too deep at {prefix}')
        for cell, name in modules[module]:
            if cell in modules:
                flatten(cell, f'{prefix}{name}/', depth + 1)
            else:
                names[prefix + name] = cell

    flatten(top, '', 0)
    return names


def netlist_instances(words):
    found = []
    cell = words[0].lstrip('\\')
    index = 1
    if words[index:index + 2] == ['#', '(']:
        index = closing(words, index + 1) + 1
    while True:
        if index + 1 >= len(words) or words[index + 1] != '(':
            raise ValueError(f'cannot parse the instance of {cell}')
        found.append((cell, words[index].lstrip('\\')))
        index = closing(words, index + 1) + 1
        if index == len(words):
            return found
        if words[index] != ',':
            raise ValueError(f'cannot parse the instance of {cell}')
        index += 1


def closing(words, index):
    depth = 0
    for position in range(index, len(words)):
        depth += {'(': 1, ')': -1}.get(words[position], 0)
        if depth == 0:
            return position
    raise ValueError('unbalanced parentheses')


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, text=''):
        print(text)

    def fail(self, text):
        self.failures += 1
        print(f'  FAIL {text}')


def microns(value, units):
    return f'{value / units:.3f}'


def spare_names(plan):
    names = {}
    for group in range(1, plan['groups'] + 1):
        for kind, entry in plan['kinds'].items():
            for index in range(entry['count']):
                suffix = kind if kind in TIE_KINDS else f'{kind}{index}'
                name = f'spare_g{group:02d}_{suffix}'
                if name in names:
                    raise InputError(f'plan: kinds {names[name][1]} and {kind} both give the name {name}')
                names[name] = (group, kind)
    return names


def wanted_net(group, kind, entry, pin_direction):
    if kind in TIE_KINDS:
        return f'spare_g{group:02d}_{TIE_KINDS[kind][1]}' if pin_direction == 'OUTPUT' else None
    # a spare flop takes every input from tie-low whatever its tie, so that its clock and scan pins stay quiet
    tie = 'low' if entry['cell'].startswith(SEQUENTIAL_PREFIXES) else entry['tie']
    return f'spare_g{group:02d}_{TIE_NETS[tie]}' if pin_direction == 'INPUT' else None


def signal_pins(macro):
    return {pin: fields.get('DIRECTION', 'INOUT') for pin, fields in macro['pins'].items()
            if fields.get('USE') not in ('POWER', 'GROUND')}


def box(component, macros):
    master, x, y, orientation = component
    width, height = macros[master]['size']
    if orientation in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def check_count(report, plan, names, layout):
    components = layout['components']
    report.line('count')
    report.line(f'  {"kind":<8} {"cell":<22} {"plan":>6} {"found":>6}')
    found = defaultdict(int)
    for name, (group, kind) in names.items():
        if name in components:
            found[kind] += 1
    for kind, entry in plan['kinds'].items():
        report.line(f'  {kind:<8} {entry["cell"]:<22} {plan["groups"] * entry["count"]:>6} {found[kind]:>6}')
    for kind, entry in plan['kinds'].items():
        if found[kind] != plan['groups'] * entry['count']:
            report.fail(f'count: {found[kind]} {kind} cells, the plan has {plan["groups"] * entry["count"]}')

    for group in range(1, plan['groups'] + 1):
        members = [name for name, (number, kind) in names.items() if number == group]
        missing = [name for name in members if name not in components]
        if len(missing) == len(members):
            report.fail(f'group {group:02d}: missing, none of its {len(members)} cells is in the layout')
        elif missing:
            shown = ', '.join(missing[:4]) + (f' and {len(missing) - 4} more' if len(missing) > 4 else '')
            report.fail(f'group {group:02d}: incomplete, missing {shown}')

    for name, (group, kind) in names.items():
        if name not in components:
            continue
        master, x = components[name][:2]
        if master != plan['kinds'][kind]['cell']:
            report.fail(f'{name} is {master}, the plan has {plan["kinds"][kind]["cell"]}')
        if x is None:
            report.fail(f'{name} is not placed')
    strays = sorted(name for name in components if name.startswith('spare_') and name not in names)
    for name in strays:
        report.fail(f'{name} is not a spare of the plan')
    report.line(f'  groups {plan["groups"]}, spare cells in the layout {sum(found.values())}, others named spare_ {len(strays)}')


def check_share(report, plan, layout, macros):
    counts = defaultdict(int)
    for name, (master, x, y, orientation) in layout['components'].items():
        if x is None:
            continue
        kind = macros[master]['class']
        if not kind.startswith('CORE'):
            counts['macros'] += 1
        elif kind == 'CORE WELLTAP':
            counts['taps'] += 1
        elif kind == 'CORE SPACER':
            counts['fillers'] += 1
        elif name.startswith('spare_'):
            counts['spares'] += 1
        else:
            counts['others'] += 1
    low, high = plan['share']
    report.line('share')
    report.line(f'  spare cells {counts["spares"]}, other standard cells {counts["others"]}')
    report.line(f'  not counted: taps {counts["taps"]}, fillers and decaps {counts["fillers"]}, macros {counts["macros"]}')
    if counts['others'] == 0:
        report.fail('share: no standard cells other than spares are placed')
        return
    share = 100 * counts['spares'] / counts['others']
    total = 100 * counts['spares'] / (counts['others'] + counts['spares'])
    report.line(f'  share {share:.2f} % of the other cells, which the bound of {low:g} to {high:g} % applies to')
    report.line(f'  share {total:.2f} % with the spares in the denominator, not bounded')
    if not low <= share <= high:
        report.fail(f'share: {share:.2f} % is outside {low:g} to {high:g} %')


def check_reach(report, plan, names, layout, macros, netlist, units):
    components = layout['components']
    targets = []
    from_netlist = 0
    for name, component in components.items():
        master, x = component[:2]
        kind = macros[master]['class']
        if x is None or name.startswith('spare_') or not kind.startswith('CORE') or kind in NOT_TARGETS:
            continue
        in_netlist = name in netlist
        if in_netlist or master.startswith(SEQUENTIAL_PREFIXES):
            x0, y0, x1, y1 = box(component, macros)
            targets.append((x0 + x1, y0 + y1, name))
            from_netlist += in_netlist
    absent = sum(1 for name, cell in netlist.items()
                 if name not in components and cell in macros and macros[cell]['class'] == 'CORE')

    report.line('reach')
    report.line(f'  targets {len(targets)} ({from_netlist} from the netlist, {len(targets) - from_netlist} sequential cells only in the layout)')
    report.line(f'  netlist cells that the layout no longer holds {absent}, limit {plan["reach"]:g} um')
    if not targets:
        report.fail('reach: no targets in the layout')
        return

    # coordinates are doubled so that box centres stay integer
    limit = plan['reach'] * units * 2
    worst_overall = None
    for kind in plan['kinds']:
        spares = []
        for name, (group, spare_kind) in names.items():
            if spare_kind == kind and name in components and components[name][1] is not None:
                x0, y0, x1, y1 = box(components[name], macros)
                spares.append((x0 + x1, y0 + y1, name))
        spares.sort()
        if not spares:
            report.fail(f'reach: no {kind} spare is placed')
            continue
        # nearest spare, walking out from the target in x
        xs = [spare[0] for spare in spares]
        worst = (-1, None, None)
        for tx, ty, target in targets:
            best = None
            nearest = None
            right = bisect.bisect_left(xs, tx)
            left = right - 1
            while left >= 0 or right < len(spares):
                if right < len(spares) and (left < 0 or xs[right] - tx <= tx - xs[left]):
                    index, right = right, right + 1
                else:
                    index, left = left, left - 1
                if best is not None and abs(xs[index] - tx) >= best:
                    break
                distance = abs(xs[index] - tx) + abs(spares[index][1] - ty)
                if best is None or distance < best:
                    best, nearest = distance, spares[index][2]
            if best > worst[0]:
                worst = (best, (tx, ty, target), nearest)
        distance, (tx, ty, target), nearest = worst
        report.line(f'  {kind:<8} {distance / units / 2:8.3f} um  {target} at ({microns(tx / 2, units)}, '
                    f'{microns(ty / 2, units)}), nearest {nearest}')
        if distance > limit:
            report.fail(f'reach: {target} is {distance / units / 2:.3f} um from the nearest {kind} spare, limit {plan["reach"]:g} um')
        if worst_overall is None or distance > worst_overall[0]:
            worst_overall = (distance, kind, target, tx, ty)
    if worst_overall:
        distance, kind, target, tx, ty = worst_overall
        report.line(f'  worst {distance / units / 2:.3f} um to a {kind} spare from {target} at '
                    f'({microns(tx / 2, units)}, {microns(ty / 2, units)})')


def check_ties(report, plan, names, layout, macros):
    components = layout['components']
    nets = layout['nets']
    pins = layout['pins']
    report.line('ties')
    connected = defaultdict(list)
    for instance, pin in pins:
        if instance in names:
            connected[instance].append(pin)
    checked = 0
    elsewhere = []
    for name, (group, kind) in names.items():
        if name not in components:
            continue
        master = components[name][0]
        entry = plan['kinds'][kind]
        directions = signal_pins(macros[master])
        for pin, direction in directions.items():
            wanted = wanted_net(group, kind, entry, direction)
            on = pins.get((name, pin), [])
            checked += 1
            if wanted is None:
                if on:
                    elsewhere.append((name, pin, on))
                    report.fail(f'tie: {name} output {pin} is connected to {" ".join(on)}')
            elif not on:
                report.fail(f'tie: {name} {pin} is floating, it belongs on {wanted}')
            elif on != [wanted]:
                elsewhere.append((name, pin, on))
                report.fail(f'tie: {name} {pin} is on {" ".join(on)}, not on {wanted}')
        for pin in connected[name]:
            if pin not in directions:
                report.fail(f'tie: {name} pin {pin} is not a signal pin of {master}')

    tie_nets = {f'spare_g{group:02d}_{suffix}' for group in range(1, plan['groups'] + 1) for suffix in ('one', 'zero')}
    for net, members in nets.items():
        if net in tie_nets:
            for instance, pin in members:
                if instance not in names:
                    report.fail(f'tie: net {net} holds {instance} {pin}, which is not a spare of its group')
        elif net.startswith('spare_'):
            report.fail(f'tie: net {net} is not a tie net of the plan')
    clock = sum(1 for name, pin, on in elsewhere if any(layout['uses'].get(net) == 'CLOCK' for net in on))
    report.line(f'  spare pins checked {checked}, on nets other than their tie net {len(elsewhere)}, of these on clock nets {clock}')
    if checked and not elsewhere:
        report.line('  no spare pin is on any other net, so no spare is in a scan chain or on a clock net')


def check_padding(report, plan, names, layout, macros, sites):
    components = layout['components']
    padded = [name for name, (group, kind) in names.items()
              if name in components and components[name][1] is not None
              and len(signal_pins(macros[components[name][0]])) >= PADDED_PINS]
    report.line('padding')
    row = min(height for width, height in sites.values()) if sites else 0
    if padded and row <= 0:
        report.fail('padding: no SITE with a size in the LEF files')
        return

    rows = defaultdict(list)
    if padded:
        for name, component in components.items():
            master, x = component[:2]
            if x is None or macros[master]['class'] == 'CORE SPACER':
                continue
            x0, y0, x1, y1 = box(component, macros)
            for index in range(y0 // row, (y1 - 1) // row + 1):
                rows[index].append((x0, y0, x1, y1, name))

    clear = 0
    for name in padded:
        master = components[name][0]
        site = macros[master]['site']
        if site not in sites:
            report.fail(f'padding: no size of site {site} of {master}')
            continue
        step = sites[site][0]
        x0, y0, x1, y1 = box(components[name], macros)
        touching = []
        for side, left, right in (('left', x0 - step, x0), ('right', x1, x1 + step)):
            for index in range(y0 // row, (y1 - 1) // row + 1):
                for ox0, oy0, ox1, oy1, other in rows[index]:
                    if other != name and ox0 < right and ox1 > left and oy0 < y1 and oy1 > y0 \
                            and (side, other) not in touching:
                        touching.append((side, other))
        for side, other in touching:
            report.fail(f'padding: {other} is in the site on the {side} of {name}')
        clear += not touching
    masters = sorted({components[name][0] for name in padded})
    report.line(f'  spares with {PADDED_PINS} or more signal pins {len(padded)} ({" ".join(masters) or "none"}), '
                f'with a free site on both sides {clear}')


def verdict(report, level):
    if report.failures:
        report.line(f'SPARES FAIL {level}: {report.failures} failures')
        return 1
    report.line(f'SPARES PASS {level}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Check the spare-cell groups of a routed level against the spare plan.')
    parser.add_argument('--plan', required=True)
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', action='append', required=True)
    args = parser.parse_args()

    report = Report()
    report.line(f'spare cells of {args.level}')

    # inputs
    try:
        plan = read_plan(args.plan, args.level)
        names = spare_names(plan)
        layout = read_def(args.layout)
        units = layout['units']
        sites, macros = read_lefs(args.lef, units)
        netlist = read_netlist(args.netlist, args.level)
    except InputError as error:
        for message in str(error).splitlines():
            report.fail(message)
        return verdict(report, args.level)

    report.line(f'  plan {args.plan}: {len(plan["kinds"])} kinds, {plan["groups"]} groups, reach {plan["reach"]:g} um, '
                f'share {plan["share"][0]:g} to {plan["share"][1]:g} %')
    report.line(f'  layout {args.layout}: {len(layout["components"])} components, {len(layout["nets"])} nets')
    report.line(f'  netlist {args.netlist}: {len(netlist)} instances')
    # masters and design
    missing = defaultdict(list)
    for name, component in layout['components'].items():
        if component[0] not in macros:
            missing[component[0]].append(name)
    for master, instances in sorted(missing.items()):
        report.fail(f'no LEF defines {master} ({len(instances)} instances, such as {instances[0]})')
    if layout['design'] != args.level:
        report.fail(f'the layout is of design {layout["design"]}, not {args.level}')
    for kind, entry in plan['kinds'].items():
        if entry['cell'] not in macros:
            report.fail(f'plan: no LEF defines the {kind} cell {entry["cell"]}')
        elif kind in TIE_KINDS and macros[entry['cell']]['class'] != TIE_KINDS[kind][0]:
            report.fail(f'plan: the {kind} cell {entry["cell"]} is not of class {TIE_KINDS[kind][0]}')
    if report.failures:
        return verdict(report, args.level)

    # checks
    check_count(report, plan, names, layout)
    check_share(report, plan, layout, macros)
    check_reach(report, plan, names, layout, macros, netlist, units)
    check_ties(report, plan, names, layout, macros)
    check_padding(report, plan, names, layout, macros, sites)
    return verdict(report, args.level)


if __name__ == '__main__':
    sys.exit(main())
