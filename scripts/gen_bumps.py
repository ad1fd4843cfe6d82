# Feed points of the top's supply bumps on its M9 straps (openroad -python)
#
# Writes the [power] sources of the sign-off configuration, as a file that it includes. VDD and VSS bumps each sit on a 40 um
# grid, VSS offset by half a pitch in both directions, and each is modelled as points on the M9
# straps of its rail under its 16 um pad. Bumps over the notch belong to the filter bank.
import os
import sys

import odb

PITCH_UM = 40.0
PAD_UM = 16.0
FIRST_UM = {"VDD": 20.0, "VSS": 40.0}
POINT_STEP_UM = 6.0

if len(sys.argv) != 3:
    sys.exit("usage: openroad -no_init -no_splash -python -exit scripts/gen_bumps.py DATABASE.odb SOURCES.toml")
path = sys.argv[1]
if not os.path.isfile(path):
    sys.exit(f"gen_bumps: {path} does not exist")

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def microns(value):
    return value / units


# The notch is the routing obstruction on M9
notches = [obstruction.getBBox() for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer() is not None
           and obstruction.getBBox().getTechLayer().getName() == "M9"]
if not notches:
    sys.exit("gen_bumps: no obstruction on M9, so the notch is unknown")
notch = [notches[0].xMin(), notches[0].yMin(), notches[0].xMax(), notches[0].yMax()]


def in_notch(x, y):
    return microns(notch[0]) <= x <= microns(notch[2]) and microns(notch[1]) <= y <= microns(notch[3])


lines = ["[power]",
         f"# Bumps on a {PITCH_UM:.0f} um grid for each rail, points on the M9 straps under each {PAD_UM:.0f} um pad,",
         f"# written by scripts/gen_bumps.py from {os.path.basename(path)}"]
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"gen_bumps: no net {net_name}")
    straps = [box for wire in net.getSWires() for box in wire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == "M9"]
    if not straps:
        sys.exit(f"gen_bumps: {net_name} has no M9 straps")

    points = []
    bumps = 0
    y = FIRST_UM[net_name]
    while y < microns(die.yMax()):
        x = FIRST_UM[net_name]
        while x < microns(die.xMax()):
            if not in_notch(x, y):
                found = []
                for strap in straps:
                    x0, x1 = microns(strap.xMin()), microns(strap.xMax())
                    y0, y1 = microns(strap.yMin()), microns(strap.yMax())
                    if x1 < x - PAD_UM / 2 or x0 > x + PAD_UM / 2:
                        continue
                    low, high = max(y0, y - PAD_UM / 2), min(y1, y + PAD_UM / 2)
                    if low > high:
                        continue
                    strap_x = (x0 + x1) / 2
                    for offset in (-POINT_STEP_UM, 0.0, POINT_STEP_UM):
                        found.append((strap_x, min(max(y + offset, low), high)))
                if found:
                    bumps += 1
                    points.extend(sorted(set(found)))
            x += PITCH_UM
        y += PITCH_UM
    lines.append(f"# {net_name}: {bumps} bumps, {len(points)} points")
    lines.append(f"sources.{net_name} = [")
    lines.extend(f'  ["M9", {point_x:.3f}, {point_y:.3f}],' for point_x, point_y in points)
    lines.append("]")

with open(sys.argv[2], "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"gen_bumps: {sys.argv[2]}")
