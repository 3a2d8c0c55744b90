#!/usr/bin/env python3
# Approved cell list
import argparse
import collections
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402


def pin_groups(cell):
    pins = list(cell.children('pin'))
    for bus in cell.children('bus'):
        pins.extend(bus.children('pin'))
    return pins


def directions(cell):
    inputs = [pin.name() for pin in pin_groups(cell) if pin.get('direction') == 'input']
    outputs = [pin for pin in pin_groups(cell) if pin.get('direction') in ('output', 'inout')]
    return inputs, outputs


def is_sequential(cell):
    return any(cell.children(kind) for kind in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable'))


def is_buffer(cell):
    inputs, outputs = directions(cell)
    if is_sequential(cell) or len(inputs) != 1 or len(outputs) != 1 or not outputs[0].get('function'):
        return False
    function = liberty.Function(outputs[0].get('function'))
    return all(function.value(row) == row[inputs[0]] for row in liberty.truth_rows(inputs))


def is_four_to_one_mux(cell):
    inputs, outputs = directions(cell)
    if is_sequential(cell) or len(outputs) != 1 or len(inputs) != 6 or not outputs[0].get('function'):
        return False
    function = liberty.Function(outputs[0].get('function'))
    rows = list(liberty.truth_rows(inputs))

    # find two selects that pick a distinct data input each
    for selects in itertools.combinations(inputs, 2):
        data = [name for name in inputs if name not in selects]
        picked = set()
        for code in itertools.product((False, True), repeat=2):
            chosen = None
            for candidate in data:
                if all(function.value(row) == row[candidate] for row in rows
                       if (row[selects[0]], row[selects[1]]) == code):
                    chosen = candidate
                    break
            if chosen is None:
                break
            picked.add(chosen)
        if len(picked) == 4:
            return True
    return False


def removal_reason(cell, buffer_footprint):
    pins = pin_groups(cell)
    if any(pin.get('three_state') for pin in pins):
        return 'tri-state driver'
    if any(pin.get('driver_type') == 'bus_hold' for pin in pins):
        return 'bus keeper'
    if cell.children('latch') and not cell.get('clock_gating_integrated_cell'):
        return 'plain latch'
    if is_buffer(cell) and cell.get('cell_footprint') != buffer_footprint:
        return 'delay cell (footprint %s)' % cell.get('cell_footprint')
    if is_four_to_one_mux(cell):
        return '4:1 multiplexer'
    inputs, _ = directions(cell)
    if not is_sequential(cell) and len(inputs) == 4:
        return 'four-input combinational'
    return None


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path, encoding='utf-8', errors='replace') as handle:
            names.update(re.findall(r'^\s*MACRO\s+(\S+)', handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description='Derive the approved cell list from Liberty and LEF.')
    parser.add_argument('--liberty', nargs='+', required=True, help='one Liberty file a corner')
    parser.add_argument('--lef', nargs='*', default=[], help='cell LEF; cells without a layout are dropped')
    parser.add_argument('--out', required=True, help='folder for the lists')
    options = parser.parse_args()

    # read every corner
    corners = []
    for path in options.liberty:
        print('approved_cells: reading %s' % path)
        corners.append(liberty.library_cells(path))
    names = set(corners[0])
    for cells in corners[1:]:
        names &= set(cells)
    cells = corners[0]
    missing = sorted(set().union(*corners) - names)

    # name the buffer footprint
    footprints = collections.Counter(cells[name].get('cell_footprint') for name in names if is_buffer(cells[name]))
    buffer_footprint = footprints.most_common(1)[0][0] if footprints else None
    print('approved_cells: buffer footprint is %s' % buffer_footprint)

    # sort the cells
    layouts = lef_macros(options.lef) if options.lef else None
    approved = []
    removed = []
    for name in sorted(names):
        reason = removal_reason(cells[name], buffer_footprint)
        if reason is None and layouts is not None and name not in layouts:
            reason = 'no layout'
        if reason:
            removed.append((name, reason))
        else:
            approved.append(name)
    for name in missing:
        removed.append((name, 'missing from a corner'))

    # report and write
    for name, reason in removed:
        print('approved_cells: removed %-24s %s' % (name, reason))
    kit_dont_use = sorted(name for name in approved if cells[name].get('dont_use') == 'true')
    gates = sorted(name for name in approved if cells[name].get('clock_gating_integrated_cell'))
    print('approved_cells: %d approved, %d removed; allowed despite the kit\'s dont_use: %s'
          % (len(approved), len(removed), ' '.join(gates) or 'none'))
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, 'approved_cells.txt'), 'w') as handle:
        handle.write('\n'.join(approved) + '\n')
    with open(os.path.join(options.out, 'removed_cells.txt'), 'w') as handle:
        handle.write(''.join('%s %s\n' % item for item in removed))
    with open(os.path.join(options.out, 'cells.tcl'), 'w') as handle:
        handle.write('set approved_cells {%s}\n' % ' '.join(approved))
        handle.write('set removed_cells {%s}\n' % ' '.join(name for name, _ in removed))
        handle.write('set clock_gate_cells {%s}\n' % ' '.join(gates))
        handle.write('set kit_dont_use_cells {%s}\n' % ' '.join(kit_dont_use))
    return 0


if __name__ == '__main__':
    sys.exit(main())
