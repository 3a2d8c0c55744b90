#!/usr/bin/env python3
# Stand-in top layout for the approved-cell check
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description='Write a top layout that holds two partitions and loose cells.')
    parser.add_argument('out')
    parser.add_argument('--cells', required=True, help="the kit's standard-cell layout")
    parser.add_argument('--block', required=True, help="the partition's final layout")
    parser.add_argument('--clean', action='store_true', help='leave out the cells that must fail')
    options = parser.parse_args()

    # read the partition, then the kit's cells that it lacks
    layout = db.Layout()
    layout.read(options.block)
    block = layout.top_cells()[0]
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(options.cells, skip)
    top = layout.create_cell('gds_standin')

    # place two partitions and a few loose cells
    width = block.bbox().width()
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(width + 20000, 0)))
    loose = ['sg13g2_buf_1', 'sg13g2_fill_2']
    if not options.clean:
        loose.append('sg13g2_nand4_1')
    for index, name in enumerate(loose):
        top.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(index * 5000, -10000)))

    # draw a via structure, and a device cell under a name of no library
    wire = layout.create_cell('VIA_standin')
    wire.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 400, 400))
    wire.shapes(layout.layer(19, 0)).insert(db.Box(100, 100, 300, 300))
    top.insert(db.CellInstArray(wire.cell_index(), db.Trans(0, -20000)))
    if not options.clean:
        device = layout.create_cell('spare_inverter')
        device.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 500))
        device.shapes(layout.layer(5, 0)).insert(db.Box(400, -200, 530, 700))
        top.insert(db.CellInstArray(device.cell_index(), db.Trans(10000, -20000)))

    # keep only what the top uses
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(options.out)
    print('bad_gds: wrote %s with %d cells' % (options.out, result.cells()))
    return 0


if __name__ == '__main__':
    sys.exit(main())
