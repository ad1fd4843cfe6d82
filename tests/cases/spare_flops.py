# Fault cases for check_floorplan: a spare flop beside a cluster of a placed partition (openroad -python)
import sys

import odb

fault, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

masters = {"plain_flop": "DFFHQNx1_ASAP7_75t_L", "unchained_flop": "SDFHx1_ASAP7_75t_L"}
if fault not in masters:
    sys.exit(f"unknown fault {fault}")

tie = next((inst for inst in block.getInsts() if inst.getName().startswith("spare_")
            and inst.getMaster().getType() == "CORE_TIELOW"), None)
if tie is None:
    sys.exit(f"{source} holds no spare cells")
prefix = tie.getName().rsplit("_", 1)[0]
tie_net = next(iterm.getNet() for iterm in tie.getITerms() if iterm.isOutputSignal())

# The tie net's dont_touch mark is lifted for the connection, as a change that takes a spare lifts it
flop = odb.dbInst.create(block, database.findMaster(masters[fault]), f"{prefix}_{masters[fault].split('_')[0]}")
tie_net.setDoNotTouch(False)
for iterm in flop.getITerms():
    if iterm.isInputSignal():
        iterm.connect(tie_net)
    elif iterm.getSigType() in ("POWER", "GROUND"):
        iterm.connect(block.findNet(iterm.getMTerm().getName()))
x, y = tie.getLocation()
flop.setLocation(x, y)
flop.setOrient(tie.getOrient())
flop.setPlacementStatus("PLACED")
flop.setDoNotTouch(True)
tie_net.setDoNotTouch(True)

odb.write_db(database, target)
