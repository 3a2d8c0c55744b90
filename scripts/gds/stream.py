#!/usr/bin/env python3
# GDS from the final DEF
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

# The kit's SRAMs carry empty placeholder cells in their layout.
EMPTY_ALLOWED = re.compile(r'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr'
                           r'|POWER_ramtap|TAP|TAP_LR)$')


def def_options(map_path, lefs):
    """Reader options from the kit's technology, with absolute LEF and map paths."""
    technology = db.Technology()
    technology.load(os.path.join(os.path.dirname(map_path), 'sg13g2.lyt'))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(map_path)
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def merge_block(layout, path, library_cells):
    """Replace a block's abstract by its own layout, sharing the kit's cells with the rest."""
    block = db.Layout()
    block.read(path)
    tops = block.top_cells()
    if len(tops) != 1:
        raise SystemExit('stream: %s has %d top cells' % (path, len(tops)))
    name = tops[0].name

    # keep the block's own cells, such as its vias, apart from the top's
    for cell in block.each_cell():
        if cell.name != name and cell.name not in library_cells:
            cell.name = '%s_%s' % (name, cell.name)

    abstract = layout.cell(name)
    if abstract is None:
        print('stream: %s is not placed, skipped' % name)
        return
    abstract.name = name + '_abstract'
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, 'block.gds')
        block.write(renamed)
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(renamed, options)

    # point the instances at the block's layout
    merged = layout.cell(name)
    instances = []
    for parent in layout.each_cell():
        instances += [instance for instance in parent.each_inst() if instance.cell_index == abstract.cell_index()]
    for instance in instances:
        instance.cell_index = merged.cell_index()
    layout.delete_cell(abstract.cell_index())
    print('stream: merged %s from %s into %d instances' % (name, path, len(instances)))


def main():
    parser = argparse.ArgumentParser(description='Stream a routed DEF to GDS with the cells\' layouts.')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first')
    parser.add_argument('--gds', nargs='+', required=True, help='layouts of the kit\'s cells and macros')
    parser.add_argument('--blocks', nargs='*', default=[], help='layouts of hardened blocks')
    parser.add_argument('--map', required=True, help='the kit\'s layer map')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    # read the DEF
    print('stream: reading %s' % options.def_path)
    layout = db.Layout()
    layout.read(options.def_path, def_options(options.map, options.lef))
    top = layout.cell(options.top)
    if top is None:
        raise SystemExit('stream: no cell %s in %s' % (options.top, options.def_path))

    # empty the abstracts of library cells and blocks
    library_cells = set()
    for path in options.gds:
        library_cells |= cell_names(path)
    cleared = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in library_cells:
            cell.clear()
            cleared += 1
    print('stream: %d library cells to fill' % cleared)

    # fill them from the kit's layouts
    for path in options.gds:
        print('stream: reading %s' % path)
        layout.read(path)
    for path in options.blocks:
        merge_block(layout, path, library_cells)

    # keep only what the top uses
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(options.top).copy_tree(layout.cell(options.top))
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print('stream: ERROR cell %s has no layout' % cell.name)
            errors += 1
    result.write(options.out)
    print('stream: wrote %s with %d cells, %d errors' % (options.out, result.cells(), errors))
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
