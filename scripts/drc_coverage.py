#!/usr/bin/env python3
import argparse
import array
import hashlib
import json
import math
import re
import struct
import sys
from pathlib import Path

WINDOW_UM = 10
MARGIN_UM = 0.6
DIE_LAYER = 235
TOUCH_UM = 0.0003
TAP_UM = 1.0
TAP_SHAPES = 200

BOUNDARY, LAYER, XY, UNITS = 0x08, 0x0D, 0x10, 0x03
BGNLIB, ENDLIB, BGNSTR = 0x01, 0x04, 0x05


class Unread(Exception):
    pass


def real8(raw):
    value = int.from_bytes(raw, "big")
    mantissa = (value & ((1 << 56) - 1)) / (1 << 56)
    sign = -1 if value >> 63 else 1
    return sign * mantissa * 16.0 ** (((value >> 56) & 0x7F) - 64)


def read_clip(path):
    data = path.read_bytes()
    boxes, outlines, scale, layer, inside = [], [], None, None, False
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        if kind == UNITS:
            scale = real8(data[position + 12:position + 20]) * 1e6
        elif kind == BOUNDARY:
            inside = True
        elif kind == LAYER:
            layer = struct.unpack_from(">h", data, position + 4)[0]
        elif kind == XY and inside:
            points = array.array("i")
            points.frombytes(data[position + 4:position + length])
            if sys.byteorder == "little":
                points.byteswap()
            xs, ys = points[0::2], points[1::2]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
            if layer == DIE_LAYER:
                outlines.append(list(zip(xs, ys)))
            inside = False
        position += length
    if scale is None or not boxes:
        raise Unread(f"{path}: no units or no shapes")
    if not outlines:
        raise Unread(f"{path}: no die area on layer {DIE_LAYER}")
    # the clip holds the die area of every slice near the window as well; the top's own encloses them all
    die = max(outlines, key=lambda points: (max(x for x, _ in points) - min(x for x, _ in points))
              * (max(y for _, y in points) - min(y for _, y in points)))
    boxes = [tuple(value * scale for value in box) for box in boxes]
    return boxes, [(x * scale, y * scale) for x, y in die]


class Grid:
    def __init__(self, die):
        self.die = die
        xs, ys = [x for x, _ in die], [y for _, y in die]
        self.left, self.bottom, self.right, self.top = min(xs), min(ys), max(xs), max(ys)
        self.columns = math.ceil((self.right - self.left) / WINDOW_UM)
        self.rows = math.ceil((self.top - self.bottom) / WINDOW_UM)
        self.width = (self.right - self.left) / self.columns
        self.height = (self.top - self.bottom) / self.rows

    def box(self, column, row):
        return (self.left + column * self.width, self.bottom + row * self.height,
                self.left + (column + 1) * self.width, self.bottom + (row + 1) * self.height)

    def span(self, low, high, origin, pitch, count):
        # windows whose zone touches [low, high] along one axis
        first = math.ceil((low - MARGIN_UM - TOUCH_UM - origin) / pitch - 1)
        last = math.floor((high + MARGIN_UM + TOUCH_UM - origin) / pitch)
        return max(0, first), min(count - 1, last)

    def touches(self, box, column, row):
        left, bottom, right, top = self.box(column, row)
        margin = MARGIN_UM + TOUCH_UM
        return (box[0] <= right + margin and box[2] >= left - margin
                and box[1] <= top + margin and box[3] >= bottom - margin)

    def over_die(self, column, row):
        return clipped_area(self.die, self.box(column, row)) > 1e-6


