# Global route congestion picture

import os
import time

import klayout.db as db
import klayout.lay as lay

flow_dir = os.environ.get('FLOW_DIR') or 'build/flow'
data_file = os.environ.get('CONGESTION_DATA') or os.path.join(flow_dir, 'congestion_picture.txt')
image_file = os.environ.get('CONGESTION_IMAGE') or os.path.join(flow_dir, 'congestion.png')
image_width = int(os.environ.get('PICTURE_WIDTH') or 2000)
tile_size = float(os.environ.get('CONGESTION_TILE') or 2.7)
start_time = time.time()


def progress(message):
    print('congestion_picture: [%5.1f s] %s' % (time.time() - start_time, message), flush=True)


# Colour steps of 10%, blue to red, and one for overflow
steps = [0xf7f7f7, 0xd1e5f0, 0x92c5de, 0x4393c3, 0x66bd63, 0xd9ef8b, 0xfee08b, 0xfdae61, 0xf46d43,
         0xd73027]
overflow_colour = 0x7a0177
blocked_colour = 0xbdbdbd

# Read the gcell grid
die = None
macros = []
layers = {}
grid_x = []
grid_y = []
rows = {}
dbu = 1000
layer_range = ''
database = ''
with open(data_file) as data:
    for line in data:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == 'row':
            values = [int(value) for value in fields[2:]]
            rows[int(fields[1])] = list(zip(values[0::2], values[1::2]))
        elif kind == 'x':
            grid_x = [int(value) for value in fields[1:]]
        elif kind == 'y':
            grid_y = [int(value) for value in fields[1:]]
        elif kind == 'macro':
            macros.append((fields[1], db.Box(*[int(value) for value in fields[2:6]])))
        elif kind == 'layer':
            layers[fields[1]] = (int(fields[2]), int(fields[3]))
        elif kind == 'die':
            die = db.Box(*[int(value) for value in fields[1:5]])
        elif kind == 'dbu':
            dbu = int(fields[1])
        elif kind == 'layers':
            layer_range = fields[1]
        elif kind == 'database':
            database = fields[1]
progress('Read %d x %d gcells and %d macros from %s'
         % (len(grid_x) - 1, len(grid_y) - 1, len(macros), data_file))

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


def text(shapes, string, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom,
         rotate=False):
    label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y))
    label.size = micron(size)
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


step_layers = [new_layer(colour, colour) for colour in steps]
overflow_layer = new_layer(overflow_colour, overflow_colour)
blocked_layer = new_layer(blocked_colour, blocked_colour)
outline_layer = new_layer(0x000000, 0x000000, dither=1, line_width=2)
text_layer = new_layer(0x000000, 0x000000, dither=1)
outline_layer.insert(die)


def layer_for(usage, capacity):
    if capacity <= 0:
        return blocked_layer
    if usage > capacity:
        return overflow_layer
    return step_layers[min(int(usage * len(steps) / capacity), len(steps) - 1)]


# Sum the gcells into tiles
# Every gcell under an M9 strap loses tracks to the strap's via stacks. Tiles
# of 2.7 um, the strap spacing, take an equal share of them each, so the map
# shows the wiring and not the stripes of the grid. A gcell across a tile edge
# is shared by area.
def tile_edges(low, high):
    step = micron(tile_size)
    edges = list(range(low, high, step))
    if high - edges[-1] < step // 2 and len(edges) > 1:
        edges.pop()
    return edges + [high]


def overlaps(grid, edges):
    shares = []
    tile = 0
    for index in range(len(grid) - 1):
        low, high = grid[index], grid[index + 1]
        parts = []
        if high <= low:
            shares.append(parts)
            continue
        while tile < len(edges) - 2 and edges[tile + 1] <= low:
            tile += 1
        position = tile
        while position < len(edges) - 1 and edges[position] < high:
            overlap = min(high, edges[position + 1]) - max(low, edges[position])
            if overlap > 0:
                parts.append((position, overlap / (high - low)))
            position += 1
        shares.append(parts)
    return shares


tile_x = tile_edges(die.left, die.right)
tile_y = tile_edges(die.bottom, die.top)
x_shares = overlaps(grid_x, tile_x)
y_shares = overlaps(grid_y, tile_y)
tile_usage = [[0.0] * (len(tile_x) - 1) for _ in range(len(tile_y) - 1)]
tile_capacity = [[0.0] * (len(tile_x) - 1) for _ in range(len(tile_y) - 1)]
for row, cells in rows.items():
    for row_tile, row_share in y_shares[row]:
        usage_row = tile_usage[row_tile]
        capacity_row = tile_capacity[row_tile]
        for column, (usage, capacity) in enumerate(cells):
            for column_tile, column_share in x_shares[column]:
                share = row_share * column_share
                usage_row[column_tile] += usage * share
                capacity_row[column_tile] += capacity * share
