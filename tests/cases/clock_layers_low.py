# Fault case for clock_layers: a partition whose clock trunk runs on M2 (openroad -python)
import os
import sys

import odb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(platform, "asap7_tech_1x_201209.lef"))
odb.read_lef(database, os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"))
tech = database.getTech()

chip = odb.dbChip.create(database, tech)
block = odb.dbBlock.create(chip, "pcbf_part")
units = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 60 * units, 60 * units))


def cell(master, name, x, y):
    inst = odb.dbInst.create(block, database.findMaster(master), name)
    inst.setLocation(x * units, y * units)
    inst.setPlacementStatus("PLACED")
    return inst


def route(net, layer, points):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer(layer), "ROUTED")
    for x, y in points:
        encoder.addPoint(int(x * units), int(y * units))
    encoder.end()


# clk port, a root buffer, a branch buffer and two flops
clock = odb.dbNet.create(block, "clk")
odb.dbBTerm.create(clock, "clk").setIoType("INPUT")
root = cell("BUFx12_ASAP7_75t_L", "root", 2, 2)
branch = cell("BUFx12_ASAP7_75t_L", "branch", 50, 2)
flops = [cell("DFFHQNx1_ASAP7_75t_L", f"flop{index}", 50, 10 + 10 * index) for index in range(2)]
trunk = odb.dbNet.create(block, "trunk")
leaf = odb.dbNet.create(block, "leaf")
root.findITerm("A").connect(clock)
root.findITerm("Y").connect(trunk)
branch.findITerm("A").connect(trunk)
branch.findITerm("Y").connect(leaf)
for flop in flops:
    flop.findITerm("CLK").connect(leaf)

# The port's net is on M5, the trunk on M2, so 10 of 58 um of non-leaf wire lie on M5-M6.
route(clock, "M5", [(0, 2), (10, 2)])
route(trunk, "M2", [(2, 2), (50, 2)])
route(leaf, "M4", [(50, 2), (50, 20)])

odb.write_db(database, sys.argv[1])
