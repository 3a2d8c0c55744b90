# Damaged partition floorplan
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
macros = sorted((instance for instance in block.getInsts() if instance.getMaster().isBlock()),
                key=lambda instance: instance.getName())

# shift a macro off the grid and onto its neighbour
x, y = macros[1].getLocation()
macros[1].setPlacementStatus('PLACED')
macros[1].setLocation(macros[0].getLocation()[0] + 3, y)
print('make_bad_floorplan: moved %s onto %s' % (macros[1].getName(), macros[0].getName()))

# turn a south macro the wrong way
macros[-1].setPlacementStatus('PLACED')
macros[-1].setOrient('R0')
print('make_bad_floorplan: turned %s to R0' % macros[-1].getName())

# move a port to the north edge
port = block.findBTerm('in_valid')
for bpin in port.getBPins():
    box = bpin.getBoxes()[0]
    height = block.getDieArea().yMax()
    odb.dbBox_create(bpin, box.getTechLayer(), box.xMin(), height - box.getDY(), box.xMax(), height)
    odb.dbBox_destroy(box)
print('make_bad_floorplan: moved in_valid to the north edge')

# open a supply pin
for instance in block.getInsts():
    iterm = instance.findITerm('VDD')
    if iterm is not None and not instance.getMaster().isBlock():
        iterm.disconnect()
        print('make_bad_floorplan: opened %s/VDD' % instance.getName())
        break

odb.write_db(database, sys.argv[2])
