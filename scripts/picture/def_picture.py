#!/usr/bin/env python3
# Picture of a placed design
import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description='Draw a DEF with its LEF views to a PNG.')
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first, then cell and macro LEFs')
    parser.add_argument('--width', type=int, default=1200)
    options = parser.parse_args()

    # read the DEF with the LEF views
    print('def_picture: reading %s' % options.def_file)
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in options.lef]
    config.produce_cell_outlines = True
    config.cell_outline_layer = 'OUTLINE'
    load = db.LoadLayoutOptions()
    load.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(options.def_file, load, True)
    view.set_config('text-visible', 'false')
    view.set_config('grid-visible', 'false')
    view.max_hier()
    outline = view.cellview(0).layout().top_cell().dbbox()
    view.zoom_box(outline)

    # draw and save
    height = int(options.width * outline.height() / max(outline.width(), 1e-3))
    view.save_image(options.png, options.width, max(height, 1))
    print('def_picture: wrote %s' % options.png)
    return 0


if __name__ == '__main__':
    sys.exit(main())
