# Top floorplan with a scan pin on the west edge
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
layer = block.getTech().findLayer('Metal3')
dbu = block.getDbUnitsPerMicron()

# move scan_in[8] to the middle of the west edge
port = block.findBTerm('scan_in[8]')
for bpin in port.getBPins():
    box = bpin.getBoxes()[0]
    y = die.yMin() + die.dy() // 2
    odb.dbBox_create(bpin, layer, die.xMin(), y, die.xMin() + int(0.8 * dbu), y + int(0.2 * dbu))
    odb.dbBox_destroy(box)
print('make_west_scan_pin: moved scan_in[8] to the west edge')

odb.write_db(database, sys.argv[2])
