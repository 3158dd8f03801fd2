import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python floorplan_pin_over_macro.py FLOORPLAN_ODB CASE_ODB")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()

# westmost macro flush with the north core edge
flush = [instance for instance in block.getInsts()
         if instance.getMaster().isBlock() and instance.getBBox().yMax() == core.yMax()]
if not flush:
    sys.exit("floorplan_pin_over_macro: no macro flush with the north core edge")
macro = min(flush, key=lambda instance: instance.getBBox().xMin())
centre = (macro.getBBox().xMin() + macro.getBBox().xMax()) // 2

# nearest north pin, moved over the macro's centre
north = [(box, bterm) for bterm in block.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
         if box.yMax() == die.yMax()]
if not north:
    sys.exit("floorplan_pin_over_macro: no pin on the north edge")
box, bterm = min(north, key=lambda pair: abs((pair[0].xMin() + pair[0].xMax()) // 2 - centre))
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
low, high = box.yMin(), box.yMax()
for bpin in list(bterm.getBPins()):
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(bterm)
odb.dbBox.create(bpin, layer, centre - width // 2, low, centre - width // 2 + width, high)
bpin.setPlacementStatus("PLACED")
print(f"floorplan_pin_over_macro: {bterm.getName()} moved over {macro.getName()} to x {centre / block.getDbUnitsPerMicron():.3f} um")

odb.write_db(database, sys.argv[2])
