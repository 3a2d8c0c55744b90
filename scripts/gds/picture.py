#!/usr/bin/env python3
# Picture of a layout
import argparse
import os
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description='Draw a GDS to a PNG with the kit\'s layer colours.')
    parser.add_argument('gds')
    parser.add_argument('png')
    parser.add_argument('--layers', required=True, help='the kit\'s .lyp file')
    parser.add_argument('--width', type=int, default=2400)
    parser.add_argument('--hide', nargs='*', default=[], help='layer/datatype pairs to leave out, such as 189/0')
    options = parser.parse_args()

    # open the layout with every level shown
    print('picture: reading %s' % options.gds)
    view = lay.LayoutView()
    view.load_layout(options.gds, True)
    view.load_layer_props(options.layers)
    view.max_hier()
    view.zoom_fit()

    # hide the requested layers
    for layer in view.each_layer():
        if '%d/%d' % (layer.source_layer, layer.source_datatype) in options.hide:
            layer.visible = False

    # draw at the layout's aspect ratio
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(options.width * box.height() / box.width()))
    view.resize(options.width, height)
    view.zoom_box(box)
    view.save_image(options.png, options.width, height)
    print('picture: wrote %s, %d x %d pixels' % (options.png, options.width, height))
    return 0 if os.path.isfile(options.png) else 1


if __name__ == '__main__':
    sys.exit(main())
