#!/usr/bin/env python3
# Hold buffer share
import argparse
import collections
import os
import re
import sys

import odb

# Hold buffers are found by name and by kind. repair_timing names every buffer that its hold repair inserts "hold"
# followed by a number, at the clock tree, at global routing and in each ECO round, and keeps that name when it later
# resizes the buffer. The ECO stage names its own hold buffers "eco_hold" followed by a number. The finish stage
# prefixes "cell_" to an instance that shares its name with a net. Delay cells
# are counted under any name, since nothing but hold repair places them. The flow's own list of the tree stage's
# hold buffers must be a subset of what the rule finds.
HOLD_NAME = re.compile(r'^(cell_)?(eco_)?hold\d+$')
DELAY_MASTER = re.compile(r'dlygate')


def signal_terms(master):
    inputs = outputs = 0
    for term in master.getMTerms():
        if term.getSigType() not in ('SIGNAL', 'CLOCK'):
            continue
        if term.getIoType() == 'INPUT':
            inputs += 1
        elif term.getIoType() == 'OUTPUT':
            outputs += 1
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser(description='Count hold buffers and their share of standard-cell area.')
    parser.add_argument('database', help='a final OpenDB database (.odb)')
    parser.add_argument('--limit', type=float, default=10.0, help='largest share of cell area in percent')
    parser.add_argument('--listed', help="the flow's list of hold buffers, one name a line")
    parser.add_argument('--report', help='report file')
    options = parser.parse_args()
    lines = []

    def say(text):
        print('hold_buffers: ' + text)
        lines.append(text)

    failures = []

    def fail(text):
        say('FAIL ' + text)
        failures.append(text)

    # load the database
    if not os.path.isfile(options.database):
        fail('%s is missing' % options.database)
        return finish(lines, failures, options.report)
    database = odb.dbDatabase.create()
    odb.read_db(database, options.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail('%s holds no design' % options.database)
        return finish(lines, failures, options.report)
    say('reading %s (%s)' % (options.database, block.getName()))

    # sort the instances
    # The total counts every cell but macros and fill, as the flow's own hold buffer report does.
    scale = block.getDbUnitsPerMicron() ** 2
    total_area = 0.0
    instances = 0
    hold = collections.Counter()
    hold_area = collections.Counter()
    found = set()
    not_buffers = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getType() == 'CORE_SPACER':
            continue
        area = master.getWidth() * master.getHeight() / scale
        total_area += area
        instances += 1
        name = instance.getName()
        if HOLD_NAME.match(name) or DELAY_MASTER.search(master.getName()):
            found.add(name)
            hold[master.getName()] += 1
            hold_area[master.getName()] += area
            if signal_terms(master) != (1, 1):
                not_buffers.append('%s (%s)' % (name, master.getName()))
    if not instances:
        fail('no standard cells in %s' % options.database)
        return finish(lines, failures, options.report)

    # compare with the flow's own list
    if options.listed:
        if not os.path.isfile(options.listed):
            fail('%s is missing' % options.listed)
        else:
            with open(options.listed) as handle:
                listed = {line.strip() for line in handle if line.strip()}
            present = {name for name in listed if block.findInst(name)}
            missed = sorted(present - found)
            say('%d of the %d listed hold buffers remain in the database' % (len(present), len(listed)))
            if missed:
                fail('%d listed hold buffers escape the rule, the first: %s' % (len(missed), missed[0]))

    # report the share
    count = sum(hold.values())
    area = sum(hold_area.values())
    share = 100.0 * area / total_area
    say('%-20s %8s %12s' % ('cell', 'count', 'area (um2)'))
    for name in sorted(hold):
        say('%-20s %8d %12.1f' % (name, hold[name], hold_area[name]))
    say('%d hold buffers of %d cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.1f%%)'
        % (count, instances, area, total_area, share, options.limit))
    if not_buffers:
        say('counted although not a plain buffer: %s' % ', '.join(not_buffers[:10]))
    if share > options.limit:
        fail('hold buffers take %.2f%% of the standard-cell area, over %.1f%%' % (share, options.limit))
    return finish(lines, failures, options.report)


def finish(lines, failures, report):
    verdict = 'FAIL' if failures else 'PASS'
    lines.append('hold buffers: %s' % verdict)
    print('hold_buffers: %s' % verdict)
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
