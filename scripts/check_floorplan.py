# Floorplan and scan targets on a placed database (openroad -python)
import os
import sys

import odb

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 5.0
NOTCH_WIDTH_PCT = 30.0
NOTCH_HEIGHT_PCT = 35.0
CHAIN_SPREAD_PCT = 10.0
EDGE_TOLERANCE_UM = 1.0
MOUTH_UM = 40.0
UPRIGHT = {"R0", "MX", "MY", "R180"}

# chains, top signal layer and top supply layer by routing level
LEVELS = {
    "pcbf_part": {"chains": 8, "top_layer": 6, "top_supply_layer": 6},
    "pcbf_top": {"chains": 12, "top_layer": 7, "top_supply_layer": 9},
}
PARTITIONS = {"u_part0": "R0", "u_part1": "MY", "u_part2": "MX", "u_part3": "R180"}

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def microns(value):
    return value / units


def box_text(box):
    return f"({microns(box.xMin()):.1f} {microns(box.yMin()):.1f} {microns(box.xMax()):.1f} {microns(box.yMax()):.1f})"


def inside(inner, outer):
    return (inner.xMin() >= outer.xMin() and inner.yMin() >= outer.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def is_plain_flop(master):
    return master.getName().startswith(("DFF", "ASYNC_DFF"))


def is_repeater(master):
    return master.getName().startswith(("BUF", "INV", "HB")) and master.getMTermCount() <= 4


if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit scripts/check_floorplan.py DATABASE.odb")
path = sys.argv[1]
if not os.path.isfile(path):
    sys.exit(f"check_floorplan: FAIL, {path} does not exist")

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()
level = LEVELS.get(block.getName())
if level is None:
    sys.exit(f"check_floorplan: FAIL, unknown block {block.getName()}")
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
print(f"{block.getName()}: die {box_text(die)} um, core {box_text(core)} um, {len(insts)} instances")

# utilization
if block.getName() == "pcbf_part":
    used = sum(inst.getMaster().getArea() for inst in insts if not inst.getMaster().isFiller())
    utilization = 100.0 * used / core.area()
    print(f"utilization_pct {utilization:.1f}")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE:.0f} points of {UTILIZATION_PCT:.0f}%")

# the filter bank's notch at the top
notch = None
if block.getName() == "pcbf_top":
    hard_blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    obstructions = [obstruction.getBBox() for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer() is not None]
    corner_boxes = [box for box in hard_blockages + obstructions
                    if box.xMax() == die.xMax() and box.yMax() == die.yMax()]
    if not corner_boxes:
        fail("no keep-out in the north-east corner")
    else:
        notch = max(corner_boxes, key=lambda box: box.getDX() * box.getDY())
        width_pct = 100.0 * notch.getDX() / die.dx()
        height_pct = 100.0 * notch.getDY() / die.dy()
        print(f"notch {box_text(notch)} um, {width_pct:.1f}% of the width, {height_pct:.1f}% of the height")
        if abs(width_pct - NOTCH_WIDTH_PCT) > 1.0 or abs(height_pct - NOTCH_HEIGHT_PCT) > 1.0:
            fail(f"notch is {width_pct:.1f}% x {height_pct:.1f}%, not {NOTCH_WIDTH_PCT:.0f}% x {NOTCH_HEIGHT_PCT:.0f}%")
        blocked = {box.getTechLayer().getName() for box in obstructions if inside(notch, box)}
        for layer in tech.getLayers():
            if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= 9 and layer.getName() not in blocked:
                fail(f"notch has no routing obstruction on {layer.getName()}")
        rows_inside = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), notch)]
        if rows_inside and not any(inside(notch, box) for box in hard_blockages):
            fail(f"notch holds rows, e.g. {rows_inside[0]}, and no placement blockage")
        for inst in insts:
            if inst.isPlaced() and overlaps(inst.getBBox(), notch):
                fail(f"instance {inst.getName()} lies in the notch")
                break

# pin sides
centre_x = (die.xMin() + die.xMax()) // 2
centre_y = (die.yMin() + die.yMax()) // 2
channel_x = None
hub_x = notch.xMin() if notch is not None else None
placed_partitions = {macro.getName(): macro for macro in macros if macro.getName() in PARTITIONS}
if len(placed_partitions) == 4:
    west = max(placed_partitions[name].getBBox().xMax() for name in ("u_part0", "u_part2"))
    east = min(placed_partitions[name].getBBox().xMin() for name in ("u_part1", "u_part3"))
    channel_x = (west + east) // 2
    hub_x = max(macro.getBBox().xMax() for macro in placed_partitions.values())
tolerance = EDGE_TOLERANCE_UM * units


def side_of(box):
    if notch is not None:
        if abs(box.xMax() - notch.xMin()) <= tolerance and box.yMin() >= notch.yMin():
            return "notch_west"
        if abs(box.yMax() - notch.yMin()) <= tolerance and box.xMin() >= notch.xMin():
            return "notch_south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    return "inside"


