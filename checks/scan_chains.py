#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from layout_files import ParseError, read_text, read_verilog

# cells a chain may pass through between two flip-flops, with their inversion
PASS_CELLS = [(re.compile(r'^(BUF|HB\d|CKBUF)'), 'A', 'Y', 0), (re.compile(r'^(INV|CKINV)'), 'A', 'Y', 1)]
SCAN_FLOP = re.compile(r'^SDF')


class Level:
    def __init__(self, module, modules):
        self.module = module
        self.loads = defaultdict(list)
        self.drivers = {}
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            alias[find(left)] = find(right)
        self.find = find

        for instance in module.instances:
            ports = modules[instance.master].ports if instance.master in modules else {}
            for pin, nets in instance.pins.items():
                if len(nets) == 1:
                    self.loads[find(nets[0])].append((instance, pin))
                    continue
                # A macro has no module here, so its bus is taken as declared [n-1:0], the order of a concatenation.
                direction, high, low = ports.get(pin, (None, len(nets) - 1, 0) if not ports else (None, None, None))
                if high is None or len(nets) != abs(high - low) + 1:
                    raise ParseError(f'{instance.name}: cannot split {pin} over {len(nets)} nets')
                step = -1 if high >= low else 1
                for bit, net in zip(range(high, low + step, step), nets):
                    self.loads[find(net)].append((instance, f'{pin}[{bit}]'))

    def pin_net(self, instance, pin):
        base, _, bit = pin.partition('[')
        nets = instance.pins.get(base) if bit else instance.pins.get(pin)
        if nets is None:
            return None
        if not bit:
            return self.find(nets[0])
        for net_pin in self.loads:
            for other, other_pin in self.loads[net_pin]:
                if other is instance and other_pin == pin:
                    return net_pin
        return None


def trace(level, chain, blocks, port_in, port_out):
    start = level.find(f'{port_in}[{chain}]')
    end = level.find(f'{port_out}[{chain}]')
    stages = []
    length = 0
    inversion = 0
    net = start
    visited = set()
    while True:
        if net == end and stages:
            return stages, length, inversion
        # Look through buffers and inverters for the one next stage, since a flip-flop output also feeds logic.
        found = []
        search = [(net, 0)]
        while search:
            current, parity = search.pop()
            if current == end and current != net:
                found.append(('end', None, current, parity))
            for instance, pin in level.loads.get(current, []):
                if SCAN_FLOP.match(instance.master) and pin == 'SI':
                    found.append(('flop', instance, None, parity))
                elif instance.master in blocks and pin.startswith(port_in + '['):
                    found.append(('block', instance, pin, parity))
                else:
                    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                        if pattern.match(instance.master) and pin == input_pin:
                            search.append((level.pin_net(instance, output_pin), parity ^ inverts))
        if net == end:
            found.append(('end', None, net, 0))
        if len(found) != 1:
            where = stages[-1] if stages else f'{port_in}[{chain}]'
            raise ParseError(f'chain {chain}: {len(found)} next stages after {where}')
        kind, instance, pin, parity = found[0]
        inversion ^= parity
        if kind == 'end':
            return stages, length, inversion
        if instance.name in visited:
            raise ParseError(f'chain {chain}: loop at {instance.name}')
        visited.add(instance.name)
        if kind == 'flop':
            if 'QN' in instance.pins:
                output = 'QN'
                inversion ^= 1
            elif 'Q' in instance.pins:
                output = 'Q'
            else:
                raise ParseError(f'chain {chain}: {instance.name} drives nothing')
            stages.append(instance.name)
            length += 1
            net = level.pin_net(instance, output)
        else:
            block_chain = int(pin[len(port_in) + 1:-1])
            block_length, block_inversion = blocks[instance.master][block_chain]
            stages.append(f'{instance.name} chain {block_chain}')
            length += block_length
            inversion ^= block_inversion
            net = level.pin_net(instance, f'{port_out}[{block_chain}]')
        if net is None:
            raise ParseError(f'chain {chain}: {stages[-1]} has no output net')


def read_report(path):
    chains = {}
    current = None
    for line in read_text(path).splitlines():
        match = re.match(r'chain\s+(\d+):', line)
        if match:
            current = int(match.group(1))
            chains[current] = []
        elif current is not None and line.startswith(' ') and line.strip() and not line.strip().startswith('to '):
            chains[current].append(line.strip().replace('\\', ''))
    if not chains:
        raise ParseError(f'{path}: no chain lines')
    return chains


def main():
    parser = argparse.ArgumentParser(description='trace the scan chains of a stitched netlist')
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--report', help="the layout's scan report, compared stage by stage")
    parser.add_argument('--block', action='append', default=[], help='a traced block as NAME=NETLIST:CHAINS')
    parser.add_argument('--output', required=True, help='chain, length and inversion, one chain a line')
    arguments = parser.parse_args()

    try:
        modules = read_verilog(arguments.netlist)
        blocks = {}
        for entry in arguments.block:
            name, rest = entry.split('=', 1)
            path, count = rest.rsplit(':', 1)
            block_modules = read_verilog(path)
            if name not in block_modules:
                raise ParseError(f'{path}: no module {name}')
            modules.update(block_modules)
            block_level = Level(block_modules[name], block_modules)
            blocks[name] = {}
            for chain in range(int(count)):
                stages, length, inversion = trace(block_level, chain, {}, 'scan_in', 'scan_out')
                blocks[name][chain] = (length, inversion)
                print(f'{name} chain {chain}: {length} flip-flops, {"inverting" if inversion else "true"}')
        if arguments.top not in modules:
            raise ParseError(f'{arguments.netlist}: no module {arguments.top}')
        level = Level(modules[arguments.top], modules)
        report = read_report(arguments.report) if arguments.report else None
        lines = []
        for chain in range(arguments.chains):
            stages, length, inversion = trace(level, chain, blocks, 'scan_in', 'scan_out')
            if length == 0:
                raise ParseError(f'chain {chain}: no flip-flop between scan_in[{chain}] and scan_out[{chain}]')
            print(f'{arguments.top} chain {chain}: {len(stages)} stages, {length} flip-flops, '
                  f'{"inverting" if inversion else "true"}')
            if report is not None:
                own = [stage for stage in stages if ' chain ' not in stage]
                copies = {stage.split(' chain ')[0] for stage in stages if ' chain ' in stage}
                listed = [name for name in report.get(chain, []) if name.split()[0] not in copies]
                if listed != own:
                    first = next((index for index, pair in enumerate(zip(listed, own)) if pair[0] != pair[1]),
                                 min(len(listed), len(own)))
                    raise ParseError(f'chain {chain}: the report lists {len(listed)} flip-flops and the netlist '
                                     f'has {len(own)}, first difference at stage {first}')
            lines.append(f'{chain} {length} {inversion}')
    except (ParseError, ValueError) as error:
        print(f'scan chains: FAIL, {error}')
        return 1

    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'scan chains: traced {arguments.chains} chains into {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
