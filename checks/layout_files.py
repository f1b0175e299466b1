import gzip
import re
from dataclasses import dataclass, field


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    try:
        with opener(path, 'rt') as handle:
            return handle.read()
    except OSError as error:
        raise ParseError(f'{path}: {error.strerror or error}') from error


def plain_name(name):
    # Escaped Verilog names end at white space, and the database escapes brackets with a backslash.
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '')


# masters

PHYSICAL_ONLY = re.compile(r'^(FILLER|DECAP|TAPCELL)')
KIT_CELL = re.compile(r'_ASAP7_75t_(R|L|SL|SRAM)$')


def cell_kind(master, blocks=(), macros=()):
    if master in blocks:
        return 'block'
    if any(re.fullmatch(pattern, master) for pattern in macros):
        return 'macro'
    if KIT_CELL.search(master):
        return 'physical' if PHYSICAL_ONLY.match(master) else 'cell'
    return None


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r'^\s*(?:MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\1\b', text, re.M | re.S):
            match = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise ParseError(f'no MACRO sizes in {" ".join(paths)}')
    return sizes


# def

@dataclass
class Component:
    name: str
    master: str
    status: str = ''
    x: int = 0
    y: int = 0
    orient: str = 'N'


@dataclass
class Def:
    path: str
    design: str = ''
    dbu: int = 0
    die: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)
    blockages: list = field(default_factory=list)

    def um(self, value):
        return value / self.dbu


def section(text, name, path):
    match = re.search(rf'^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b', text, re.M | re.S)
    if not match:
        raise ParseError(f'{path}: no {name} section')
    return int(match.group(1)), match.group(2)


def read_def(path, need_rows=True):
    text = read_text(path)
    layout = Def(path)

    match = re.search(r'^\s*DESIGN\s+(\S+)\s*;', text, re.M)
    if not match:
        raise ParseError(f'{path}: no DESIGN line')
    layout.design = match.group(1)
    match = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    if not match:
        raise ParseError(f'{path}: no UNITS line')
    layout.dbu = int(match.group(1))
    match = re.search(r'^\s*DIEAREA\s+(.*?);', text, re.M | re.S)
    if not match:
        raise ParseError(f'{path}: no DIEAREA')
    layout.die = [(int(x), int(y)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', match.group(1))]
    if len(layout.die) < 2:
        raise ParseError(f'{path}: DIEAREA has {len(layout.die)} points')

    # rows: name site x y orient DO nx BY ny STEP sx sy
    for row in re.finditer(r'^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)'
                           r'(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;', text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout.rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x or 0), int(step_y or 0)))
    if need_rows and not layout.rows:
        raise ParseError(f'{path}: no ROW lines')

    count, body = section(text, 'COMPONENTS', path)
    for statement in body.split(';'):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != '-' or len(tokens) < 3:
            raise ParseError(f'{path}: unreadable component "{" ".join(tokens[:6])}"')
        component = Component(plain_name(tokens[1]), tokens[2])
        for index, token in enumerate(tokens):
            if token in ('PLACED', 'FIXED', 'COVER') and tokens[index + 1] == '(':
                component.status = token
                component.x = int(tokens[index + 2])
                component.y = int(tokens[index + 3])
                component.orient = tokens[index + 5]
        layout.components.append(component)
    if len(layout.components) != count:
        raise ParseError(f'{path}: COMPONENTS says {count}, read {len(layout.components)}')

    match = re.search(r'^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES\b', text, re.M | re.S)
    if match:
        for statement in match.group(1).split(';'):
            if re.match(r'\s*-\s*PLACEMENT\b', statement) and not re.search(r'\+\s*(SOFT|PARTIAL)\b', statement):
                points = [int(value) for value in re.findall(r'-?\d+', statement.split('RECT', 1)[-1])]
                if 'RECT' in statement and len(points) == 4:
                    layout.blockages.append(tuple(points))
    return layout


# verilog netlists

@dataclass
class Instance:
    name: str
    master: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


KEYWORDS = {'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1', 'tri', 'parameter',
            'localparam', 'specify', 'endspecify', 'timescale'}
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def split_connection(expression):
    expression = expression.strip()
    if expression.startswith('{') and expression.endswith('}'):
        parts = []
        depth = 0
        current = ''
        for character in expression[1:-1]:
            if character == ',' and depth == 0:
                parts.append(current)
                current = ''
                continue
            depth += character in '{('
            depth -= character in '})'
            current += character
        parts.append(current)
        return [part.strip() for part in parts]
    return [expression] if expression else []


def net_name(expression):
    expression = expression.strip()
    if re.fullmatch(r"\d*'[bB][01xXzZ]+|\d+", expression):
        return 'constant:' + expression
    match = re.fullmatch(r'(\\\S+)\s*(\[\d+\])?', expression)
    if match:
        return plain_name(match.group(1)) + (match.group(2) or '')
    match = re.fullmatch(r'([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?', expression)
    if match:
        return match.group(1) + (match.group(2) or '').replace(' ', '')
    raise ParseError(f'unreadable net "{expression}"')


def read_verilog(path):
    text = read_text(path)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'(?<!\\)//[^\n]*', ' ', text)
    text = re.sub(r'^\s*`[^\n]*', ' ', text, flags=re.M)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(' + IDENTIFIER + r')\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b',
                             text, re.S):
        module = Module(plain_name(match.group(1)))
        for statement in match.group(3).split(';'):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in ('input', 'output', 'inout'):
                width = re.search(r'\[\s*(\d+)\s*:\s*(\d+)\s*\]', statement)
                names = re.sub(r'^\s*(input|output|inout)\s*(wire|logic|reg)?\s*(\[[^\]]*\])?', '', statement)
                for name in names.split(','):
                    name = plain_name(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        module.ports[name] = (first, high, low)
                    else:
                        module.ports[name] = (first, None, None)
                continue
            if first == 'assign':
                left, right = statement[len('assign'):].split('=', 1)
                module.assigns.append((net_name(left), net_name(right)))
                continue
            if first in KEYWORDS:
                continue
            head = re.match(r'(' + IDENTIFIER + r')\s*(?:#\s*\(.*?\)\s*)?(' + IDENTIFIER + r')\s*\((.*)\)\s*$',
                            statement, re.S)
            if not head:
                raise ParseError(f'{path}: unreadable statement "{statement[:80]}"')
            pins = {}
            for pin, expression in re.findall(r'\.\s*(' + IDENTIFIER + r')\s*\(\s*(.*?)\s*\)\s*(?:,|$)',
                                              head.group(3), re.S):
                pins[plain_name(pin)] = split_connection(expression)
            module.instances.append(Instance(plain_name(head.group(2)), plain_name(head.group(1)), pins))
        modules[module.name] = module
    if not modules:
        raise ParseError(f'{path}: no module')
    return modules
