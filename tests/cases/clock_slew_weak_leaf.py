# Fault case for clock_slew: the routed partition with one leaf buffer of the clock tree turned
# into a BUFx2, whose registers' clock pins then see far more than 60 ps (openroad -python)
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit tests/cases/clock_slew_weak_leaf.py IN.odb OUT.odb")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
weak = database.findMaster("BUFx2_ASAP7_75t_L")
leaves = sorted(i.getName() for i in block.getInsts() if i.getName().startswith("clkbuf_leaf_"))
if not leaves or weak is None:
    sys.exit("clock_slew_weak_leaf: no leaf buffer or no BUFx2 found")
inst = block.findInst(leaves[0])
if not inst.swapMaster(weak):
    sys.exit(f"clock_slew_weak_leaf: {leaves[0]} could not take a BUFx2")
print(f"clock_slew_weak_leaf: {leaves[0]} is now a BUFx2")
odb.write_db(database, sys.argv[2])