progress('Summed %d x %d gcells into %d x %d tiles of %.2f um'
         % (len(grid_x) - 1, len(grid_y) - 1, len(tile_x) - 1, len(tile_y) - 1, tile_size))

# Draw the tiles
# Runs of tiles in one colour step are merged along each row.
histogram = [0] * (len(steps) + 2)
shape_count = 0
worst = (0.0, 0, 0)
for row in range(len(tile_y) - 1):
    bottom, top_edge = tile_y[row], tile_y[row + 1]
    cells = list(zip(tile_usage[row], tile_capacity[row]))
    for column, (usage, capacity) in enumerate(cells):
        if capacity > 0 and usage / capacity > worst[0]:
            worst = (usage / capacity, column, row)
    run_start = 0
    run_layer = None
    for column, (usage, capacity) in enumerate(cells + [(0, -1)]):
        layer = layer_for(usage, capacity) if capacity >= 0 else None
        if column < len(cells):
            if layer is blocked_layer:
                histogram[-1] += 1
            elif layer is overflow_layer:
                histogram[-2] += 1
            else:
                histogram[step_layers.index(layer)] += 1
        if layer is not run_layer:
            if run_layer is not None:
                run_layer.insert(db.Box(tile_x[run_start], bottom, tile_x[column], top_edge))
                shape_count += 1
            run_start = column
            run_layer = layer
total = sum(histogram)
progress('Drew %d tiles as %d runs, the fullest %.1f%% at (%.1f, %.1f) um'
         % (total, shape_count, 100 * worst[0], (tile_x[worst[1]] + tile_x[worst[1] + 1]) / 2 / dbu,
            (tile_y[worst[2]] + tile_y[worst[2] + 1]) / 2 / dbu))

# Outline and name the macros
for name, box in macros:
    outline_layer.insert(box)
    label = name[:-len('.u_macro')] if name.endswith('.u_macro') else name
    centre = box.center()
    text(text_layer, label, centre.x, centre.y, 2.6, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter,
         box.height() > 2 * box.width())

# Draw the scale east of the die
row_pitch = micron(3.6)
swatch = micron(2.4)
legend_x = die.right + micron(6)
legend_y = die.top - micron(4)
text(text_layer, 'Usage / capacity', legend_x, legend_y, 2.6)
legend_y -= row_pitch
text(text_layer, '%s, %.1f um tiles' % (layer_range, tile_size), legend_x, legend_y, 2.0)
legend_y -= row_pitch
entries = [(overflow_layer, 'over 100%', histogram[-2])]
for index in reversed(range(len(steps))):
    entries.append((step_layers[index], '%d-%d%%' % (10 * index, 10 * index + 10), histogram[index]))
entries.append((blocked_layer, 'no capacity', histogram[-1]))
for layer, label, count in entries:
    layer.insert(db.Box(legend_x, legend_y, legend_x + 2 * swatch, legend_y + swatch))
    outline_layer.insert(db.Box(legend_x, legend_y, legend_x + 2 * swatch, legend_y + swatch))
    text(text_layer, '%-12s %5.1f%%' % (label, 100.0 * count / max(total, 1)),
         legend_x + 2 * swatch + micron(1.2), legend_y, 2.2)
    legend_y -= row_pitch
text(text_layer, 'right: share of the tiles', legend_x, legend_y, 2.0)
legend_y -= row_pitch * 3 // 2
text(text_layer, 'Layer totals', legend_x, legend_y, 2.4)
legend_y -= row_pitch
for name, (usage, capacity) in layers.items():
    text(text_layer, '%s %5.1f%%' % (name, 100.0 * usage / max(capacity, 1)), legend_x, legend_y, 2.2)
    legend_y -= row_pitch

# Write the caption below the die
# The router stores as usage its wires plus the tracks it lost to blockages and
# to the layer adjustments, against the full track count, so a gcell with no
# wires already shows the adjustment share.
gcell_width = (grid_x[1] - grid_x[0]) / dbu if len(grid_x) > 1 else 0
caption = ('Global route usage over capacity of %s, %s summed, %.2f um gcells in %.1f um tiles'
           % (database, layer_range, gcell_width, tile_size))
note = ('Usage counts global route wires and the tracks lost to blockages and layer adjustments, '
        'against all tracks')
text(text_layer, caption, die.left, die.bottom - micron(3), 2.4, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
text(text_layer, note, die.left, die.bottom - micron(7), 2.4, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
progress(caption)
progress(note)

# Render
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-font', '2')
view.set_config('apply-text-trans', 'true')
view.set_config('default-text-size', '2')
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

# Texts have no extent of their own, so the scale and caption get fixed room.
area = db.Box(die.left - micron(3), die.bottom - micron(12), die.right + micron(56), die.top + micron(3))
image_height = int(round(image_width * area.height() / area.width()))
view.save_image_with_options(image_file, image_width, image_height, 0, 0, 0, area.to_dtype(layout.dbu), False)
progress('Wrote %s (%d x %d)' % (image_file, image_width, image_height))
