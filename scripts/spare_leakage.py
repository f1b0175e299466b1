#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def read_cells(path, names):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
        name = match.group(1)
        if name not in names:
            continue
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        states = []
        for entry in re.finditer(r"leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*when : \"([^\"]*)\";", body):
            states.append((float(entry.group(1)), entry.group(2)))
        inputs = [pin for pin, pin_body in re.findall(r"\n\s*pin \((\w+)\) \{([^}]*)", body)
                  if re.search(r"direction : input;", pin_body)]
        cells[name] = (inputs, states)
    return cells


def leakage(states, inputs, level):
    total = 0.0
    for value, when in states:
        terms = [term.strip() for term in re.split(r"[*&]", when.strip("() "))]
        values = {term.lstrip("!"): not term.startswith("!") for term in terms}
        if all(values.get(pin, level) == level for pin in inputs if pin in values):
            total += value
    return total


def main():
    parser = argparse.ArgumentParser(description="Leakage of each cell with every input low and every input high.")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("cells", nargs="+")
    args = parser.parse_args()
    found = {}
    for path in args.lib:
        found.update(read_cells(path, set(args.cells)))
    missing = [cell for cell in args.cells if cell not in found]
    if missing:
        sys.exit(f"spare_leakage: not in the libraries: {' '.join(missing)}")
    print(f"{'cell':<28} {'inputs':<16} {'low':>10} {'high':>10}  tie")
    for cell in args.cells:
        inputs, states = found[cell]
        if not states or not inputs:
            sys.exit(f"spare_leakage: {cell} has no input pins or no state-dependent leakage")
        low, high = leakage(states, inputs, False), leakage(states, inputs, True)
        print(f"{cell:<28} {','.join(inputs):<16} {low:>10.1f} {high:>10.1f}  {'low' if low <= high else 'high'}")


if __name__ == "__main__":
    main()
