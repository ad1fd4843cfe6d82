# Widths of the top's channels between partitions (openroad -python)
import os
import sys

import odb

LIMIT_UM = 12.0

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit scripts/channel_width.py DATABASE.odb")
path = sys.argv[1]
if not os.path.isfile(path):
    sys.exit(f"channel_width: FAIL, {path} does not exist")

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "pcbf_part"),
                    key=lambda inst: inst.getName())
if len(partitions) != 4:
    sys.exit(f"channel_width: FAIL, {len(partitions)} partitions in {path}, not 4")
unplaced = [inst.getName() for inst in partitions if not inst.isPlaced()]
if unplaced:
    sys.exit(f"channel_width: FAIL, {' '.join(unplaced)} not placed")

# facing pairs: outlines that overlap along one axis
widest = 0.0
faults = []
for index, first in enumerate(partitions):
    for second in partitions[index + 1:]:
        a = first.getBBox()
        b = second.getBBox()
        if min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
            gap = max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax())
            direction = "vertical"
        elif min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
            gap = max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax())
            direction = "horizontal"
        else:
            continue
        width = gap / units
        widest = max(widest, width)
        print(f"{direction} channel {first.getName()} - {second.getName()}: {width:.2f} um")
        if width <= 0:
            faults.append(f"{first.getName()} and {second.getName()} overlap")
        elif width > LIMIT_UM:
            faults.append(f"{direction} channel {first.getName()} - {second.getName()} is {width:.2f} um")

print(f"channel_width_um {widest:.2f}")
if faults:
    for fault in faults:
        print(f"  FAIL {fault}")
    sys.exit(f"channel_width: FAIL, wider than the specification's {LIMIT_UM:.0f} um or overlapping")
print("channel_width: PASS")
