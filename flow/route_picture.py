# Routed block picture

import os
import time

import klayout.db as db
import klayout.lay as lay

flow_dir = os.environ.get('FLOW_DIR') or 'build/flow'
data_file = os.environ.get('PICTURE_DATA') or os.path.join(flow_dir, 'route_picture.txt')
sites_file = os.environ.get('COLUMN_SITES') or os.path.join(flow_dir, 'register_columns.sites')
image_file = os.environ.get('PICTURE_IMAGE') or os.path.join(flow_dir, 'route.png')
image_width = int(os.environ.get('PICTURE_WIDTH') or 2000)
start_time = time.time()


def progress(message):
    print('route_picture: [%5.1f s] %s' % (time.time() - start_time, message), flush=True)


# Unit colours of the placement picture
unit_colours = {
    'u_fifo': 0x1f77b4,
    'u_decoder': 0x17becf,
    'u_endpoints': 0x9edae5,
    'u_sequencer': 0x7f7f7f,
    'u_geometry': 0xbcbd22,
    'u_leg_tx': 0xd62728,
    'u_leg_rx': 0xff9896,
    'u_range': 0x2ca02c,
    'u_pattern': 0x98df8a,
    'u_gain': 0x9467bd,
    'u_rotation': 0xff7f0e,
    'u_tap_map': 0x8c564b,
    'u_tap_accum': 0xe377c2,
    'u_output': 0xf7b6d2,
}
spare_colours = [0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x5254a3, 0x8ca252, 0xbd9e39,
                 0xad494a, 0xa55194]
neutral = 0xcfcfcf
macro_fill = 0xeeeeee
macro_frame = 0x303030
strap_colours = {'M8': 0xc6d6e8, 'M9': 0x8fb0d4}
path_colour = 0x000000
text_colour = 0x000000


def blend(colour, target, share):
    channels = []
    for shift in (16, 8, 0):
        value = (colour >> shift) & 0xff
        goal = (target >> shift) & 0xff
        channels.append(int(round(value + (goal - value) * share)))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Name the unit of a cell
# Clock buffers are named after their net (clkbuf_0_u_leg_tx.u_vertical.entry_clk),
# so only a first component that starts with u_ is taken as a unit.
def unit_of(name):
    if '.' not in name:
        return None
    unit = name.split('.', 1)[0]
    return unit if unit.startswith('u_') else None


# Read the database extract
die = None
macros = []
cells = {}
straps = []
path = []
slack = None
parasitics = ''
dbu = 1000
with open(data_file) as data:
    for line in data:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == 'cell':
            assigned = fields[6] if len(fields) > 6 and fields[6] != '-' else None
            cells[fields[1]] = (tuple(int(value) for value in fields[2:6]), assigned)
        elif kind == 'strap':
            straps.append((fields[1], tuple(int(value) for value in fields[2:6])))
        elif kind == 'macro':
            macros.append((fields[1], fields[2], tuple(int(value) for value in fields[3:7])))
        elif kind == 'path':
            path.append((fields[1], int(fields[2]), int(fields[3])))
        elif kind == 'die':
            die = db.Box(*[int(value) for value in fields[1:5]])
        elif kind == 'dbu':
            dbu = int(fields[1])
        elif kind == 'slack':
            slack = float(fields[1])
        elif kind == 'parasitics':
            parasitics = line.split(None, 1)[1].strip()
progress('Read %d cells, %d macros, %d straps and %d path points from %s'
         % (len(cells), len(macros), len(straps), len(path), data_file))

# Read the register column sites
# Each line is a Tcl list: the instance name (braced when it holds brackets),
# x, y and orientation.
columns = set()
if os.path.exists(sites_file):
    with open(sites_file) as sites:
        for line in sites:
            line = line.strip()
            if line.startswith('{'):
                name = line[1:line.rindex('}')]
            elif line:
                name = line.split()[0]
            else:
                continue
            columns.add(name)
missing = len([name for name in columns if name not in cells])
progress('Read %d register column sites from %s (%d not in the database)'
         % (len(columns), sites_file, missing))

