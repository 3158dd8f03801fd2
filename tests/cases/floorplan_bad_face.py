import sys

import odb

MIRRORED = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python floorplan_bad_face.py FLOORPLAN_ODB CASE_ODB")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# macro columns from west to east
columns = []
for instance in sorted((instance for instance in block.getInsts() if instance.getMaster().isBlock()),
                       key=lambda instance: instance.getBBox().xMin()):
    box = instance.getBBox()
    if columns and box.xMin() < columns[-1]["right"]:
        columns[-1]["macros"].append(instance)
        columns[-1]["right"] = max(columns[-1]["right"], box.xMax())
    else:
        columns.append({"macros": [instance], "right": box.xMax()})
if len(columns) < 3:
    sys.exit(f"floorplan_bad_face: {len(columns)} macro columns, expected at least 3")

# The second column's top macro is mirrored on its own footprint, so that
# its pins turn to the joint with the column east of it. OpenDB refuses to
# turn a LOCKED instance, so it is unlocked for the change.
macro = max(columns[1]["macros"], key=lambda instance: instance.getBBox().yMax())
corner = (macro.getBBox().xMin(), macro.getBBox().yMin())
status = macro.getPlacementStatus()
before = macro.getOrient()
macro.setPlacementStatus("PLACED")
macro.setOrient(MIRRORED[before])
macro.setLocation(*corner)
macro.setPlacementStatus(status)
print(f"floorplan_bad_face: {macro.getName()} turned from {before} to {macro.getOrient()}")

odb.write_db(database, sys.argv[2])
