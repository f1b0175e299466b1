#!/usr/bin/env python3
import argparse
import re
import sys

DESIGN = re.compile(r'design: (\S+)')
CHAIN = re.compile(r'chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flip-flops, (inverting|non-inverting)')
COPY = re.compile(r'  (\S+) (\S+) chain (\d+), (\d+) flip-flops')
REGISTER = re.compile(r'  (\S+)')
OFF_CHAIN = re.compile(r'not on a chain: (\d+) flip-flops')
SHIFT_CHAIN = re.compile(r'chain (\d+): (\d+) flip-flops, (\d+) bits compared')


class InputError(Exception):
    pass


def read_lines(path, kind):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'cannot read {kind} {path}: {error}')


def read_description(path):
    design = None
    chains = {}
    copies = {}
    off_chain = None
    off_listed = 0
    current = None
    seen = set()
    for number, line in enumerate(read_lines(path, 'scan chain description'), 1):
        where = f'{path} line {number}'
        if design is None:
            match = DESIGN.fullmatch(line)
            if not match:
                raise InputError(f'{where}: the file does not begin with its design line')
            design = match.group(1)
            continue

        match = CHAIN.fullmatch(line)
        if match:
            chain, port_in, port_out, length = (int(value) for value in match.groups()[:4])
            if off_chain is not None:
                raise InputError(f'{where}: chain {chain} follows the list of flip-flops on no chain')
            if port_in != chain or port_out != chain:
                raise InputError(f'{where}: chain {chain} runs from scan_in[{port_in}] to scan_out[{port_out}]')
            if chain in chains:
                raise InputError(f'{where}: chain {chain} given twice')
            chains[chain] = {'length': length, 'counted': 0, 'polarity': match.group(5)}
            current = chain
            continue

        match = OFF_CHAIN.fullmatch(line)
        if match:
            off_chain = int(match.group(1))
            current = None
            continue

        copy = COPY.fullmatch(line)
        register = REGISTER.fullmatch(line)
        if copy and current is not None:
            instance, master, chain, length = copy.group(1), copy.group(2), int(copy.group(3)), int(copy.group(4))
            name = f'{instance} chain {chain}'
            if name in seen:
                raise InputError(f'{where}: {name} listed twice')
            seen.add(name)
            copies.setdefault(master, []).append((number, instance, chain, length))
            chains[current]['counted'] += length
        elif register and current is not None:
            if register.group(1) in seen:
                raise InputError(f'{where}: {register.group(1)} listed twice')
            seen.add(register.group(1))
            chains[current]['counted'] += 1
        elif register and off_chain is not None:
            off_listed += 1
        else:
            raise InputError(f'{where}: cannot parse "{line[:60]}"')

    if design is None:
        raise InputError(f'{path}: empty file')
    if not chains:
        raise InputError(f'{path}: no chain')
    if off_chain is None:
        raise InputError(f'{path}: no count of flip-flops on no chain, the file is cut short')
    if off_listed != off_chain:
        raise InputError(f'{path}: {off_chain} flip-flops on no chain declared, {off_listed} listed')
    for chain, entry in sorted(chains.items()):
        if entry['counted'] != entry['length']:
            raise InputError(f'{path}: chain {chain} declares {entry["length"]} flip-flops '
                             f'and its stages hold {entry["counted"]}')
    return design, chains, copies


def read_shift_log(path):
    lengths = {}
    passed = False
    for number, line in enumerate(read_lines(path, 'scan shift log'), 1):
        match = SHIFT_CHAIN.fullmatch(line.strip())
        if match:
            chain = int(match.group(1))
            if chain in lengths:
                raise InputError(f'{path} line {number}: chain {chain} given twice')
            lengths[chain] = int(match.group(2))
        elif line.startswith('chain '):
            raise InputError(f'{path} line {number}: cannot parse "{line[:60]}"')
        elif line.strip() == 'SCAN SHIFT PASS':
            passed = True
    if not lengths:
        raise InputError(f'{path}: no chain lines, the scan shift simulation did not run to its end')
    if not passed:
        raise InputError(f'{path}: no SCAN SHIFT PASS line')
    return lengths


def main():
    parser = argparse.ArgumentParser(description='check a scan chain description against the scan shift simulation')
    parser.add_argument('description')
    parser.add_argument('--log', required=True, help='log of the scan shift simulation of the same level')
    parser.add_argument('--block', action='append', default=[], help='description of a hardened block, as NAME=FILE')
    arguments = parser.parse_args()

    try:
        design, chains, copies = read_description(arguments.description)
        for entry in arguments.block:
            name, separator, path = entry.partition('=')
            if not separator:
                raise InputError(f'--block {entry} is not NAME=FILE')
            block_design, block_chains, _ = read_description(path)
            if block_design != name:
                raise InputError(f'{path} describes {block_design}, not {name}')
            for number, instance, chain, length in copies.pop(name, []):
                if chain not in block_chains or block_chains[chain]['length'] != length:
                    described = block_chains[chain]['length'] if chain in block_chains else 'no'
                    raise InputError(f'{arguments.description} line {number}: {instance} {name} chain {chain} has '
                                     f'{length} flip-flops, and the description of {name} gives {described}')
        if copies:
            raise InputError(f'{arguments.description}: no description given of {", ".join(sorted(copies))}')
        flushed = read_shift_log(arguments.log)
    except InputError as error:
        print(f'scan description: FAIL, {error}')
        return 1

    failures = []
    for chain in sorted(set(chains) | set(flushed)):
        described = chains[chain]['length'] if chain in chains else None
        shifted = flushed.get(chain)
        print(f'  chain {chain}: {"not" if described is None else described} described, '
              f'{"not" if shifted is None else shifted} flushed')
        if described is None:
            failures.append(f'chain {chain} was flushed but is not described')
        elif shifted is None:
            failures.append(f'chain {chain} is described but was not flushed')
        elif described != shifted:
            failures.append(f'chain {chain} has {described} flip-flops and the scan shift flushed {shifted}')
    if failures:
        print(f'scan description: FAIL {design}, ' + '; '.join(failures))
        return 1
    total = sum(entry['length'] for entry in chains.values())
    print(f'scan description: PASS {design}, {len(chains)} chains, {total} flip-flops as flushed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