def clipped_area(polygon, box):
    left, bottom, right, top = box
    edges = [(lambda p: p[0] >= left, lambda a, b: cut_x(a, b, left)),
             (lambda p: p[0] <= right, lambda a, b: cut_x(a, b, right)),
             (lambda p: p[1] >= bottom, lambda a, b: cut_y(a, b, bottom)),
             (lambda p: p[1] <= top, lambda a, b: cut_y(a, b, top))]
    points = polygon[:-1] if polygon[0] == polygon[-1] else polygon
    for keep, cut in edges:
        kept = []
        for index, point in enumerate(points):
            previous = points[index - 1]
            if keep(point):
                if not keep(previous):
                    kept.append(cut(previous, point))
                kept.append(point)
            elif keep(previous):
                kept.append(cut(previous, point))
        points = kept
        if not points:
            return 0.0
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def cut_x(a, b, x):
    return (x, a[1] + (b[1] - a[1]) * (x - a[0]) / (b[0] - a[0]))


def cut_y(a, b, y):
    return (a[0] + (b[0] - a[0]) * (y - a[1]) / (b[1] - a[1]), y)


def compact(boxes):
    if not boxes:
        return True
    return (max(box[2] for box in boxes) - min(box[0] for box in boxes) <= TAP_UM
            and max(box[3] for box in boxes) - min(box[1] for box in boxes) <= TAP_UM)


def place(boxes, grid):
    # the cut adds the nearest tap cell even where it lies outside the zone, so a
    # clip is placed only where one window alone has every shape but a tap-sized
    # cluster touching its zone; other clips are not counted
    local = [box for box in boxes
             if not (box[0] <= grid.left + TOUCH_UM and box[2] >= grid.right - TOUCH_UM
                     and box[1] <= grid.bottom + TOUCH_UM and box[3] >= grid.top - TOUCH_UM)]
    if compact(local):
        return None, "holds only the nearest tap cell"
    votes = [[0] * (grid.rows + 1) for _ in range(grid.columns + 1)]
    for left, bottom, right, top in local:
        first_column, last_column = grid.span(left, right, grid.left, grid.width, grid.columns)
        first_row, last_row = grid.span(bottom, top, grid.bottom, grid.height, grid.rows)
        if first_column > last_column or first_row > last_row:
            continue
        votes[first_column][first_row] += 1
        votes[last_column + 1][first_row] -= 1
        votes[first_column][last_row + 1] -= 1
        votes[last_column + 1][last_row + 1] += 1
    for column in range(grid.columns + 1):
        for row in range(grid.rows + 1):
            votes[column][row] += ((votes[column - 1][row] if column else 0) + (votes[column][row - 1] if row else 0)
                                   - (votes[column - 1][row - 1] if column and row else 0))

    fits = []
    for column in range(grid.columns):
        for row in range(grid.rows):
            if votes[column][row] < len(local) - TAP_SHAPES:
                continue
            inside = [box for box in local if grid.touches(box, column, row)]
            outside = [box for box in local if not grid.touches(box, column, row)]
            if compact(outside) and not compact(inside):
                fits.append((column, row))
    if len(fits) != 1:
        return None, "fits " + (" or ".join(f"{column},{row}" for column, row in fits) or "no window")
    return fits[0], None


def read_windows_file(path):
    die, placed, unplaced = None, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "die" and len(words) >= 7 and len(words) % 2 == 1:
            values = [float(word) for word in words[1:]]
            die = list(zip(values[0::2], values[1::2]))
        elif len(words) >= 3 and words[1] == "-":
            unplaced[words[0]] = " ".join(words[2:])
        elif len(words) == 7:
            placed[words[0]] = (int(words[1]), int(words[2]))
        else:
            raise Unread(f"{path}:{number}: unparsed line: {line}")
    if die is None:
        raise Unread(f"{path}: no die line")
    return die, placed, unplaced