# Pin places of the specification's floorplan ("Arnsberg-PCBF design specification", "Pins"). The
# scan pins of chain 11, on s_axil_aclk, stand with the AXI4-Lite pins in the foot.
def expected_place(name, box, side):
    if block.getName() == "pcbf_part":
        if side == "north":
            return box.xMin() >= centre_x
        return side == "east" and box.yMin() >= centre_y
    if name.startswith("s_axis_"):
        return side in ("notch_west", "notch_south")
    if name.startswith(("m_axis_", "s_axil_")) or name in ("scan_in[11]", "scan_out[11]"):
        return side == "south" and hub_x is not None and box.xMin() >= hub_x
    if channel_x is None:
        return False
    return side == "south" and abs((box.xMin() + box.xMax()) // 2 - channel_x) <= MOUTH_UM * units


misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = pin_boxes(bterm)
    if not boxes:
        fail(f"pin {bterm.getName()} is not placed")
        continue
    box = boxes[0]
    side = side_of(box)
    if not expected_place(bterm.getName(), box, side):
        misplaced.append(f"{bterm.getName()} on {side} at {box_text(box)}")
    if notch is not None and overlaps(box, notch):
        fail(f"pin {bterm.getName()} lies in the notch")
for line in misplaced[:10]:
    fail(f"pin {line}")
if len(misplaced) > 10:
    fail(f"{len(misplaced) - 10} more pins off their edge")

# macro orientation
for macro in macros:
    orient = macro.getOrient()
    if orient not in UPRIGHT:
        fail(f"macro {macro.getName()} is turned by 90 degrees ({orient})")
    if macro.getName() in PARTITIONS and orient != PARTITIONS[macro.getName()]:
        fail(f"partition {macro.getName()} is {orient}, not {PARTITIONS[macro.getName()]}")
if block.getName() == "pcbf_top" and len(placed_partitions) != 4:
    fail(f"{len(placed_partitions)} of the 4 partitions are placed")

# scan chains


def clock_source(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        clock_pin = cell.findITerm("CLK") or cell.findITerm("A")
        net = clock_pin.getNet() if clock_pin else None
    return None


def next_stage(net, seen):
    # Walk forward through repeaters to the next scan input, partition or port.
    found = []
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal() or inst.getName() in seen:
            continue
        if pin == "SI":
            found.append(("flop", inst))
        elif inst.getName() in PARTITIONS and pin.startswith("scan_in["):
            found.append(("partition", inst, pin))
        elif is_repeater(inst.getMaster()):
            seen.add(inst.getName())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                found.extend(next_stage(output.getNet(), seen))
    return found


scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
plain_flops = [inst for inst in insts if is_plain_flop(inst.getMaster())]
if plain_flops:
    fail(f"{len(plain_flops)} flops are not scan flops, e.g. {plain_flops[0].getName()}")

chained = set()
lengths = {}
for index in range(level["chains"]):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        fail(f"scan_in[{index}] is missing or unconnected")
        continue
    net = start.getNet()
    length = 0
    clocks = set()
    path_partitions = []
    end = None
    while True:
        stages = next_stage(net, set())
        if len(stages) != 1:
            fail(f"chain {index} forks or breaks after {length} flops ({len(stages)} next stages)")
            break
        stage = stages[0]
        if stage[0] == "port":
            end = stage[1]
            break
        if stage[0] == "partition":
            path_partitions.append(stage[1].getName())
            output = stage[1].findITerm(stage[2].replace("scan_in", "scan_out"))
            net = output.getNet() if output else None
        else:
            flop = stage[1]
            if flop.getName() in chained:
                fail(f"chain {index} meets {flop.getName()} twice")
                break
            chained.add(flop.getName())
            clocks.add(clock_source(flop))
            length += 1
            net = flop.findITerm("QN").getNet() or flop.findITerm("Q").getNet()
        if net is None:
            fail(f"chain {index} ends on an unconnected output after {length} flops")
            break
    if end is None:
        continue
    lengths[index] = length
    print(f"chain {index}: {length} flops, clock {', '.join(sorted(str(clock) for clock in clocks)) or 'none'}"
          + (f", through {' '.join(path_partitions)}" if path_partitions else ""))
    if end != f"scan_out[{index}]":
        fail(f"chain {index} ends at {end}, not scan_out[{index}]")
    if len(clocks) > 1:
        fail(f"chain {index} changes clock")
    if block.getName() == "pcbf_top" and index < 8 and path_partitions != sorted(PARTITIONS):
        fail(f"chain {index} passes {path_partitions}, not u_part0 to u_part3 in order")
    if block.getName() == "pcbf_top" and index >= 8:
        wanted = "s_axil_aclk" if index == 11 else "clk"
        if length and clocks != {wanted}:
            fail(f"chain {index} is clocked by {clocks}, not {wanted}")
unchained = len(scan_flops) - len(chained)
if unchained:
    fail(f"{unchained} scan flops are on no chain")
if block.getName() == "pcbf_part" and lengths and min(lengths.values()) > 0:
    shortest = min(lengths.values())
    longest = max(lengths.values())
    spread = 100.0 * (longest - shortest) / shortest
    if spread > CHAIN_SPREAD_PCT:
        fail(f"chain lengths {shortest} to {longest} differ by {spread:.0f}%")

# routing layers
layers = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
top_level = level["top_layer"]
supply_level = level["top_supply_layer"]
print(f"routing layers {layers.get(block.getMinRoutingLayer())} to {layers.get(block.getMaxRoutingLayer())}")
if block.getMaxRoutingLayer() != top_level:
    fail(f"signal routing ends on {layers.get(block.getMaxRoutingLayer())}, not {layers[top_level]}")
for bterm in block.getBTerms():
    for box in pin_boxes(bterm):
        routing_level = box.getTechLayer().getRoutingLevel()
        limit = supply_level if bterm.getSigType() in ("POWER", "GROUND") else top_level
        if routing_level > limit:
            fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}, above {layers[limit]}")
            break
high_supply = {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
               for swire in net.getSWires() for box in swire.getWires()
               if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > supply_level}
for name in sorted(high_supply):
    fail(f"supply wires on {name}, above {layers[supply_level]}")

if failures:
    sys.exit(f"check_floorplan: FAIL, {len(failures)} findings in {path}")
print("check_floorplan: PASS")
