# Fault case for slvt_share: three SLVT inverters and one RVT inverter, with taps and fill (openroad -python)
import os
import sys

import odb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(platform, "asap7_tech_1x_201209.lef"))
for flavour in ("R", "SL"):
    odb.read_lef(database, os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))

chip = odb.dbChip.create(database, database.getTech())
block = odb.dbBlock.create(chip, "pcbf_part")
units = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 20 * units, 20 * units))

cells = ["INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R",
         "TAPCELL_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R", "DECAPx2_ASAP7_75t_R"]
for index, name in enumerate(cells):
    inst = odb.dbInst.create(block, database.findMaster(name), f"cell{index}")
    inst.setLocation(index * 2 * units, 0)
    inst.setPlacementStatus("PLACED")

odb.write_db(database, sys.argv[1])