def undated_digest(path):
    data = bytearray(path.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            raise Unread(f"{path}: GDS record of {length} bytes at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == ENDLIB:
            break
    else:
        raise Unread(f"{path}: no ENDLIB record")
    return hashlib.sha256(data).hexdigest()


# A rebuilt GDS differs from the one before only in the dates of its library
# and cells. The file that a run judged is found under the checkout that holds
# the run's folder (build/signoff/NAME) and must still have the digest that
# the run recorded.
def judged_layout(folder, inputs):
    root = folder.absolute().parents[2]
    digests = []
    for name, digest in sorted(inputs.items()):
        path = root / name
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            raise Unread(f"{folder}: {path} is no longer the GDS that the run judged")
        digests.append(undated_digest(path))
    return digests


def read_run(folder, ignore_dates=False):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Unread(f"{folder}: no report.json")
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise Unread(f"{folder}: the report holds no drc check")
    items = {item["name"]: item for item in drc.get("items", [])}
    if "deck" not in items or drc.get("status") not in ("pass", "fail"):
        raise Unread(f"{folder}: the deck did not run (drc status {drc.get('status')})")
    counts = [re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise Unread(f"{folder}: the report gives no count of the windows judged")
    judged, total = (int(value) for value in counts[0].groups())

    clips = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    listing = folder / "drc" / "windows.txt"
    if clips:
        die, placed, unplaced = None, {}, {}
        for clip in clips:
            boxes, clip_die = read_clip(clip)
            if die is None:
                die, grid = clip_die, Grid(clip_die)
            elif clip_die != die:
                raise Unread(f"{clip}: another die area than the run's other clips")
            where, reason = place(boxes, grid)
            if where is None:
                unplaced[clip.stem] = reason
            else:
                placed[clip.stem] = where
    elif listing.is_file():
        die, placed, unplaced = read_windows_file(listing)
    else:
        raise Unread(f"{folder}: no window list (neither drc/window*.gds nor drc/windows.txt)")

    grid = Grid(die)
    if len(placed) + len(unplaced) != judged:
        raise Unread(f"{folder}: {len(placed) + len(unplaced)} windows listed, the report says {judged}")
    if grid.columns * grid.rows != total:
        raise Unread(f"{folder}: the die area gives {grid.columns * grid.rows} windows, the report says {total}")
    if not placed:
        raise Unread(f"{folder}: no clip could be placed in a window")
    if len(set(placed.values())) != len(placed):
        raise Unread(f"{folder}: two clips placed in one window")

    rules = sorted(name.split("/", 1)[1] for name, item in items.items()
                   if name.startswith("rule/") and item["status"] != "pass")
    violations = folder / "drc" / "violations.txt"
    if not violations.is_file():
        raise Unread(f"{folder}: no drc/violations.txt")
    markers = []
    for line in violations.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            raise Unread(f"{violations}: unparsed line: {line}")
        if words[0] in rules:
            markers.append((words[0], *map(float, words[1:])))
    figures = drc.get("figures", {})
    judged_markers = figures.get("drc_violations", {}).get("value")
    if judged_markers is None or judged_markers != len(markers):
        raise Unread(f"{folder}: {len(markers)} markers of judged rules, the report says {judged_markers}")
    inputs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}
    gds = judged_layout(folder, inputs) if ignore_dates and inputs else sorted(inputs.values())
    stock = figures.get("drc_stock_markers", {}).get("value")
    if not gds or stock is None:
        raise Unread(f"{folder}: the report gives no GDS digest or no count of stock markers")
    return {"folder": folder, "level": report["top"], "verdict": report.get("verdict") or "none", "status": drc["status"],
            "judged": judged, "total": total, "die": die, "grid": grid, "placed": placed, "unplaced": unplaced,
            "markers": markers, "stock": stock, "gds": gds}


def save(run, target):
    folder = target / run["folder"].resolve().name
    (folder / "drc").mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_bytes((run["folder"] / "report.json").read_bytes())
    grid = run["grid"]
    lines = ["die " + " ".join(f"{value:g}" for point in run["die"] for value in point)]
    for clip, (column, row) in sorted(run["placed"].items(), key=lambda entry: int(re.sub(r"\D", "", entry[0]))):
        lines.append(f"{clip} {column} {row} " + " ".join(f"{value:.4f}" for value in grid.box(column, row)))
    lines += [f"{clip} - {reason}" for clip, reason in run["unplaced"].items()]
    (folder / "drc" / "windows.txt").write_text("\n".join(lines) + "\n")
    (folder / "drc" / "violations.txt").write_text("".join(" ".join(map(str, marker)) + "\n" for marker in run["markers"]))


def draw(grid, judged):
    lines = []
    for row in reversed(range(grid.rows)):
        lines.append("".join("#" if (column, row) in judged else "." if grid.over_die(column, row) else " "
                             for column in range(grid.columns)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Windows judged by the sampled DRC over several runs.")
    parser.add_argument("runs", nargs="+", type=Path, help="run folders (the --out of each signoff run)")
    parser.add_argument("--save", type=Path, help="copy each run's report, window list and judged markers here")
    parser.add_argument("--map", action="store_true", help="draw each level's windows: # judged, . not judged")
    parser.add_argument("--unjudged", action="store_true", help="list the windows over the die that no run judged")
    parser.add_argument("--ignore-dates", action="store_true",
                        help="compare the judged GDS files with their dates cleared, which needs the files themselves")
    args = parser.parse_args()

    try:
        runs = [read_run(folder, args.ignore_dates) for folder in args.runs]
    except (Unread, OSError, ValueError, KeyError) as error:
        sys.exit(f"drc_coverage: {error}")

    levels = {}
    for run in runs:
        levels.setdefault(run["level"], []).append(run)
    failed = False
    for level, group in levels.items():
        if len({tuple(run["gds"]) for run in group}) != 1 or len({run["total"] for run in group}) != 1:
            print(f"drc_coverage: the runs of {level} judged different layouts", file=sys.stderr)
            failed = True
            continue
        grid = group[0]["grid"]
        over = {(column, row) for column in range(grid.columns) for row in range(grid.rows) if grid.over_die(column, row)}
        judged = {where for run in group for where in run["placed"].values()}

        label = "gds sha256, dates cleared" if args.ignore_dates else "gds sha256"
        print(f"{level}  {label} {', '.join(group[0]['gds']) or 'not given'}")
        print(f"  {'run':<24} {'verdict':<8} {'drc':<5} {'judged':>6} {'placed':>6} {'unplaced':>8} {'new':>4} "
              f"{'markers':>7} {'stock':>7}")
        seen = set()
        for run in group:
            here = set(run["placed"].values())
            print(f"  {str(run['folder']):<24} {run['verdict']:<8} {run['status']:<5} {run['judged']:>6} {len(here):>6} "
                  f"{len(run['unplaced']):>8} {len(here - seen):>4} {len(run['markers']):>7} {run['stock']:>7}")
            seen |= here
        total = group[0]["total"]
        print(f"  runs read                 {len(group)}")
        print(f"  distinct windows judged   {len(judged)} of {total} ({100 * len(judged) / total:.1f}%)")
        print(f"  windows over the die      {len(judged & over)} of {len(over)} ({100 * len(judged & over) / len(over):.1f}%)")
        reasons = [reason for run in group for reason in run["unplaced"].values()]
        taps = sum(reason.startswith("holds only") for reason in reasons)
        print(f"  clips not placed          {len(reasons)} ({taps} hold only the nearest tap cell, "
              f"{len(reasons) - taps} fit no single window)")
        markers = [(str(run["folder"]), marker) for run in group for marker in run["markers"]]
        print(f"  markers of judged rules   {len(markers)}")
        for name, (rule, *box) in markers:
            column = min(grid.columns - 1, int((box[0] - grid.left) / grid.width))
            row = min(grid.rows - 1, int((box[1] - grid.bottom) / grid.height))
            print(f"    {name}: {rule} at {' '.join(f'{value:g}' for value in box)} (column {column}, row {row})")
        if args.unjudged:
            missing = sorted(over - judged)
            print(f"  not judged over the die   {len(missing)}: "
                  + ", ".join(f"({column},{row})" for column, row in missing))
        if args.map:
            print("\n".join("    " + line for line in draw(grid, judged)))
        print()

    if args.save:
        names = [run["folder"].resolve().name for run in runs]
        if len(set(names)) != len(names):
            sys.exit("drc_coverage: two run folders of one name can't be saved side by side")
        for run in runs:
            save(run, args.save)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
