# Ray engine GDS stream

import os
import re
import sys

import klayout.db as db


def main():
    def_file, gds_file = sys.argv[1:3]
    top_name = 'ray_engine'
    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
    macros = ('fakeram7_64x256', 'fakeram_256x128', 'fakeregfile_128x64')

    # Read the DEF with the platform's layer map
    # The LEF paths are given whole, because the technology file counts its own
    # from the DEF's folder and a miss there only warns and drops the vias.
    technology = db.Technology()
    technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_dir = os.path.join(platform, 'lef')
    config.lef_files = [os.path.join(lef_dir, name) for name in
                        ['asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_R_1x_220121a.lef',
                         'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef']
                        + [macro + '.lef' for macro in macros]]
    config.read_lef_with_def = False
    for path in config.lef_files:
        if not os.path.exists(path):
            sys.exit('gds: missing %s' % path)
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit('gds: %s has no cell %s' % (def_file, top_name))
    print('gds: read %s' % def_file)

    # Replace the LEF views of the cells by their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_'):
            cell.clear()
    for flavour in ('R', 'L', 'SL'):
        path = os.path.join(platform, 'gds', 'asap7sc7p5t_28_%s_220121a.gds' % flavour)
        layout.read(path)
        print('gds: merged %s' % os.path.basename(path))

    # Copy the top cell's tree alone
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(top_name).copy_tree(top)

    # Check for cells without a layout
    # The SRAM macros have no layout in the kit and stay empty black boxes.
    errors = 0
    empty_macros = 0
    for cell in stream.each_cell():
        if cell.name == top_name or not cell.is_empty():
            continue
        if re.match(r'(%s)$' % '|'.join(macros), cell.name):
            empty_macros += 1
        else:
            print('gds: cell %s has no layout' % cell.name)
            errors += 1
    for cell in stream.each_cell():
        if cell.name != top_name and cell.parent_cells() == 0:
            print('gds: orphan cell %s' % cell.name)
            errors += 1
    if errors:
        sys.exit('gds: %d errors, %s not written' % (errors, gds_file))

    # Write the stream
    # Without timestamps, so that the same database gives the same bytes and the
    # release notes can give the stream's checksum.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    stream.write(gds_file, save_options)
    print('gds: wrote %s (%d cells, %d macro black boxes)' % (gds_file, stream.cells(), empty_macros))


if __name__ == '__main__':
    main()
