#!/usr/bin/env python3
# Small database for the hold buffer check
import argparse
import os
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description='Write a small database with flops and hold buffers.')
    parser.add_argument('out', help='database to write (.odb); the list of hold buffers goes beside it')
    parser.add_argument('--lef', nargs=2, required=True, help='technology LEF and cell LEF')
    parser.add_argument('--buffers', type=int, default=40)
    parser.add_argument('--stray', action='store_true', help='list a buffer whose name the rule does not know')
    options = parser.parse_args()

    database = odb.dbDatabase.create()
    for path in options.lef:
        odb.read_lef(database, path)
    chip = odb.dbChip_create(database, database.getTech())
    block = odb.dbBlock_create(chip, 'hold_heavy')

    # place twenty flops and the hold buffers
    flop = database.findMaster('sg13g2_dfrbpq_1')
    small = database.findMaster('sg13g2_buf_1')
    large = database.findMaster('sg13g2_buf_4')
    for index in range(20):
        odb.dbInst_create(block, flop, 'stage_reg_%d' % index)
    names = []
    for index in range(options.buffers):
        name = 'hold%d' % (100 + index)
        odb.dbInst_create(block, small, name)
        names.append(name)

    # add a resized hold buffer that the finish stage renamed
    odb.dbInst_create(block, large, 'cell_hold99')
    names.append('cell_hold99')
    if options.stray:
        odb.dbInst_create(block, small, 'keep_delay1')
        names.append('keep_delay1')

    odb.write_db(database, options.out)
    listed = os.path.splitext(options.out)[0] + '_listed.txt'
    with open(listed, 'w') as handle:
        handle.write('\n'.join(names) + '\n')
    print('hold_heavy: %s with %d hold buffers, list in %s' % (options.out, len(names), listed))
    return 0


if __name__ == '__main__':
    sys.exit(main())
