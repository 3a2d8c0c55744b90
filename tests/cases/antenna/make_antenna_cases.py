# Layouts for the negative cases of the strict antenna check
"""Write two small layouts from the kit's standard cells, read at run time: an inverter whose input takes 120 um2
of Metal2 with no diode (the check must fail on Metal2), and the same with a diode joined to the input on Metal1
(the check must pass)."""
import argparse
import os

import klayout.db as db

CELLS = os.path.join('ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'gds', 'sg13g2_stdcell.gds')
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def copy_cell(layout, library, name):
    source = library.cell(name)
    if source is None:
        raise SystemExit('make_antenna_cases: no cell %s in the kit library' % name)
    target = layout.create_cell(name)
    target.copy_tree(source)
    return target


def write_case(library, path, top, guarded):
    layout = db.Layout()
    layout.dbu = library.dbu
    cell = layout.create_cell(top)
    inverter = copy_cell(layout, library, 'sg13g2_inv_1')
    cell.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    um = lambda *box: db.DBox(*box)
    layer = lambda spec: layout.layer(*spec)
    # the input pin A lies at (0.31, 1.52) to (0.625, 1.85) on Metal1: a via up to a Metal2 line 0.3 by 400 um
    cell.shapes(layer(VIA1)).insert(um(0.37, 1.59, 0.56, 1.78))
    cell.shapes(layer(METAL2)).insert(um(0.32, 1.50, 0.62, 401.50))
    if guarded:
        diode = copy_cell(layout, library, 'sg13g2_antennanp')
        cell.insert(db.CellInstArray(diode.cell_index(), db.Trans(db.Point(round(2.0 / layout.dbu), 0))))
        # a Metal1 bridge from the inverter's input to the diode's pin at (2.38, 1.13) to (2.63, 2.68)
        cell.shapes(layer(METAL1)).insert(um(0.31, 1.55, 2.63, 1.80))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--out', required=True, help='folder for long_wire.gds and guarded_wire.gds')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT', '/opt/pdk'))
    args = parser.parse_args()
    library = db.Layout()
    library.read(os.path.join(args.pdk_root, CELLS))
    os.makedirs(args.out, exist_ok=True)
    write_case(library, os.path.join(args.out, 'long_wire.gds'), 'long_wire', False)
    write_case(library, os.path.join(args.out, 'guarded_wire.gds'), 'guarded_wire', True)
    print('make_antenna_cases: wrote long_wire.gds and guarded_wire.gds to %s' % args.out)


if __name__ == '__main__':
    main()