# Give every unit a colour
units = sorted(({unit_of(name) for name in cells} | {cell[1] for cell in cells.values()}) - {None})
colours = {}
spare = iter(spare_colours)
for unit in units:
    colours[unit] = unit_colours.get(unit) or next(spare, neutral)

# Build the layout
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell('ray_engine')
layer_styles = []


def new_layer(fill, frame, dither=0, line_width=1):
    index = len(layer_styles) + 1
    layer_styles.append(('%d/0' % index, fill, frame, dither, line_width))
    return top.shapes(layout.layer(index, 0))


def micron(value):
    return int(round(value * dbu))


die_layer = new_layer(0xffffff, 0x000000, dither=1)
macro_layer = new_layer(macro_fill, macro_fill)
strap_layers = {name: new_layer(colour, colour, dither=1) for name, colour in strap_colours.items()}
neutral_layer = new_layer(neutral, neutral)
assigned_layers = {}
unit_layers = {}
column_layers = {}
for unit in units:
    light = blend(colours[unit], 0xffffff, 0.55)
    dark = blend(colours[unit], 0x000000, 0.45)
    assigned_layers[unit] = new_layer(light, light)
    unit_layers[unit] = new_layer(colours[unit], colours[unit])
    column_layers[unit] = new_layer(dark, dark)
column_neutral_layer = new_layer(blend(neutral, 0x000000, 0.45), blend(neutral, 0x000000, 0.45))
outline_layer = new_layer(macro_frame, macro_frame, dither=1, line_width=2)
path_layer = new_layer(path_colour, path_colour)
marker_layer = new_layer(0xffff00, path_colour, line_width=1)
text_layer = new_layer(text_colour, text_colour, dither=1)

die_layer.insert(die)

# Draw the cells by unit
# Registers on scripted column sites are drawn darker, so the columns stand
# out, and gates given their unit through the nets lighter.
named_count = 0
assigned_count = 0
for name, (box, assigned) in cells.items():
    unit = unit_of(name)
    if name in columns:
        shapes = column_layers[unit] if unit else column_neutral_layer
    elif unit:
        shapes = unit_layers[unit]
    elif assigned:
        shapes = assigned_layers[assigned]
    else:
        shapes = neutral_layer
    shapes.insert(db.Box(*box))
    named_count += unit is not None
    assigned_count += unit is None and assigned is not None
progress('Drew %d cells: %d named in %d units, %d given a unit through their nets, %d without a unit'
         % (len(cells), named_count, len(units), assigned_count,
            len(cells) - named_count - assigned_count))

# Draw the straps
# The straps are drawn under the cells. With M8 on a 0.54 um pitch, straps
# drawn over the cells would hide them at any width the image can show.
for name, box in straps:
    strap_layers[name].insert(db.Box(*box))


def text(shapes, string, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom,
         rotate=False):
    label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y))
    label.size = micron(size)
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


# Draw and name the macros
# Narrow macros (the tap register files) get their names turned upright.
for name, master, box in macros:
    shape = db.Box(*box)
    macro_layer.insert(shape)
    outline_layer.insert(shape)
    label = name[:-len('.u_macro')] if name.endswith('.u_macro') else name
    centre = shape.center()
    upright = shape.height() > 2 * shape.width()
    size = 2.6
    offset = micron(size * 0.8)
    if upright:
        text(text_layer, label, centre.x - offset // 2, centre.y, size, db.HAlign.HAlignCenter,
             db.VAlign.VAlignCenter, True)
        text(text_layer, master, centre.x + offset, centre.y, size * 0.6, db.HAlign.HAlignCenter,
             db.VAlign.VAlignCenter, True)
    else:
        text(text_layer, label, centre.x, centre.y + offset // 2, size, db.HAlign.HAlignCenter,
             db.VAlign.VAlignCenter)
        text(text_layer, master, centre.x, centre.y - offset, size * 0.6, db.HAlign.HAlignCenter,
             db.VAlign.VAlignCenter)

