#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

# The top's window grid is that of the coverage script: 46 columns and 54 rows
# over the die. A spare cell counts in the window of its centre.
COLUMNS, ROWS = 46, 54
CELL_CENTRE = (0.5, 0.135)


def groups(path):
    found = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == 'placed':
            match = re.match(r'spare_g(\d+)_', words[1])
            if not match or len(words) < 6:
                sys.exit(f'spare_windows: {path}: unparsed line: {line.strip()}')
            found.setdefault(int(match.group(1)), []).append((float(words[4]), float(words[5])))
    if not found:
        sys.exit(f'spare_windows: {path}: no placed spare')
    return found


def main():
    parser = argparse.ArgumentParser(description='spare groups of the top and of each slice copy in judged DRC windows')
    parser.add_argument('--def', dest='top_def', required=True)
    parser.add_argument('--spares', required=True, help="the top's spare report")
    parser.add_argument('--slice-spares', required=True)
    parser.add_argument('--slice-lef', required=True)
    parser.add_argument('runs', nargs='+')
    arguments = parser.parse_args()

    coverage = subprocess.run([sys.executable, 'scripts/drc_coverage.py', *arguments.runs, '--unjudged', '--ignore-dates'],
                              capture_output=True, text=True)
    listed = re.search(r'not judged over the die\s+(\d+): (.*)', coverage.stdout)
    if coverage.returncode != 0 or not listed:
        sys.exit(f'spare_windows: the coverage script failed: {coverage.stderr.strip() or coverage.stdout[-200:]}')
    unjudged = {tuple(map(int, pair)) for pair in re.findall(r'\((\d+),(\d+)\)', listed.group(2))}
    if len(unjudged) != int(listed.group(1)):
        sys.exit('spare_windows: the list of unjudged windows is incomplete')

    text = open(arguments.top_def).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    points = re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.search(r'DIEAREA(.*?);', text, re.S).group(1))
    width = max(int(x) for x, _ in points) / units / COLUMNS
    height = max(int(y) for _, y in points) / units / ROWS

    def windows(cells, place=lambda x, y: (x, y)):
        return {(int(x // width), int(y // height)) for x, y in
                (place(cx + CELL_CENTRE[0], cy + CELL_CENTRE[1]) for cx, cy in cells)}

    whole, part, none = [], [], []
    for number, cells in sorted(groups(arguments.spares).items()):
        missed = windows(cells) & unjudged
        (whole if not missed else none if missed == windows(cells) else part).append(number)
    print(f'top: {len(whole)} groups wholly in judged windows, in part: {part or "none"}, in none: {none or "none"}')

    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(arguments.slice_lef).read())
    slice_width, slice_height = float(size.group(1)), float(size.group(2))
    copies = re.findall(r'-\s+(u_slice\d+)\s+rop_slice\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', text)
    if len(copies) != 8:
        sys.exit(f'spare_windows: {len(copies)} slice copies in the DEF, not 8')
    flips = {'N': (False, False), 'FN': (True, False), 'FS': (False, True), 'S': (True, True)}
    judged = {}
    slice_groups = groups(arguments.slice_spares)
    for name, x, y, orient in copies:
        if orient not in flips:
            sys.exit(f'spare_windows: {name} has orientation {orient}')
        mirror_x, mirror_y = flips[orient]
        x0, y0 = int(x) / units, int(y) / units

        def place(px, py):
            return (x0 + (slice_width - px if mirror_x else px), y0 + (slice_height - py if mirror_y else py))
        for number, cells in slice_groups.items():
            if not windows(cells, place) & unjudged:
                judged.setdefault(number, []).append(name)
    for number in sorted(slice_groups):
        print(f'slice group {number}: wholly in judged top windows in {", ".join(judged.get(number, [])) or "no copy"}')


if __name__ == '__main__':
    main()
