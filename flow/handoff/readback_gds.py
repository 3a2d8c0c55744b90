#!/usr/bin/env python3
# Layout read back
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts', 'gds'))
from stream import EMPTY_ALLOWED  # noqa: E402

failures = []


def note(line):
    print('readback: %s' % line)


def fail(line):
    failures.append(line)
    print('readback: FAIL %s' % line)


def finish(what):
    if failures:
        count = '%d %s' % (len(failures), 'problem' if len(failures) == 1 else 'problems')
        print('readback: FAIL %s, %s, the first: %s' % (what, count, failures[0]))
        return 1
    print('readback: PASS %s' % what)
    return 0


def metal_layers(map_path):
    """GDS layer and datatype pairs of each routing layer's wires, pins and fill, from the kit's map."""
    layers = {}
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or not re.match(r'(Top)?Metal\d$', fields[0]):
                continue
            if {'NET', 'PIN', 'FILL'} & set(fields[1].split(',')):
                layers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    return layers


def abstract(lef_path, top, dbu):
    """The macro's outline and, by layer, its obstructions and pin shapes as regions."""
    with open(lef_path) as handle:
        text = handle.read()
    macro = re.search(r'^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$' % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if not macro:
        return None, {}, {}
    body = macro.group(1)
    size = re.search(r'SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body)
    outline = db.Box(0, 0, round(float(size.group(1)) / dbu), round(float(size.group(2)) / dbu)) if size else None
    obstructions = {}
    pins = {}
    target = pins
    layer = None
    for line in body.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'OBS':
            target = obstructions
        elif fields[0] == 'LAYER':
            layer = fields[1]
        elif fields[0] == 'RECT' and layer:
            box = db.Box(*[round(float(value) / dbu) for value in fields[1:5]])
            target.setdefault(layer, db.Region()).insert(box)
    return outline, obstructions, pins


def main():
    parser = argparse.ArgumentParser(description='Read a hand-off layout back and compare it with its abstract.')
    parser.add_argument('gds')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lef', required=True, help='the abstract of the same block')
    parser.add_argument('--map', required=True, help='the kit\'s layer map')
    options = parser.parse_args()
    what = '%s layout %s' % (options.top, os.path.basename(options.gds))

    # read the layout
    for path in (options.gds, options.lef, options.map):
        if not os.path.isfile(path):
            fail('%s is missing' % path)
    if failures:
        return finish(what)
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail('%s does not read: %s' % (options.gds, error))
        return finish(what)

    # check the top cell and its cells
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        fail('%s has the top cells %s, %s alone is expected' % (options.gds, tops or 'none', options.top))
    top = layout.cell(options.top)
    if top is None:
        return finish(what)
    if top.is_empty() or top.bbox().empty():
        fail('%s is empty' % options.top)
        return finish(what)
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)]
    for name in empty:
        fail('cell %s has no layout' % name)
    note('%s: %d cells, %d instances in the top, outline %s um'
         % (options.top, layout.cells(), top.child_instances(), top.dbbox()))

    # compare the outline with the abstract's
    outline, obstructions, pins = abstract(options.lef, options.top, layout.dbu)
    if outline is None:
        fail('%s holds no macro %s with a size' % (options.lef, options.top))
        return finish(what)
    if top.bbox() != outline:
        fail('the layout spans %s, the abstract %s' % (top.bbox(), outline))

    # every shape on a routing layer must lie under an obstruction or a pin of the abstract
    # An open part of the abstract, such as the top's keep-out, is where integration may route.
    for name, pairs in sorted(metal_layers(options.map).items()):
        open_area = db.Region(outline) - obstructions.get(name, db.Region()) - pins.get(name, db.Region())
        if open_area.is_empty():
            continue
        exposed = db.Region()
        for piece in open_area.decompose_trapezoids_to_region().each():
            for number, datatype in pairs:
                index = layout.find_layer(number, datatype)
                if index is not None:
                    exposed += db.Region(top.begin_shapes_rec_overlapping(index, piece.bbox()))
        exposed &= open_area
        if not exposed.is_empty():
            fail('%d %s shapes of the layout lie where the abstract leaves %s open, within %s'
                 % (exposed.count(), name, name, exposed.bbox()))
        else:
            note('%s: nothing in the %.0f um2 that the abstract leaves open'
                 % (name, open_area.area() * layout.dbu * layout.dbu))
    return finish(what)


if __name__ == '__main__':
    sys.exit(main())
