# Cells and wires changed since the start database
import argparse
import hashlib
import re
import sys

import odb

# Cells the back end added, which the change must keep: tree, repair, hold, ties, antennas and the ECO's clock buffers.
BACK_END = re.compile(r'^(clkbuf_|clock_|hold\d|eco_hold\d|eco_load\d|eco_skew\d|eco_clock_balance\d|fanout\d|wire\d'
                      r'|max_length\d|load_slew\d|split\d|rebuffer\d|input\d|output\d|tie_split\d|antenna_guard_'
                      r'|ANTENNA_|u_merger_u_buffer_\w+_delay)')


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def cells(block):
    found = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() == 'CORE_SPACER':
            continue
        found[instance.getName()] = (master.getName(), instance.getLocation(), instance.getOrient(), master.isBlock())
    return found


def wires(block):
    found = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            found[net.getName()] = None
            continue
        shapes = []
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            if kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                shapes.append(repr(decoder.getPoint()))
            elif kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                shapes.append('via')
            elif kind == odb.dbWireDecoder.PATH:
                layer = decoder.getLayer()
                shapes.append('path ' + (layer.getName() if layer else ''))
        found[net.getName()] = hashlib.sha1(' '.join(shapes).encode()).hexdigest()
    return found


def main():
    parser = argparse.ArgumentParser(description='Report what an ECO changed against its start, and check its rules.')
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--new-cells', required=True, help='cells the change set adds, one a line')
    parser.add_argument('--removed-cells', required=True, help='base cells the change set takes away, one a line')
    parser.add_argument('--report', required=True)
    options = parser.parse_args()

    start, final = load(options.start), load(options.final)
    before, after = cells(start), cells(final)
    planned_new = set(open(options.new_cells).read().split())
    planned_removed = set(open(options.removed_cells).read().split())

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1:3] != after[name][1:3])
    wires_before, wires_after = wires(start), wires(final)
    rerouted = sorted(name for name in wires_after if wires_before.get(name, '') != wires_after[name])
    gone = sorted(set(wires_before) - set(wires_after))

    # the rules of the change
    failures = []
    for name in removed:
        if before[name][3]:
            failures.append('macro %s (%s) was removed' % (name, before[name][0]))
        elif name not in planned_removed:
            failures.append('%s (%s) was removed, but the change set keeps it' % (name, before[name][0]))
        elif BACK_END.match(name) or before[name][0].startswith(('sg13g2_slgcp', 'sg13g2_tie', 'sg13g2_antenna')):
            failures.append('%s (%s) is the back end\'s and was removed' % (name, before[name][0]))
    for name in moved:
        if name not in resized:
            failures.append('%s (%s) moved' % (name, after[name][0]))
    for name in resized:
        if before[name][3]:
            failures.append('macro %s changed master' % name)

    lines = ['ECO against %s' % options.start, '',
             '| figure | count |', '| --- | --- |',
             '| cells added | %d |' % len(added),
             '| of them from the change set | %d |' % len(set(added) & planned_new),
             '| of them added by repair | %d |' % len(set(added) - planned_new),
             '| cells removed | %d |' % len(removed),
             '| cells resized | %d |' % len(resized),
             '| start cells moved | %d |' % len(moved),
             '| nets rerouted | %d |' % len(rerouted),
             '| nets gone | %d |' % len(gone), '']
    for title, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        for name in names:
            master = after.get(name, before.get(name))[0]
            if title == 'resized':
                master = '%s to %s' % (before[name][0], after[name][0])
            lines.append('%-8s %s %s' % (title, name, master))
    for name in rerouted:
        lines.append('rerouted %s' % name)
    for failure in failures:
        lines.append('FAIL ' + failure)
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines[2:12]:
        print('compare: ' + line)
    for failure in failures[:20]:
        print('compare: FAIL ' + failure)
    if failures:
        print('compare: FAIL %d rule breaks, see %s' % (len(failures), options.report))
        return 1
    print('compare: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
