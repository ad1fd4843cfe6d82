# Fault case for channel_width: four partitions round a 20 um spine (openroad -python)
import os
import sys

import odb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(platform, "asap7_tech_1x_201209.lef"))
tech = database.getTech()
units = tech.getDbUnitsPerMicron()

library = odb.dbLib.create(database, "partition_outline", tech)
outline = odb.dbMaster.create(library, "pcbf_part")
outline.setType("BLOCK")
outline.setWidth(142 * units)
outline.setHeight(147 * units)
outline.setFrozen()

chip = odb.dbChip.create(database, tech)
block = odb.dbBlock.create(chip, "pcbf_top")
block.setDieArea(odb.Rect(0, 0, 459 * units, 306 * units))

# 12 um between the columns, 20 um between the rows
places = {
    "u_part0": (0, 0, "R0"),
    "u_part1": (154, 0, "MY"),
    "u_part2": (0, 167, "MX"),
    "u_part3": (154, 167, "R180"),
}
for name, (x, y, orient) in places.items():
    inst = odb.dbInst.create(block, outline, name)
    inst.setOrient(orient)
    inst.setLocation(x * units, y * units)
    inst.setPlacementStatus("FIRM")

odb.write_db(database, sys.argv[1])
