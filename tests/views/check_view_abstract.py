"""Check the abstract LEF of the ray engine against its netlist and its GDS.

- The LEF's size equals the GDS's die area.
- The LEF's pins are the ports of the netlist with supplies (buses bit by bit),
  with the same directions.
- Every pin rectangle of the LEF lies inside a pin shape of the GDS on the same
  layer (the platform's layer map: NN/251 for the pin, NN/2 for its label), and
  that pin shape belongs to the pin's name: a signal's pin shape carries its
  label; a supply's lies on the strap net that its label names, traced through
  M8, V8 and M9.

Run with the Python that has the klayout module:
    $PYTHON_EXE tests/views/check_view_abstract.py --lef build/flow/views/ray_engine.lef \
        --netlist build/flow/views/ray_engine_pg.v --gds build/flow/6_final.gds
"""

import argparse
import re
import sys

import klayout.db as db

TOP = 'ray_engine'
METAL_NUMBERS = {'M%d' % index: index * 10 for index in range(2, 10)}
METAL_NUMBERS['M1'] = 19
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
SUPPLY_TRACE = ('M8', 'V8', 'M9')
CUT_NUMBERS = {'V8': 85}


def read_lef(path):
    """Return (size in um, {pin: {'direction', 'use', 'rects': [(layer, x1, y1, x2, y2)]}})."""
    pins = {}
    size = None
    current = None
    layer = None
    in_port = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split('#', 1)[0].strip()
            if not line:
                continue
            match = re.match(r'SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', line)
            if match and current is None:
                size = (float(match.group(1)), float(match.group(2)))
                continue
            match = re.match(r'PIN\s+(\S+)$', line)
            if match:
                current = match.group(1)
                pins[current] = {'direction': None, 'use': 'SIGNAL', 'rects': []}
                continue
            if current is None:
                continue
            if line == 'END ' + current:
                current = None
                in_port = False
                continue
            match = re.match(r'DIRECTION\s+(\S+)\s*;', line)
            if match:
                pins[current]['direction'] = match.group(1)
                continue
            match = re.match(r'USE\s+(\S+)\s*;', line)
            if match:
                pins[current]['use'] = match.group(1)
                continue
            if line == 'PORT':
                in_port = True
                continue
            if line == 'END' and in_port:
                in_port = False
                continue
            match = re.match(r'LAYER\s+(\S+)\s*;', line)
            if match and in_port:
                layer = match.group(1)
                continue
            match = re.match(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', line)
            if match and in_port:
                pins[current]['rects'].append((layer,) + tuple(float(value) for value in match.groups()))
                continue
            raise ValueError('%s line %d inside pin %s cannot be read: %r' % (path, number, current, raw))
    if size is None:
        raise ValueError('%s gives no SIZE' % path)
    return size, pins


def read_ports(path):
    """Return {port bit: direction} from the module's declarations."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            if line.strip().startswith('wire') or line.strip().startswith('endmodule'):
                break
            match = re.match(r'\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports['%s[%d]' % (name, bit)] = direction
    if not ports:
        raise ValueError('%s declares no port' % path)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--lef', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--gds', required=True)
    args = parser.parse_args()

    failures = []
    size, pins = read_lef(args.lef)
    ports = read_ports(args.netlist)

    # Pins against ports
    lef_directions = {name: pin['direction'].lower() for name, pin in pins.items()}
    for name in sorted(set(ports) - set(pins)):
        failures.append('port %s of the netlist has no LEF pin' % name)
    for name in sorted(set(pins) - set(ports)):
        failures.append('LEF pin %s is no port of the netlist' % name)
    for name in sorted(set(pins) & set(ports)):
        if lef_directions[name] != ports[name]:
            failures.append('pin %s is %s in the LEF and %s in the netlist' % (name, lef_directions[name], ports[name]))
        if not pins[name]['rects']:
            failures.append('LEF pin %s has no shape' % name)

    # The layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(TOP)
    if top is None:
        sys.exit('check_view_abstract: FAIL, %s has no cell %s' % (args.gds, TOP))
    dbu = layout.dbu

    def region(layer, datatype, recursive=True):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        if recursive:
            return db.Region(top.begin_shapes_rec(index))
        return db.Region(top.shapes(index))

    def labels(layer_number):
        index = layout.find_layer(layer_number, LABEL_DATATYPE)
        found = []
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    found.append((shape.text.string, db.Point(shape.text.x, shape.text.y)))
        return found

    die = region(235, 0, recursive=False).bbox()
    gds_size = (round(die.width() * dbu, 3), round(die.height() * dbu, 3))
    if die.empty() or abs(gds_size[0] - size[0]) > 0.001 or abs(gds_size[1] - size[1]) > 0.001:
        failures.append('LEF size %s differs from the GDS die area %s' % (size, gds_size))

    # Supply nets on M9, traced through V8 and M8
    m9 = region(METAL_NUMBERS['M9'], 0).merged()
    m8 = region(METAL_NUMBERS['M8'], 0).merged()
    v8 = region(CUT_NUMBERS['V8'], 0)
    supply_m9 = {}
    for name, point in labels(METAL_NUMBERS['M9']):
        seed = m9.interacting(db.Region(db.Box(point, point).enlarged(1, 1)))
        if seed.is_empty():
            failures.append('M9 label %s lies on no M9 shape' % name)
            continue
        net = seed
        while True:
            grown = m9.interacting(v8.interacting(m8.interacting(v8.interacting(net)))) + seed
            grown = grown.merged()
            if grown.count() == net.merged().count():
                break
            net = grown
        supply_m9.setdefault(name, db.Region())
        supply_m9[name] = (supply_m9[name] + net).merged()
    supply_names = sorted(supply_m9)
    for index, first in enumerate(supply_names):
        for second in supply_names[index + 1:]:
            if not (supply_m9[first] & supply_m9[second]).is_empty():
                failures.append('supply nets %s and %s share M9 shapes' % (first, second))

    # Every pin rectangle on a pin shape of its name
    pin_shapes = {}
    pin_labels = {}
    checked = 0
    for name in sorted(pins):
        for layer, x1, y1, x2, y2 in pins[name]['rects']:
            if layer not in METAL_NUMBERS:
                failures.append('pin %s has a shape on %s, which has no pin layer in the map' % (name, layer))
                continue
            number = METAL_NUMBERS[layer]
            if number not in pin_shapes:
                pin_shapes[number] = region(number, PIN_DATATYPE, recursive=False).merged()
                pin_labels[number] = labels(number)
            box = db.Box(int(round(x1 / dbu)), int(round(y1 / dbu)), int(round(x2 / dbu)), int(round(y2 / dbu)))
            rect = db.Region(box)
            holder = pin_shapes[number].interacting(rect)
            if holder.is_empty() or not (rect - holder).is_empty():
                failures.append('pin %s: %s rectangle %s lies on no %s pin shape of the GDS' % (name, layer, box, layer))
                continue
            if pins[name]['use'] in ('POWER', 'GROUND'):
                if name not in supply_m9:
                    failures.append('supply pin %s: no label of that name on M9 in the GDS' % name)
                elif not (rect - supply_m9[name]).is_empty():
                    failures.append('supply pin %s: %s rectangle %s is not on the %s net of the GDS' % (name, layer, box, name))
            else:
                names = {text for text, point in pin_labels[number]
                         if holder.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count()}
                if names != {name}:
                    failures.append('pin %s: %s rectangle %s lies on a GDS pin labelled %s'
                                    % (name, layer, box, ', '.join(sorted(names)) or 'nothing'))
            checked += 1

    for line in failures[:50]:
        print('MISS ' + line)
    if len(failures) > 50:
        print('... and %d more' % (len(failures) - 50))
    verdict = 'PASS' if not failures and checked else 'FAIL'
    print('check_view_abstract: %s, %d LEF pins against %d netlist ports, %d pin rectangles on the GDS, %d misses'
          % (verdict, len(pins), len(ports), checked, len(failures)))
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
