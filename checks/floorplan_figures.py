#!/usr/bin/env python3
import argparse
import sys

from layout_files import ParseError, cell_kind, lef_sizes, read_def


def box_of(component, size, dbu):
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if component.orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def row_boxes(layout, sizes):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sizes:
            raise ParseError(f'{layout.path}: no size of site {site}')
        width, height = (round(value * layout.dbu) for value in sizes[site])
        span_x = (count_x - 1) * step_x + width if count_x > 1 else width
        span_y = (count_y - 1) * step_y + height if count_y > 1 else height
        boxes.append((x, y, x + span_x, y + span_y))
    return boxes


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def subtract(intervals, cuts):
    pieces = list(intervals)
    for cut_low, cut_high in cuts:
        kept = []
        for low, high in pieces:
            if high <= cut_low or low >= cut_high:
                kept.append((low, high))
                continue
            if low < cut_low:
                kept.append((low, cut_low))
            if high > cut_high:
                kept.append((cut_high, high))
        pieces = kept
    return pieces


def union_area(rows, macros, blockages):
    # Rows under a hard placement blockage are not placeable, and macros count in full.
    edges = sorted({y for box in rows + macros for y in (box[1], box[3])})
    area = 0
    for bottom, top in zip(edges, edges[1:]):
        def spans(boxes):
            return [(box[0], box[2]) for box in boxes if box[1] <= bottom and box[3] >= top]
        placeable = subtract(spans(rows), spans(blockages))
        area += merged_length(placeable + spans(macros)) * (top - bottom)
    return area


def instance_areas(layout, sizes, blocks, macros):
    areas = {'cell': 0.0, 'physical': 0.0, 'macro': 0.0, 'block': 0.0, 'tap': 0.0}
    boxes = []
    for component in layout.components:
        kind = cell_kind(component.master, blocks, macros)
        if kind is None or component.master not in sizes:
            raise ParseError(f'{layout.path}: no size or kind of master {component.master}')
        width, height = sizes[component.master]
        if kind == 'physical' and component.master.startswith('TAPCELL'):
            kind = 'tap'
        areas[kind] += width * height
        if kind in ('macro', 'block'):
            boxes.append(box_of(component, sizes[component.master], layout.dbu))
    return areas, boxes


def main():
    parser = argparse.ArgumentParser(description='slice and top utilization, and the channels between slices')
    parser.add_argument('--slice-def', required=True, help='routed slice')
    parser.add_argument('--slice-sized-def', required=True,
                        help='slice with the cells, taps and SRAMs of the scan netlist, before placement')
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--lef', action='append', required=True, help='technology and cell LEF files')
    parser.add_argument('--block', default='rop_slice')
    parser.add_argument('--macro', action='append', default=['fakeram.*'])
    parser.add_argument('--utilization', type=float, default=50.0)
    parser.add_argument('--grid', type=float, default=0.768, help='outline grid in um')
    parser.add_argument('--max-channel', type=float, default=12.0)
    arguments = parser.parse_args()

    failed = False
    try:
        sizes = lef_sizes(arguments.lef)
        slice_layout = read_def(arguments.slice_def)
        sized_layout = read_def(arguments.slice_sized_def)
        top_layout = read_def(arguments.top_def)
        for path, layout in ((arguments.slice_def, slice_layout), (arguments.slice_sized_def, sized_layout)):
            if layout.design != arguments.block:
                raise ParseError(f'{path} holds {layout.design}, not {arguments.block}')
        if sized_layout.die != slice_layout.die:
            raise ParseError(f'{arguments.slice_sized_def} and {arguments.slice_def} have different outlines')
        (x0, y0), (x1, y1) = slice_layout.die[0], slice_layout.die[-1]
        sizes[arguments.block] = (slice_layout.um(x1 - x0), slice_layout.um(y1 - y0))

        # The slice keeps the height of its SRAM columns, so its width is what the
        # utilization sets. The outline is sized right if the target lies between the
        # figures of a core one grid step wider and one narrower.
        for stage, layout in (('sized', sized_layout), ('routed', slice_layout)):
            areas, macro_boxes = instance_areas(layout, sizes, (), arguments.macro)
            rows = row_boxes(layout, sizes)
            core = [min(box[0] for box in rows + macro_boxes), min(box[1] for box in rows + macro_boxes),
                    max(box[2] for box in rows + macro_boxes), max(box[3] for box in rows + macro_boxes)]
            width, height = layout.um(core[2] - core[0]), layout.um(core[3] - core[1])
            used = areas['cell'] + areas['tap'] + areas['macro']
            utilization = 100.0 * used / (width * height)
            print(f'slice {stage}: core {width:.3f} x {height:.3f} um, {width * height:.1f} um2, cells {areas["cell"]:.1f} um2, '
                  f'taps {areas["tap"]:.1f} um2, macros {areas["macro"]:.1f} um2')
            if stage == 'sized':
                wider = 100.0 * used / ((width + arguments.grid) * height)
                narrower = 100.0 * used / ((width - arguments.grid) * height)
                verdict = 'pass' if wider <= arguments.utilization <= narrower else 'FAIL'
                failed |= verdict == 'FAIL'
                print(f'slice utilization {utilization:.1f}% at the scan netlist ({verdict}, {arguments.utilization:g}% '
                      f'must lie between {wider:.1f}% one {arguments.grid:g} um step wider and {narrower:.1f}% one narrower)')
            else:
                print(f'slice utilization {utilization:.1f}% routed (reported only)')

        # top: the L's rows and the macros on it
        areas, boxes = instance_areas(top_layout, sizes, (arguments.block,), arguments.macro)
        rows = row_boxes(top_layout, sizes)
        placeable = union_area(rows, boxes, top_layout.blockages) / top_layout.dbu ** 2
        used = areas['cell'] + areas['tap'] + areas['macro'] + areas['block']
        own = areas['cell'] + areas['tap'] + areas['macro']
        print(f'top rows and macros {placeable:.1f} um2, of which slices {areas["block"]:.1f} um2')
        print(f'top utilization {100.0 * used / placeable:.1f}% with the slices, '
              f'{100.0 * own / (placeable - areas["block"]):.1f}% of the area outside them (reported only)')

        # channels between neighbouring slices
        slices = sorted((component.name, box_of(component, sizes[arguments.block], top_layout.dbu))
                        for component in top_layout.components if component.master == arguments.block)
        if len(slices) < 2:
            raise ParseError(f'{arguments.top_def} has {len(slices)} instances of {arguments.block}')
        channels = 0
        for name, box in slices:
            for axis, label in ((0, 'east'), (1, 'north')):
                other = 1 - axis
                facing = [(neighbour[axis] - box[axis + 2], neighbour_name) for neighbour_name, neighbour in slices
                          if neighbour_name != name and neighbour[axis] >= box[axis]
                          and min(box[other + 2], neighbour[other + 2]) > max(box[other], neighbour[other])]
                if not facing:
                    continue
                gap, neighbour_name = min(facing)
                width = top_layout.um(gap)
                channels += 1
                verdict = 'pass' if 0 <= width <= arguments.max_channel else 'FAIL'
                failed |= verdict == 'FAIL'
                print(f'channel {name} {label} to {neighbour_name}: {width:.3f} um ({verdict})')
        if channels == 0:
            raise ParseError('no two slices face each other')
        print(f'{channels} channels, at most {arguments.max_channel:g} um each')
    except ParseError as error:
        print(f'floorplan: FAIL, {error}')
        return 1

    print(f'floorplan: {"FAIL" if failed else "pass"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
