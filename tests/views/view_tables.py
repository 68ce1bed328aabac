"""Write the tables of the integration notes from the committed hand-off views.

Reads views/ray_engine.lef, the late and early Liberty views and the clock
arrival files of both corners, and writes doc/view_tables.rst: the pin map by
edge with coordinates, the supply pins, the clock pins' insertion delays, and
the port arcs by group at a 5 fF load. `make check-top` regenerates the file
and fails when the committed copy differs.

    python3 tests/views/view_tables.py --views views --out doc/view_tables.rst
"""

import argparse
import re
import sys

LOAD_FF = 5.0
CORNERS = ('SS', 'FF')


def read_lef(path):
    size = None
    pins = {}
    current = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split('#', 1)[0].strip()
            match = re.match(r'SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', line)
            if match and current is None:
                size = (float(match.group(1)), float(match.group(2)))
            match = re.match(r'PIN\s+(\S+)$', line)
            if match:
                current = match.group(1)
                pins[current] = {'direction': None, 'use': 'SIGNAL', 'rects': []}
                continue
            if current is None:
                continue
            if line == 'END ' + current:
                current = None
                continue
            match = re.match(r'DIRECTION\s+(\S+)\s*;', line)
            if match:
                pins[current]['direction'] = match.group(1).lower()
            match = re.match(r'USE\s+(\S+)\s*;', line)
            if match:
                pins[current]['use'] = match.group(1)
            match = re.match(r'LAYER\s+(\S+)\s*;', line)
            if match:
                layer = match.group(1)
            match = re.match(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', line)
            if match:
                pins[current]['rects'].append((layer,) + tuple(float(value) for value in match.groups()))
    if size is None or not pins:
        sys.exit('view_tables: %s has no size or no pins' % path)
    return size, pins


def edge_of(rect, size):
    layer, x1, y1, x2, y2 = rect
    width, height = size
    if x1 <= 0.001:
        return 'west', (y1 + y2) / 2
    if x2 >= width - 0.001:
        return 'east', (y1 + y2) / 2
    if y1 <= 0.001:
        return 'south', (x1 + x2) / 2
    if y2 >= height - 0.001:
        return 'north', (x1 + x2) / 2
    sys.exit('view_tables: pin rectangle %s touches no edge' % (rect,))


def split_name(name):
    match = re.match(r'(\w+)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(size, pins):
    """Rows of (edge, position, name, direction, layer), along each edge in order."""
    order = {'west': 0, 'south': 1, 'east': 2, 'north': 3}
    rows = []
    for name, pin in pins.items():
        if pin['use'] != 'SIGNAL':
            continue
        if len(pin['rects']) != 1:
            sys.exit('view_tables: pin %s has %d rectangles, expected 1' % (name, len(pin['rects'])))
        edge, position = edge_of(pin['rects'][0], size)
        rows.append((order[edge], position, edge, name, pin['direction'], pin['rects'][0][0]))
    rows.sort()
    return [(row[2], row[1], row[3], row[4], row[5]) for row in rows]


def read_liberty(path):
    """Return {pin: [(timing_type, related, {table: [values]}, loads)]}."""
    arcs = {}
    pin = None
    arc = None
    table = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                arcs.setdefault(pin, [])
                continue
            if re.match(r'\s*timing\(\)', line):
                arc = {'type': None, 'related': None, 'tables': {}, 'loads': None}
                arcs[pin].append(arc)
                continue
            match = re.match(r'\s*timing_type\s*:\s*(\S+)\s*;', line)
            if match and arc is not None:
                arc['type'] = match.group(1)
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match and arc is not None:
                arc['related'] = match.group(1)
            match = re.match(r'\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(', line)
            if match:
                table = match.group(1)
            match = re.match(r'\s*index_1\("([^"]+)"\)', line)
            if match and arc is not None:
                arc['loads'] = [float(value) for value in match.group(1).split(',')]
            match = re.match(r'\s*values\("([^"]+)"\)', line)
            if match and arc is not None and table:
                arc['tables'][table] = [float(value) for value in match.group(1).split(',')]
                table = None
    return arcs


def at_load(values, loads, load):
    if len(values) == 1:
        return values[0]
    for index in range(len(loads) - 1):
        if loads[index] <= load <= loads[index + 1]:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return values[index] + share * (values[index + 1] - values[index])
    sys.exit('view_tables: load %.2f fF lies outside the table' % load)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--views', default='views')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    size, pins = read_lef('%s/ray_engine.lef' % args.views)
    shapes = set()
    for pin in pins.values():
        if pin['use'] == 'SIGNAL':
            for layer, x1, y1, x2, y2 in pin['rects']:
                edge, _ = edge_of((layer, x1, y1, x2, y2), size)
                across, deep = (y2 - y1, x2 - x1) if edge in ('west', 'east') else (x2 - x1, y2 - y1)
                shapes.add('%.3f x %.3f on %s' % (across, deep, layer))
    out = ['.. Generated by tests/views/view_tables.py from the committed views; do not edit.', '']

    out += ['Pin map', '~~~~~~~', '',
            'Outline %.3f x %.3f um, origin at the south-west corner. Positions are the centre of'
            % size,
            'each pin along its edge (y on the west and east edges, x on the south edge), in um.',
            'Signal pin shapes, across by deep: %s um.' % ', '.join(sorted(shapes)), '']
    rows = pin_rows(size, pins)
    summary = []
    for edge in ('west', 'south', 'east', 'north'):
        positions = [position for row_edge, position, _, _, _ in rows if row_edge == edge]
        if positions:
            layers = sorted({layer for row_edge, _, _, _, layer in rows if row_edge == edge})
            summary.append((edge, len(positions), ', '.join(layers), '%.3f to %.3f' % (min(positions), max(positions))))
    out += table(('Edge', 'Pins', 'Layer', 'Span'), summary) + ['']
    out += table(('Edge', 'Position', 'Pin', 'Direction', 'Layer'),
                 [(edge, '%.3f' % position, name, direction, layer) for edge, position, name, direction, layer in rows]) + ['']

    out += ['Supply pins', '~~~~~~~~~~~', '']
    rows = []
    for name in ('VDD', 'VSS'):
        rects = pins[name]['rects']
        layers = sorted({rect[0] for rect in rects})
        xs = sorted((rect[1] + rect[3]) / 2 for rect in rects)
        widths = sorted({round(rect[3] - rect[1], 3) for rect in rects})
        pitch = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        rows.append((name, ', '.join(layers), len(rects), '%.3f to %.3f' % (xs[0], xs[-1]),
                     ', '.join('%.3f' % w for w in widths), ', '.join('%.3f' % p for p in pitch),
                     '%.3f to %.3f' % (min(r[2] for r in rects), max(r[4] for r in rects))))
    out += table(('Net', 'Layer', 'Straps', 'Centre x', 'Width', 'Pitch', 'Extent y'), rows) + ['']

    libs = {corner: read_liberty('%s/ray_engine_%s.lib' % (args.views, corner.lower())) for corner in CORNERS}
    early = {corner: read_liberty('%s/ray_engine_%s_early.lib' % (args.views, corner.lower())) for corner in CORNERS}
    arrivals = {}
    for corner in CORNERS:
        with open('%s/ray_engine_%s_arrival.sdc' % (args.views, corner.lower())) as handle:
            for line in handle:
                match = re.match(r'set ray_engine_mean_arrival_ps\((\w+)\)\s+(\S+)', line)
                if match:
                    arrivals[(corner, match.group(1))] = float(match.group(2))

    out += ['Clock insertion', '~~~~~~~~~~~~~~~', '',
            'Delay from the clock pin to the clock pins of the registers and macros, in ps, from the',
            'clock-tree arcs of the views (rising edge, nominal, no OCV derate), and the mean arrival',
            'at the registers from which the port budgets count.', '']
    rows = []
    for clock in ('core_clk', 'fabric_clk'):
        for corner in CORNERS:
            arcs = {arc['type']: arc for arc in libs[corner][clock]}
            rows.append((clock, corner, '%.1f' % arcs['min_clock_tree_path']['tables']['cell_rise'][0],
                         '%.1f' % arrivals[(corner, clock)],
                         '%.1f' % arcs['max_clock_tree_path']['tables']['cell_rise'][0]))
    out += table(('Clock pin', 'Corner', 'Earliest', 'Mean at registers', 'Latest'), rows) + ['']

    out += ['Port arcs', '~~~~~~~~~', '',
            'Range over the bits of each port, in ps, nominal, at a %.0f fF load for outputs: setup and' % LOAD_FF,
            'hold times of inputs (the larger of rise and fall), and clock-to-output of outputs, late from',
            'the late view and early from the early view (the smaller of rise and fall).', '']
    rows = []
    groups = {}
    for corner in CORNERS:
        for pin, arcs in libs[corner].items():
            base, _ = split_name(pin)
            for arc in arcs:
                if arc['type'] in ('setup_rising', 'hold_rising'):
                    value = max(arc['tables'].get('rise_constraint', [float('-inf')])[0],
                                arc['tables'].get('fall_constraint', [float('-inf')])[0])
                    kind = 'setup' if arc['type'] == 'setup_rising' else 'hold'
                    groups.setdefault((base, arc['related'], kind, corner), []).append(value)
                elif arc['type'] == 'rising_edge':
                    late = max(at_load(arc['tables'][name], arc['loads'], LOAD_FF) for name in ('cell_rise', 'cell_fall'))
                    groups.setdefault((base, arc['related'], 'late clock-to-output', corner), []).append(late)
            for arc in early[corner].get(pin, []):
                if arc['type'] == 'rising_edge':
                    value = min(at_load(arc['tables'][name], arc['loads'], LOAD_FF) for name in ('cell_rise', 'cell_fall'))
                    groups.setdefault((base, arc['related'], 'early clock-to-output', corner), []).append(value)
    kinds = ['setup', 'hold', 'late clock-to-output', 'early clock-to-output']
    for key in sorted(groups, key=lambda k: (k[0], kinds.index(k[2]), CORNERS.index(k[3]))):
        values = groups[key]
        span = '%.1f' % values[0] if len(values) == 1 else '%.1f to %.1f' % (min(values), max(values))
        rows.append((key[0], key[1], key[2], key[3], len(values), span))
    out += table(('Port', 'Clock', 'Arc', 'Corner', 'Bits', 'Value'), rows) + ['']

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out))
    print('view_tables: wrote %s' % args.out)


if __name__ == '__main__':
    main()
