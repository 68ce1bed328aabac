# Routed layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds_file, image_file = sys.argv[1:3]
    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')

    # Load the stream with the platform's layer colours
    view = lay.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(os.path.join(platform, 'KLayout', 'asap7.lyp'))
    view.max_hier()

    # Show the signal metals alone
    # The M8 and M9 straps would cover the whole block at this scale.
    shown = {'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'BOUNDARY'}
    numbers = {'M2': 20, 'M3': 30, 'M4': 40, 'M5': 50, 'M6': 60, 'M7': 70, 'BOUNDARY': 100}
    wanted = {numbers[name] for name in shown}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = node.source_layer in wanted and node.source_datatype == 0
        iterator.next()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.set_config('cell-box-text-transform', 'false')
    view.zoom_fit()
    view.save_image(image_file, 1600, 1080)
    print('route_image: wrote %s' % image_file)


if __name__ == '__main__':
    main()
