"""Breaks a placed scmp_top so that the floorplan check must fail on it.

    openroad -python -exit tests/cases/top_floorplan_broken.py GOOD.odb BROKEN.odb

One prefetch SRAM turns its pins away from its partner, channel 3's partition moves
14 um east, and one standard cell lands on an SRAM.
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

sram = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
location = sram.getLocation()
status = sram.getPlacementStatus()
sram.setPlacementStatus("PLACED")
sram.setOrient("R0" if sram.getOrient() == "MY" else "MY")
sram.setLocation(*location)
sram.setPlacementStatus(status)

partition = block.findInst("u_channel3")
x, y = partition.getLocation()
status = partition.getPlacementStatus()
partition.setPlacementStatus("PLACED")
partition.setLocation(x + 14 * unit, y)
partition.setPlacementStatus(status)

cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE")
box = sram.getBBox()
cell.setLocation(box.xMin() + unit, box.yMin() + unit)

odb.write_db(db, sys.argv[2])
