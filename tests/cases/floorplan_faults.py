# Fault cases for check_floorplan, each made from a placed partition (openroad -python)
import sys

import odb

fault, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
die = block.getDieArea()

if fault == "turned_bank":
    bank = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
    bank.setPlacementStatus("PLACED")
    bank.setOrient("R90")

elif fault == "west_pin":
    bterm = block.findBTerm("bp_valid")
    layer = database.getTech().findLayer("M4")
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, die.xMin(), die.yMin() + 10000, die.xMin() + 100, die.yMin() + 10024)
    pin.setPlacementStatus("FIRM")

elif fault == "broken_chain":
    flop = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("SDF") and inst.findITerm("SI").getNet() is not None)
    flop.findITerm("SI").disconnect()

else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(database, target)
