#!/usr/bin/env python3
# Approved cell check
import argparse
import collections
import fnmatch
import os
import re
import sys

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'logic', 'assign',
            'supply0', 'supply1', 'tri', 'parameter', 'localparam', 'always', 'initial', 'genvar'}
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.S)

# Front-end layers of the kit (Activ, GatPoly, Cont, nSD, pSD, NWell): a structure that draws any of them holds devices.
DEVICE_LAYERS = {1, 5, 6, 7, 14, 31}


def netlist_masters(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    modules = set(re.findall(r'\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)', text))
    used = collections.Counter()
    for statement in text.split(';'):
        statement = re.sub(r'^\s*(endmodule|end)\b', '', statement)
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            used[match.group(1)] += 1
    return used, modules


def layout_masters(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    used = collections.Counter()
    blocks = set()
    for instance in block.getInsts():
        master = instance.getMaster()
        used[master.getName()] += 1
        if master.isBlock() or master.isPad() or master.isCover():
            blocks.add(master.getName())
    return used, blocks


def gds_masters(path, approved, patterns):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit('check_cells: FAIL %s has %d top cells' % (path, len(tops)))
    device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in DEVICE_LAYERS]
    prefix = os.path.commonprefix(sorted(approved)) if len(approved) > 1 else ''

    def holds_devices(cell):
        return any(not cell.bbox_per_layer(index).empty() for index in device_layers)

    # walk down from the top, into hardened blocks but not into sealed macros
    used = collections.Counter()
    blocks = set()
    wiring = collections.Counter()
    pending = [(tops[0], 1)]
    while pending:
        parent, copies = pending.pop()
        for instance in parent.each_inst():
            cell = instance.cell
            name = cell.name
            count = copies * (instance.na * instance.nb if instance.is_regular_array() else 1)
            if name in approved:
                used[name] += count
            elif any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
                used[name] += count
                blocks.add(name)
                children = {child.cell.name for child in cell.each_inst()}
                if children & approved:
                    pending.append((cell, count))
            elif (prefix and name.startswith(prefix)) or holds_devices(cell):
                used[name] += count
            else:
                wiring[name] += count
    print('check_cells: top cell %s, %d wiring structures without devices (%d placements)'
          % (tops[0].name, len(wiring), sum(wiring.values())))
    return used, blocks


def main():
    parser = argparse.ArgumentParser(description='Fail on any cell that is not on the approved list.')
    parser.add_argument('design', help='a Verilog netlist, an OpenDB database (.odb) or a layout (.gds)')
    parser.add_argument('--approved', required=True, help='approved list, one cell a line')
    parser.add_argument('--macro', nargs='*', default=[], help='macro names or patterns that may stand in the design')
    options = parser.parse_args()

    # run layouts inside openroad
    if options.design.endswith('.odb'):
        try:
            import odb  # noqa: F401
        except ImportError:
            script = os.path.abspath(__file__)
            os.execvp('openroad', ['openroad', '-no_splash', '-python', '-exit', script] + sys.argv[1:])

    # run layouts with the klayout module
    if options.design.endswith(('.gds', '.gds.gz')):
        try:
            import klayout.db  # noqa: F401
        except ImportError:
            python = os.environ.get('PYTHON_EXE')
            if not python or os.path.realpath(python) == os.path.realpath(sys.executable):
                raise SystemExit('check_cells: FAIL no klayout module in %s, and PYTHON_EXE names no other'
                                 % sys.executable)
            os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])

    with open(options.approved) as handle:
        approved = {line.strip() for line in handle if line.strip()}
    print('check_cells: %d approved cells, reading %s' % (len(approved), options.design))

    # gather the masters in use
    if options.design.endswith(('.gds', '.gds.gz')):
        used, hierarchy = gds_masters(options.design, approved, options.macro)
        macros = hierarchy
        unexpected_blocks = set()
    elif options.design.endswith('.odb'):
        used, hierarchy = layout_masters(options.design)
        macros = {name for name in hierarchy if any(fnmatch.fnmatch(name, pattern) for pattern in options.macro)}
        unexpected_blocks = hierarchy - macros
    else:
        used, hierarchy = netlist_masters(options.design)
        macros = set()
        unexpected_blocks = set()
        for name in used:
            if any(fnmatch.fnmatch(name, pattern) for pattern in options.macro):
                macros.add(name)

    # judge each master
    bad = {}
    for name, count in sorted(used.items()):
        if name in approved or name in macros or name in hierarchy - unexpected_blocks:
            continue
        bad[name] = count
    for name in sorted(macros):
        print('check_cells: macro %-40s %6d' % (name, used[name]))
    cells = sum(count for name, count in used.items() if name in approved)
    print('check_cells: %d instances of %d approved cells' % (cells, len([n for n in used if n in approved])))
    for name, count in sorted(bad.items()):
        print('check_cells: FAIL %s is not approved (%d instances)' % (name, count))
    if not cells:
        print('check_cells: FAIL no approved cell is placed in %s' % options.design)
        return 1
    if bad:
        print('check_cells: FAIL %d cell types off the list' % len(bad))
        return 1
    print('check_cells: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
