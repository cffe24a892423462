"""Breaks a placed scmp_channel so that the floorplan check must fail on it.

    openroad -python -exit tests/cases/channel_floorplan_broken.py GOOD.odb BROKEN.odb

The die grows by one row at its north edge, as channel-final-7's did, so that the
outline misses the frozen figure. The target channel-check-floorplan-broken passes
only when the check fails and names the outline.
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + int(round(0.27 * unit))))

odb.write_db(db, sys.argv[2])
