# Share of the routed non-leaf clock wire on the level's clock layers (openroad -python)
import os
import sys

import odb

LIMIT_PCT = 85.0

# clock ports and clock layers by level
LEVELS = {
    "pcbf_part": {"clocks": ["clk"], "layers": ["M5", "M6"]},
    "pcbf_top": {"clocks": ["clk", "s_axil_aclk"], "layers": ["M6", "M7"]},
}

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit scripts/clock_layers.py DATABASE.odb")
path = sys.argv[1]
if not os.path.isfile(path):
    sys.exit(f"clock_layers: FAIL, {path} does not exist")

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
level = LEVELS.get(block.getName())
if level is None:
    sys.exit(f"clock_layers: FAIL, unknown block {block.getName()}")


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def is_repeater(master):
    return master.getName().startswith(("BUF", "INV", "CKINV", "HB")) and master.getMTermCount() <= 4


# Clock nets, walked from the clock ports through repeaters and clock gates. A net is a leaf when
# it drives a register's or a macro's clock pin itself.
leaf = {}
pending = []
for name in level["clocks"]:
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"clock_layers: FAIL, clock port {name} is missing or unconnected")
    pending.append(bterm.getNet())
while pending:
    net = pending.pop()
    if net.getName() in leaf:
        continue
    leaf[net.getName()] = False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        output = None
        if is_clock_gate(master) and pin == "CLK":
            output = inst.findITerm("GCLK")
        elif is_repeater(master):
            output = inst.getFirstOutput()
        elif master.isBlock() or pin == "CLK":
            leaf[net.getName()] = True
        if output is not None and output.getNet() is not None:
            pending.append(output.getNet())

# routed length of the non-leaf nets by layer
non_leaf = sorted(name for name, is_leaf in leaf.items() if not is_leaf)
if not non_leaf:
    sys.exit(f"clock_layers: FAIL, no non-leaf clock net in {path}")
lengths = {}
unrouted = []
# Off the clock layers: each net's length, and pieces up to SHORT_UM (pin access and jogs) apart
# from longer runs
SHORT_UM = 2.0
off_by_net = {}
off_short = 0
off_runs = 0
for name in non_leaf:
    wire = block.findNet(name).getWire()
    if wire is None:
        unrouted.append(name)
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    wire_path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(wire_path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            layer = shape.layer.getName()
            length = shape.shape.getLength()
            lengths[layer] = lengths.get(layer, 0) + length
            if layer not in level["layers"]:
                off_by_net[name] = off_by_net.get(name, 0) + length
                if length <= SHORT_UM * units:
                    off_short += length
                else:
                    off_runs += length

total = sum(lengths.values())
wanted = sum(length for layer, length in lengths.items() if layer in level["layers"])
layer_names = "-".join(level["layers"])
print(f"{block.getName()}: {len(leaf)} clock nets, {len(non_leaf)} non-leaf")
for layer in sorted(lengths):
    print(f"  {layer}: {lengths[layer] / units:.1f} um")
if unrouted:
    sys.exit(f"clock_layers: FAIL, {len(unrouted)} non-leaf clock nets have no routed wire, e.g. {unrouted[0]}")
if total == 0:
    sys.exit(f"clock_layers: FAIL, the non-leaf clock nets have no wire in {path}")

print(f"  off the clock layers: {(off_short + off_runs) / units:.1f} um, {off_short / units:.1f} um in pieces"
      f" up to {SHORT_UM:.0f} um long and {off_runs / units:.1f} um in longer runs, on {len(off_by_net)} nets")
for name, length in sorted(off_by_net.items(), key=lambda item: -item[1])[:8]:
    net = block.findNet(name)
    driver = next((f"{iterm.getInst().getName()} ({iterm.getInst().getMaster().getName()})"
                   for iterm in net.getITerms() if iterm.isOutputSignal()), "a port")
    print(f"    {name}: {length / units:.1f} um off, driven by {driver}, {net.getITermCount()} pins")

share = 100.0 * wanted / total
print(f"clock_layer_share_pct {share:.1f} ({wanted / units:.1f} of {total / units:.1f} um on {layer_names})")
if share < LIMIT_PCT:
    sys.exit(f"clock_layers: FAIL, {share:.1f}% of the non-leaf clock wire is on {layer_names},"
             f" below the specification's {LIMIT_PCT:.0f}%")
print("clock_layers: PASS")
