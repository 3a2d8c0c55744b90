# Bad layout for the negative test: one start cell moves by a site
import sys

import odb


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    added = set(open(sys.argv[3]).read().split())
    for instance in block.getInsts():
        if instance.getName().startswith('u_status.') and instance.getPlacementStatus() == 'PLACED' \
                and instance.getName() not in added:
            x, y = instance.getLocation()
            instance.setLocation(x + 480, y)
            print('move_cell: %s moved by one site' % instance.getName())
            break
    else:
        raise SystemExit('move_cell: FAIL no start cell of u_status found')
    odb.write_db(database, sys.argv[2])


if __name__ == '__main__':
    main()
