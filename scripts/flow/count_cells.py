#!/usr/bin/env python3
# Synthesis cell count
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description='Write the cell count of a synthesized netlist.')
    parser.add_argument('stat', help='Yosys stat -json output')
    parser.add_argument('report')
    parser.add_argument('--level', required=True)
    options = parser.parse_args()

    with open(options.stat) as handle:
        design = json.load(handle)['design']
    types = design['num_cells_by_type']

    # group the cells
    macros = sum(count for name, count in types.items() if not name.startswith('sg13g2_'))
    flops = sum(count for name, count in types.items() if 'dfrbp' in name or 'dfbbp' in name)
    gates = sum(count for name, count in types.items() if 'lgcp' in name)
    buffers = sum(count for name, count in types.items() if name.startswith(('sg13g2_buf', 'sg13g2_inv')))
    ties = sum(count for name, count in types.items() if name.startswith('sg13g2_tie'))
    cells = design['num_cells'] - macros
    rows = [
        ('level', options.level),
        ('cells', cells),
        ('flops', flops),
        ('clock_gates', gates),
        ('buffers_and_inverters', buffers),
        ('tie_cells', ties),
        ('logic_cells', cells - flops - gates - buffers - ties),
        ('macros', macros),
        ('cell_area_um2', '%.0f' % design['area']),
        ('flop_area_um2', '%.0f' % design.get('sequential_area', 0.0)),
    ]
    with open(options.report, 'w') as handle:
        for name, value in rows:
            handle.write('%-22s %s\n' % (name, value))
    print('synth: %s has %d cells (%d flops, %d clock gates) and %d macros, %.0f um2'
          % (options.level, cells, flops, gates, macros, design['area']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
