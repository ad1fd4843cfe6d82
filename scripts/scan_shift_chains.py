# Scan chains of a database, and its netlist for the shift simulation (openroad -python)
import os
import sys

import odb
import openroad

UNKNOWN = 0xFFFFFFFF

if len(sys.argv) not in (3, 4):
    sys.exit("usage: openroad -python -exit scripts/scan_shift_chains.py DATABASE.odb FOLDER [PARTITION.chains]")
path, folder = sys.argv[1:3]
partition_table = sys.argv[3] if len(sys.argv) == 4 else None
for name in (path, partition_table):
    if name is not None and not os.path.isfile(name):
        sys.exit(f"scan_shift_chains: FAIL, {name} does not exist")

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"read_db {{{path}}}")
block = openroad.get_db_block()

# The top counts each partition chain as the partition's own run found it.
partition_chains = {}
if partition_table is not None:
    with open(partition_table) as table:
        words = [line.split("//")[0].strip() for line in table]
    partition_chains = {index: int(word, 16) for index, word in enumerate(word for word in words if word)}

findings = []


def fail(message):
    findings.append(message)
    print(f"  FAIL {message}")


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def is_repeater(master):
    return master.getName().startswith(("BUF", "INV", "HB")) and master.getMTermCount() <= 4


def is_partition(inst):
    return inst.getMaster().isBlock() and inst.getMaster().getName() == "pcbf_part"


def next_stages(net, inverted, seen):
    # Walk forward through repeaters to the next scan input, partition or scan output.
    found = []
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            found.append(("port", bterm.getName(), inverted))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal() or inst.getName() in seen:
            continue
        if pin == "SI" and is_scan_flop(inst.getMaster()):
            found.append(("flop", inst, inverted))
        elif is_partition(inst) and pin.startswith("scan_in["):
            found.append(("partition", (inst, pin), inverted))
        elif is_repeater(inst.getMaster()):
            seen.add(inst.getName())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                flips = inst.getMaster().getName().startswith("INV")
                found.extend(next_stages(output.getNet(), inverted != flips, seen))
    return found


# chains, walked from each scan_in
inputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                key=lambda bterm: int(bterm.getName()[8:-1]))
chained = set()
words = []
for index, start in enumerate(inputs):
    if start.getName() != f"scan_in[{index}]":
        sys.exit(f"scan_shift_chains: FAIL, scan_in[{index}] is missing")
    net = start.getNet()
    flops = 0
    inverted = False
    passed = []
    end = None
    while True:
        if net is None:
            fail(f"chain {index} ends on an unconnected output after {flops} flops")
            break
        stages = next_stages(net, False, set())
        if len(stages) != 1:
            fail(f"chain {index} forks or breaks after {flops} flops in the database ({len(stages)} next stages)")
            break
        kind, item, flipped = stages[0]
        inverted = inverted != flipped
        if kind == "port":
            end = item
            break
        if kind == "partition":
            inst, pin = item
            if f"{inst.getName()}/{pin}" in chained:
                fail(f"chain {index} meets {inst.getName()}/{pin} twice")
                break
            chained.add(f"{inst.getName()}/{pin}")
            word = partition_chains.get(int(pin[8:-1]), UNKNOWN)
            if word == UNKNOWN:
                fail(f"chain {index} passes {inst.getName()} on a partition chain that has no single path")
                break
            flops += word >> 1
            inverted = inverted != bool(word & 1)
            passed.append(inst.getName())
            output = inst.findITerm(pin.replace("scan_in", "scan_out"))
            net = output.getNet() if output is not None else None
            continue
        if item.getName() in chained:
            fail(f"chain {index} meets {item.getName()} twice")
            break
        chained.add(item.getName())
        flops += 1
        inverted = not inverted
        net = item.findITerm("QN").getNet()
    if end is None:
        words.append((UNKNOWN, f"chain {index}: no single path from scan_in[{index}]"))
        continue
    if end != f"scan_out[{index}]":
        fail(f"chain {index} ends at {end}, not scan_out[{index}]")
        words.append((UNKNOWN, f"chain {index}: ends at {end}"))
        continue
    through = f", through {' '.join(passed)}" if passed else ""
    polarity = "inverted" if inverted else "plain"
    print(f"chain {index}: {flops} flops, {polarity}{through}")
    words.append((flops * 2 + int(inverted), f"chain {index}: {flops} flops, {polarity}{through}"))

scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
unchained = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
if unchained:
    fail(f"{len(unchained)} scan flops are on no chain, e.g. {unchained[0]}")
print(f"{len(scan_flops)} scan flops, {len(scan_flops) - len(unchained)} on chains")

# One word a chain for $readmemh: the flops times two, plus 1 where scan_out returns scan_in
# inverted, or all ones where the chain has no single path to its own scan_out
os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, f"{block.getName()}.chains"), "w") as table:
    for word, comment in words:
        table.write(f"{word:08x} // {comment}\n")

# Netlist without taps, fill and decap, which have no function
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        odb.dbInst_destroy(inst)
design.evalTclString(f"write_verilog {{{os.path.join(folder, block.getName() + '.v')}}}")

if findings:
    sys.exit(f"scan_shift_chains: FAIL, {len(findings)} findings in {path}")
print("scan_shift_chains: PASS")