# Draw the worst setup path
# A wide line joins the cell centres in path order, with a marker on every cell.
if path:
    points = [db.Point(x, y) for _, x, y in path]
    path_layer.insert(db.Path(points, micron(0.5), micron(0.25), micron(0.25), True))
    for _, x, y in path:
        half = micron(0.9)
        marker_layer.insert(db.Box(x - half, y - half, x + half, y + half))
    first, last = path[0], path[-1]
    text(text_layer, 'start ' + first[0].replace('\\', ''), first[1] - micron(1.5), first[2] + micron(1.5),
         2.0, db.HAlign.HAlignRight)
    text(text_layer, 'end ' + last[0].replace('\\', ''), last[1] - micron(1.5), last[2] + micron(1.5),
         2.0, db.HAlign.HAlignRight)

# Draw the legend east of the die
row = micron(3.6)
swatch = micron(2.4)
legend_x = die.right + micron(6)
legend_y = die.top - micron(4)
text(text_layer, 'Units', legend_x, legend_y, 2.6)
legend_y -= row
text(text_layer, 'by net, named, column', legend_x, legend_y, 2.0)
legend_y -= row
for unit in units:
    for index, layer in enumerate((assigned_layers[unit], unit_layers[unit], column_layers[unit])):
        left = legend_x + index * swatch
        layer.insert(db.Box(left, legend_y, left + swatch, legend_y + swatch))
    text(text_layer, unit, legend_x + 3 * swatch + micron(1.2), legend_y, 2.2)
    legend_y -= row
neutral_layer.insert(db.Box(legend_x, legend_y, legend_x + 3 * swatch, legend_y + swatch))
text(text_layer, 'flow cells, no unit', legend_x + 3 * swatch + micron(1.2), legend_y, 2.2)
legend_y -= row
legend_y -= row // 2
for name in ('M8', 'M9'):
    strap_layers[name].insert(db.Box(legend_x, legend_y, legend_x + 3 * swatch, legend_y + swatch))
    text(text_layer, '%s power straps' % name, legend_x + 3 * swatch + micron(1.2), legend_y, 2.2)
    legend_y -= row
macro_layer.insert(db.Box(legend_x, legend_y, legend_x + 3 * swatch, legend_y + swatch))
outline_layer.insert(db.Box(legend_x, legend_y, legend_x + 3 * swatch, legend_y + swatch))
text(text_layer, 'SRAM macro', legend_x + 3 * swatch + micron(1.2), legend_y, 2.2)
legend_y -= row
path_layer.insert(db.Path([db.Point(legend_x, legend_y + swatch // 2),
                           db.Point(legend_x + 3 * swatch, legend_y + swatch // 2)], micron(0.5)))
text(text_layer, 'worst setup path', legend_x + 3 * swatch + micron(1.2), legend_y, 2.2)

# Write the caption below the die
if path:
    caption = ('Worst setup path at the slow corner, slack %.1f ps, %d cells and ports from %s to %s'
               % (slack, len(path), path[0][0].replace('\\', ''), path[-1][0].replace('\\', '')))
else:
    caption = 'No constrained setup path found'
text(text_layer, caption, die.left, die.bottom - micron(3), 2.4, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
text(text_layer, 'Parasitics ' + parasitics, die.left, die.bottom - micron(7), 2.4, db.HAlign.HAlignLeft,
     db.VAlign.VAlignTop)
progress(caption)

# Render
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-font', '2')
view.set_config('apply-text-trans', 'true')
view.set_config('default-text-size', '2')
view.set_config('text-color', '#000000')
view.clear_layers()
for source, fill, frame, dither, line_width in layer_styles:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
# Texts have no extent of their own, so the legend and caption get fixed room.
area = db.Box(die.left - micron(3), die.bottom - micron(12), die.right + micron(48), die.top + micron(3))
image_height = int(round(image_width * area.height() / area.width()))
view.save_image_with_options(image_file, image_width, image_height, 0, 0, 0, area.to_dtype(layout.dbu), False)
progress('Wrote %s (%d x %d)' % (image_file, image_width, image_height))
