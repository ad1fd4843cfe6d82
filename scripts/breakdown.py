# Cells, hold buffers, clock arrivals and power of one level's layout, by stage and purpose (openroad -python)
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tomllib

import odb

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
POWER_TOLERANCE_PCT = 0.1
timing = None

LEVELS = {
    "pcbf_part": {"sdc": "constraints/pcbf_part.func.sdc", "limits": "signoff/pcbf_part.limits.toml"},
    "pcbf_top": {"sdc": "constraints/pcbf_top.func.sdc", "limits": "signoff/pcbf_top.limits.toml"},
}

STAGES = [("3_place", "placement"), ("4_cts", "clock tree"), ("5_1_grt", "global route"),
          ("5_route", "detailed route"), ("6_final", "final")]

# Power groups
CLOCK = "clock network"
REGISTERS = "registers"
LOGIC = "combinational logic"
HOLD = "hold buffers"
REPAIR = "other repair buffers"
ECO = "ECO patch logic"
MACROS = "macros"
PHYSICAL = "tie, tap and fill"
GROUPS = [CLOCK, REGISTERS, LOGIC, HOLD, REPAIR, ECO, MACROS, PHYSICAL]

# Names that the flow's stages give the cells they add: the tree builder (clkbuf, clkload, delaybuf),
# the resizer's repair (hold, wire, load_slew, max_cap, max_length, fanout, rebuffer, split, clone,
# place at global placement, input and output at port buffering), our own hooks in flow/scripts and
# flow/pcbf_top, and the fillers
RULES = [
    ("clock tree buffers", CLOCK, r"clkbuf_.+"),
    ("clock tree dummy loads", CLOCK, r"clkload\d+"),
    ("clock tree delay buffers", CLOCK, r"delaybuf_\d+_.+"),
    ("clock gate clones", CLOCK, r"u_icg_clone\d+"),
    ("SRAM clock buffers", CLOCK, r"clock_sram_\d+(?:_repeater_\d+)?"),
    ("clock trunk and root", CLOCK, r"clock_trunk_\d+|clock_root"),
    ("clock split buffers", CLOCK, r"clock_split_\d+"),
    ("clock delay stages", CLOCK,
     r"clock_top_delay_\d+|clock_root_delay_\d+|axil_clock_delay_\d+|port_(?:clk|axil_clk)_delay_\d+_\d+"),
    ("hold buffers", HOLD, r"hold\d+|final_eco_hold_\d+|eco1_hold_\d+"),
    ("slew, capacitance and fanout repair", REPAIR,
     r"wire\d+|load_slew\d+|max_cap\d+|max_length\d+|fanout\d+|eco1_iso_\d+"),
    ("placement repair", REPAIR, r"place\d+"),
    ("setup repair", REPAIR, r"rebuffer\d+|split\d*|clone\d+"),
    ("port buffers", REPAIR, r"input\d+|output\d+"),
    ("ECO patch cells", ECO, r"eco1_cell_\d+|eco1_tie_\d+"),
    ("spare cells", PHYSICAL, r"spare_\d+_\d+_(?:tie|[A-Za-z0-9]+)"),
    ("fill", PHYSICAL, r"(?:ECO1_)?FILLER_\d+_\d+"),
    ("taps", PHYSICAL, r"PHY_EDGE_ROW_.+|TAP_TAPCELL_ROW_.+"),
]
RULES = [(purpose, group, re.compile(pattern)) for purpose, group, pattern in RULES]

# Repair buffers that a hold buffer's chain passes on its way to the pin it serves
CHAIN_PURPOSES = {"hold buffers", "slew, capacitance and fanout repair", "placement repair", "setup repair",
                  "port buffers"}

LEAF = re.compile(r"(?<!\\)/")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)")
THRESHOLD = re.compile(r"(.+)_ASAP7_75t_(L|SL|R)")
REGISTER_PINS = {"SI": "scan inputs (SI)", "SE": "scan enables (SE)", "D": "register data (D)", "CLK": "clock pins"}


def fail(message):
    if timing is not None and timing.poll() is None:
        timing.kill()
        timing.wait()
    sys.exit(f"breakdown: FAIL, {message}")


def master_kind(master):
    name = master.getName()
    kind = master.getType()
    if master.isBlock():
        return "macro"
    if kind == "CORE_WELLTAP":
        return "tap"
    if master.isFiller():
        if name.startswith("DECAP"):
            return "decap"
        if name.startswith("FILLER"):
            return "fill"
        fail(f"filler master {name} is neither fill nor decap")
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie"
    if kind == "CORE":
        return "core"
    fail(f"master {name} has type {kind}, which no group takes")


def classify(name, master, kind):
    """Purpose and power group of a cell, and whether its name follows a rule."""
    leaf = LEAF.split(name)[-1]
    matches = [(purpose, group) for purpose, group, pattern in RULES if pattern.fullmatch(leaf)]
    if len(matches) > 1:
        fail(f"cell {name} matches several rules: {', '.join(purpose for purpose, group in matches)}")
    if matches:
        purpose, group = matches[0]
        if purpose == "fill":
            if kind not in ("fill", "decap"):
                fail(f"cell {name} is named as fill but its master {master} is {kind}")
            return kind, group, True
        if purpose == "taps":
            if kind != "tap":
                fail(f"cell {name} is named as a tap but its master {master} is {kind}")
            return purpose, group, True
        if kind not in ("core", "tie"):
            fail(f"cell {name} is named for {purpose} but its master {master} is {kind}")
        if SEQUENTIAL.match(master) and purpose != "ECO patch cells":
            fail(f"register {name} ({master}) is named for {purpose}")
        return purpose, group, True

    # Cells of the synthesized netlist and the floorplan
    if kind == "macro":
        return "macros", MACROS, False
    if kind == "tap":
        return "taps", PHYSICAL, False
    if kind in ("fill", "decap"):
        return kind, PHYSICAL, False
    if kind == "tie":
        return "tie cells", PHYSICAL, False
    if master.startswith("ICG"):
        return "clock gates", CLOCK, False
    if SEQUENTIAL.match(master):
        return "registers", REGISTERS, False
    return "combinational logic", LOGIC, False


def read_database(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        cells[inst.getName()] = (master.getName(), area, master_kind(master))
    return database, block, cells


def is_logic(kind):
    return kind not in ("tap", "fill", "decap")


def is_cell(kind):
    """A standard cell as the project counts them: no macro, tap, fill or decap."""
    return kind in ("core", "tie")


def table(headers, rows, title, left=(0,)):
    print(title)
    widths = [len(header) for header in headers]
    text = [[str(value) for value in row] for row in rows]
    for row in text:
        widths = [max(width, len(value)) for width, value in zip(widths, row)]
    for row in [headers] + text:
        print(("  " + "  ".join(value.ljust(width) if index in left else value.rjust(width)
                                for index, (value, width) in enumerate(zip(row, widths)))).rstrip())
    print()


def area_text(value):
    return f"{value:,.1f}"


# Arguments and inputs
parser = argparse.ArgumentParser(prog="openroad -python -exit scripts/breakdown.py")
parser.add_argument("results", help="the level's results folder, with 3_place.odb to 6_final.odb")
parser.add_argument("instances", help="sign-off's power/instances.tsv of the final database")
parser.add_argument("--later", help="a later database than 6_final.odb (an ECO's), with its SPEF beside it")
parser.add_argument("--views", help="folder of the partition's timing views, for the top")
parser.add_argument("--block-power", action="append", default=[],
                    help="MASTER=report.json of a hardened block's own sign-off run")
parser.add_argument("--work", required=True, help="folder for the timing session's log")
arguments = parser.parse_args()

stage_paths = [(os.path.join(arguments.results, f"{stage}.odb"), label) for stage, label in STAGES]
final_spef = os.path.join(arguments.results, "6_final.spef")
if arguments.later:
    stage_paths.append((arguments.later, os.path.basename(os.path.dirname(os.path.abspath(arguments.later)))))
    final_spef = os.path.splitext(arguments.later)[0] + ".spef"
final_path = stage_paths[-1][0]
report_path = None
for folder in (os.path.dirname(arguments.instances), os.path.dirname(os.path.dirname(arguments.instances))):
    if os.path.isfile(os.path.join(folder, "report.json")):
        report_path = os.path.join(folder, "report.json")
        break
for path in [path for path, label in stage_paths] + [final_spef, arguments.instances]:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
if report_path is None:
    fail(f"no report.json beside {arguments.instances} or in the folder above it")
for settings in LEVELS.values():
    for key in ("sdc", "limits"):
        if not os.path.isfile(os.path.join(PROJECT, settings[key])):
            fail(f"{settings[key]} is missing")
block_reports = {}
for entry in arguments.block_power:
    if "=" not in entry:
        fail(f"--block-power {entry} is not MASTER=report.json")
    master, path = entry.split("=", 1)
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    block_reports[master] = path
os.makedirs(arguments.work, exist_ok=True)

print(f"breakdown: openroad -python -no_splash -exit scripts/breakdown.py {' '.join(sys.argv[1:])}")
print()

# Clock arrivals at SS, in a timing session of its own beside the work below
probe = odb.dbDatabase.create()
odb.read_db(probe, final_path)
level = probe.getChip().getBlock().getName()
macro_masters = sorted({inst.getMaster().getName() for inst in probe.getChip().getBlock().getInsts()
                        if inst.getMaster().isBlock()})
odb.dbDatabase.destroy(probe)
if level not in LEVELS:
    fail(f"{final_path} holds block {level}, which is no level of the design")
hardened = [master for master in macro_masters if master in LEVELS]
if hardened and not arguments.views:
    fail(f"the level holds {', '.join(hardened)}, so --views must name the folder of its timing views")
environment = dict(os.environ, BREAKDOWN_CORNER="slow", BREAKDOWN_ODB=os.path.abspath(final_path),
                   BREAKDOWN_SPEF=os.path.abspath(final_spef),
                   BREAKDOWN_SDC=os.path.join(PROJECT, LEVELS[level]["sdc"]))
if arguments.views:
    environment["BREAKDOWN_VIEWS"] = os.path.abspath(arguments.views)
arrival_log = os.path.join(arguments.work, f"{level}_arrivals_slow.log")
with open(arrival_log, "w") as log:
    timing = subprocess.Popen(["openroad", "-no_splash", "-threads", "1", "-exit",
                               os.path.join(PROJECT, "scripts", "breakdown_arrivals.tcl")],
                              cwd=PROJECT, env=environment, stdout=log, stderr=subprocess.STDOUT)

# 1. Cells added, removed and resized at each stage
added = collections.defaultdict(lambda: [0, 0.0])
removed = collections.defaultdict(lambda: [0, 0.0])
resized = collections.defaultdict(lambda: [0, 0, 0.0])
cell_counts = []
added_stage = {}
previous = None
labels = []
database = block = None
for path, label in stage_paths:
    if database is not None:
        odb.dbDatabase.destroy(database)
    database, block, cells = read_database(path)
    if block.getName() != level:
        fail(f"{path} holds block {block.getName()}, not {level}")
    cell_counts.append((label, os.path.basename(path), sum(1 for master, area, kind in cells.values()
                                                              if is_cell(kind))))
    if previous is None:
        previous = cells
        continue
    labels.append(label)
    for name, (master, area, kind) in cells.items():
        old = previous.get(name)
        if old is None:
            purpose, group, named = classify(name, master, kind)
            if not named:
                fail(f"cell {name} ({master}) added at {label} matches no naming rule")
            added[(label, purpose)][0] += 1
            added[(label, purpose)][1] += area
            added_stage[name] = label
        elif old[0] != master:
            purpose, group, named = classify(name, master, kind)
            row = resized[(label, purpose)]
            row[0] += 1
            old_base = THRESHOLD.fullmatch(old[0])
            new_base = THRESHOLD.fullmatch(master)
            if old_base and new_base and old_base.group(1) == new_base.group(1):
                row[1] += 1
            row[2] += area - old[1]
    for name, (master, area, kind) in previous.items():
        if name not in cells:
            purpose, group, named = classify(name, master, kind)
            removed[(label, purpose)][0] += 1
            removed[(label, purpose)][1] += area
            added_stage.pop(name, None)
    previous = cells
final_cells = previous
final_block = block

added_purposes = [purpose for purpose, group, pattern in RULES if purpose not in ("fill", "taps")]
physical_purposes = ["fill", "decap", "taps"]
order = ["registers", "clock gates", "combinational logic", "tie cells"] + added_purposes + ["macros"] \
    + physical_purposes
for key in list(added) + list(removed) + list(resized):
    if key[1] not in order:
        fail(f"purpose {key[1]} has no place in the tables")
print(f"== {level}: cells added after global placement, by stage and purpose ==")
print()
rows = []
for label in labels:
    logic_count = logic_area = physical_count = physical_area = 0
    for purpose in order:
        if (label, purpose) in added:
            count, area = added[(label, purpose)]
            rows.append([label, purpose, count, area_text(area)])
            if purpose in physical_purposes:
                physical_count += count
                physical_area += area
            else:
                logic_count += count
                logic_area += area
    rows.append([label, "all but fill, decap and taps", logic_count, area_text(logic_area)])
    if physical_count:
        rows.append([label, "fill, decap and taps", physical_count, area_text(physical_area)])
table(["stage", "purpose", "cells", "area um2"], rows,
      "Added (instance names in a stage's database and not the one before):", left=(0, 1))

rows = []
for label in labels:
    for purpose in order:
        if (label, purpose) in removed:
            count, area = removed[(label, purpose)]
            rows.append([label, purpose, count, area_text(-area)])
table(["stage", "purpose", "cells", "area um2"], rows or [["none", "", 0, "0.0"]], "Removed:", left=(0, 1))

rows = []
for label in labels:
    for purpose in order:
        if (label, purpose) in resized:
            count, swaps, area = resized[(label, purpose)]
            rows.append([label, purpose, count, swaps, f"{area:+,.1f}"])
table(["stage", "purpose", "cells", "threshold swaps", "area change um2"], rows or [["none", "", 0, 0, "+0.0"]],
      "Resized (master changed; a threshold swap keeps the cell and its size):", left=(0, 1))

rows = [[label, database_name, f"{count:,}"] for label, database_name, count in cell_counts]
table(["stage", "database", "cells"], rows, "Standard cells without taps, fill and decap, in each stage's database:",
      left=(0, 1))
total_added = sum(count for (label, purpose), (count, area) in added.items() if purpose not in physical_purposes)
total_removed = sum(count for (label, purpose), (count, area) in removed.items()
                    if purpose not in physical_purposes and purpose != "macros")
if cell_counts[0][2] + total_added - total_removed != cell_counts[-1][2]:
    fail(f"{cell_counts[0][2]} placed cells, {total_added} added and {total_removed} removed "
         f"do not give the {cell_counts[-1][2]} of the last database")
print(f"  placed {cell_counts[0][2]:,} + added {total_added:,} - removed {total_removed:,} "
      f"= {cell_counts[-1][2]:,} in {cell_counts[-1][0]}")
print()

cell_purpose = {}
composition = collections.defaultdict(lambda: [0, 0.0])
for name, (master, area, kind) in final_cells.items():
    purpose = classify(name, master, kind)[0]
    cell_purpose[name] = purpose
    composition[purpose][0] += 1
    composition[purpose][1] += area
rows = []
for purpose in order:
    if purpose in composition:
        count, area = composition[purpose]
        rows.append([purpose, f"{count:,}", area_text(area)])
    if purpose == added_purposes[-1]:
        count = sum(composition[other][0] for other in order[:order.index(purpose) + 1])
        area = sum(composition[other][1] for other in order[:order.index(purpose) + 1])
        rows.append(["standard cells", f"{count:,}", area_text(area)])
table(["purpose", "cells", "area um2"], rows, f"The {cell_counts[-1][0]} database by purpose:")

# 2. Hold buffers of the final database, by master and by the endpoints they serve
print(f"== {level}: hold buffers in the {cell_counts[-1][0]} database ==")
print()
hold_names = [name for name, purpose in cell_purpose.items() if purpose == "hold buffers"]
for name in hold_names:
    if name not in added_stage:
        fail(f"hold buffer {name} was in the placed database already")
hold_labels = [label for label in labels if any(added_stage[name] == label for name in hold_names)]

masters = collections.Counter((final_cells[name][0], added_stage[name]) for name in hold_names)
rows = []
for master in sorted({master for master, label in masters}):
    counts = [masters[(master, label)] for label in hold_labels]
    rows.append([master] + counts + [sum(counts)])
rows.append(["all"] + [sum(masters[(master, label)] for master, stage in masters if stage == label)
                       for label in hold_labels] + [len(hold_names)])
table(["master"] + hold_labels + ["all"], rows, "Masters, by the stage that added them:")

drivers = {}
for net in final_block.getNets():
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            drivers[net.getId()] = iterm.getInst()


def is_chain_buffer(name):
    return cell_purpose[name] in CHAIN_PURPOSES and final_cells[name][0].startswith(("BUF", "HB"))


def endpoint_of(iterm):
    """The kind of timing endpoint that an input pin is, or None for a pin of combinational logic."""
    inst = iterm.getInst()
    name = inst.getName()
    master, area, kind = final_cells[name]
    pin = iterm.getMTerm().getName()
    clock = iterm.getMTerm().getSigType() == "CLOCK"
    if kind == "macro":
        return "clock pins" if clock else f"{master} data inputs"
    if SEQUENTIAL.match(master):
        if pin not in REGISTER_PINS:
            fail(f"register {name} ({master}) has an input {pin} of no known kind")
        return REGISTER_PINS[pin]
    if master.startswith("ICG"):
        return "clock pins" if pin == "CLK" else "clock gate enables"
    return None


def outputs_of(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def inputs_of(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def closure(start, children, combine):
    """A value for each net, combined from its children's, in one pass without recursion."""
    values = closure.values.setdefault(combine, {})
    stack = [(start, False)]
    while stack:
        net, ready = stack.pop()
        key = net.getId()
        if ready:
            values[key] = combine(net, values)
            continue
        if key in values:
            continue
        values[key] = None
        stack.append((net, True))
        for child in children(net):
            if child.getId() not in values:
                stack.append((child, False))
    return values[start.getId()]


closure.values = {}


def forward_children(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isOutputSignal() and iterm.isInputSignal() and endpoint_of(iterm) is None:
            found.extend(outputs_of(iterm.getInst()))
    return found


def forward_kinds(net, values):
    kinds = set()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or not iterm.isInputSignal():
            continue
        endpoint = endpoint_of(iterm)
        if endpoint is not None:
            kinds.add(endpoint)
            continue
        for output in outputs_of(iterm.getInst()):
            kinds |= values.get(output.getId()) or set()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            kinds.add("output ports")
    return frozenset(kinds)


def backward_children(net):
    inst = drivers.get(net.getId())
    if inst is None or not is_combinational(inst.getName()):
        return []
    return inputs_of(inst)


def backward_hold(net, values):
    inst = drivers.get(net.getId())
    if inst is None:
        return False
    if cell_purpose[inst.getName()] == "hold buffers":
        return True
    if not is_combinational(inst.getName()):
        return False
    return any(values.get(child.getId()) for child in inputs_of(inst))


def is_combinational(name):
    master, area, kind = final_cells[name]
    return kind in ("core", "tie") and not SEQUENTIAL.match(master) and not master.startswith("ICG")


def chain_holds(net):
    """Hold buffers on the chain of repair buffers that drives a net."""
    found = []
    while net is not None:
        inst = drivers.get(net.getId())
        if inst is None or not is_chain_buffer(inst.getName()):
            break
        if cell_purpose[inst.getName()] == "hold buffers":
            found.append(inst.getName())
        net = inst.findITerm("A").getNet()
        if len(found) > 10000:
            fail(f"the buffer chain through {inst.getName()} does not end")
    return found


# Timing endpoints and the pins at the end of each buffer chain
endpoint_kinds = [f"{master} data inputs" for master in macro_masters] + [
    "scan inputs (SI)", "scan enables (SE)", "register data (D)", "clock gate enables", "output ports",
    "clock pins", "logic inputs"]
pins_all = collections.Counter()
pins_cone = collections.Counter()
pins_chain = collections.Counter()
chain_served = collections.defaultdict(set)
for inst in final_block.getInsts():
    name = inst.getName()
    if not is_logic(final_cells[name][2]) or is_chain_buffer(name):
        continue
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        endpoint = endpoint_of(iterm) or "logic inputs"
        pins_all[endpoint] += 1
        holds = chain_holds(iterm.getNet())
        if holds:
            pins_chain[endpoint] += 1
            for hold in holds:
                chain_served[hold].add(endpoint)
        if endpoint not in ("logic inputs", "clock pins") and closure(iterm.getNet(), backward_children,
                                                                       backward_hold):
            pins_cone[endpoint] += 1
for bterm in final_block.getBTerms():
    if bterm.getIoType() != "OUTPUT" or bterm.getNet() is None:
        continue
    pins_all["output ports"] += 1
    holds = chain_holds(bterm.getNet())
    if holds:
        pins_chain["output ports"] += 1
        for hold in holds:
            chain_served[hold].add("output ports")
    if closure(bterm.getNet(), backward_children, backward_hold):
        pins_cone["output ports"] += 1

# A buffer that serves endpoints of several kinds is counted once, in the first of them in the list
cone = collections.Counter()
cone_shared = collections.Counter()
chain = collections.Counter()
chain_shared = collections.Counter()
for name in hold_names:
    output = final_block.findInst(name).findITerm("Y").getNet()
    kinds = closure(output, forward_children, forward_kinds) if output is not None else frozenset()
    endpoint = min(kinds, key=endpoint_kinds.index) if kinds else "drive nothing"
    cone[(endpoint, added_stage[name])] += 1
    if len(kinds) > 1:
        cone_shared[endpoint] += 1
    kinds = chain_served.get(name)
    endpoint = min(kinds, key=endpoint_kinds.index) if kinds else "drive nothing"
    chain[endpoint] += 1
    if kinds and len(kinds) > 1:
        chain_shared[endpoint] += 1

rows = []
for endpoint in endpoint_kinds[:-1] + ["drive nothing"]:
    counts = [cone[(endpoint, label)] for label in hold_labels]
    buffered = pins_cone[endpoint]
    per_pin = f"{sum(counts) / buffered:.2f}" if buffered else "-"
    rows.append([endpoint, pins_all[endpoint] if endpoint != "drive nothing" else "", buffered] + counts
                + [sum(counts), per_pin, cone_shared[endpoint]])
rows.append(["all", "", ""] + [sum(cone[(endpoint, label)] for endpoint in endpoint_kinds + ["drive nothing"])
                               for label in hold_labels] + [len(hold_names), "", sum(cone_shared.values())])
table(["endpoints", "pins", "buffered"] + hold_labels + ["all", "per pin", "shared"], rows,
      "By the timing endpoints that each buffer's output reaches through combinational logic (buffered: "
      "endpoints with a hold buffer in their fan-in; a buffer that reaches endpoints of several kinds "
      "counts once, in the first of its rows, and under shared):")

rows = []
for endpoint in endpoint_kinds + ["drive nothing"]:
    buffered = pins_chain[endpoint]
    per_pin = f"{chain[endpoint] / buffered:.2f}" if buffered else "-"
    rows.append([endpoint, pins_all[endpoint] if endpoint != "drive nothing" else "", buffered, chain[endpoint],
                 per_pin, chain_shared[endpoint]])
rows.append(["all", sum(pins_all.values()), sum(pins_chain.values()), sum(chain.values()), "",
             sum(chain_shared.values())])
table(["pins fed", "pins", "buffered", "buffers", "per pin", "shared"], rows,
      "On the pins' own nets (the chain of repair buffers that drives each pin; logic inputs are pins of "
      "combinational cells; a buffer shared by pins of several kinds counts in the first of its rows):")

# Delay stages on clock paths
delay_groups = collections.defaultdict(list)
for name, purpose in cell_purpose.items():
    if purpose == "clock tree delay buffers":
        delay_groups["delaybuf (tree builder)"].append(name)
    elif purpose == "clock delay stages":
        delay_groups[re.sub(r"(_\d+)+$", "", name)].append(name)
rows = []
for group_name in sorted(delay_groups):
    names = sorted(delay_groups[group_name], key=lambda text: [int(part) if part.isdigit() else part
                                                                for part in re.split(r"(\d+)", text)])
    detail = ", ".join(names)
    if group_name.startswith("port_"):
        registers = collections.Counter(re.fullmatch(r".*_delay_(\d+)_\d+", name).group(1) for name in names)
        depth = collections.Counter(registers.values())
        detail = f"on {len(registers)} registers' clock pins: " + ", ".join(
            f"{count} with {stages}" for stages, count in sorted(depth.items()))
    elif len(names) > 16:
        detail = f"{names[0]} .. {names[-1]}"
    rows.append([group_name, len(names), detail])
rows.append(["all", sum(len(names) for names in delay_groups.values()), ""])
table(["delay stages", "cells", "names"], rows, "Delay stages on clock paths:", left=(0, 2))

# 3. Clock arrivals at SS, from the timing session
expected = sum(1 for inst in final_block.getInsts() for iterm in inst.getITerms()
               if inst.getMaster().isBlock() and iterm.getMTerm().getSigType() == "CLOCK"
               and iterm.getNet() is not None)
odb.dbDatabase.destroy(database)
timing.wait()
if timing.returncode != 0:
    fail(f"the timing session failed with status {timing.returncode}, see {arrival_log}")
registers = []
macro_arrivals = []
annotation = None
unclocked = None
done = False
with open(arrival_log) as log:
    for line in log:
        if not line.startswith("arrival "):
            continue
        fields = line.split()
        if fields[1] == "annotation" and len(fields) == 5:
            annotation = [int(value) for value in fields[2:]]
        elif fields[1] == "registers" and len(fields) == 10:
            registers.append((fields[2], int(fields[3]), *[float(value) for value in fields[4:8]], fields[8],
                              fields[9]))
        elif fields[1] == "unclocked_registers" and len(fields) == 3:
            unclocked = int(fields[2])
        elif fields[1] == "macro" and len(fields) == 7:
            macro_arrivals.append((fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
        elif fields[1] == "done" and len(fields) == 2:
            done = True
        elif fields[1] == "unclocked":
            continue
        else:
            fail(f"unparsed line in {arrival_log}: {line.strip()}")
if not done or annotation is None or unclocked is None or not registers:
    fail(f"the timing session's report in {arrival_log} is incomplete")
if annotation[0] + annotation[1] > 0:
    fail(f"{annotation[0] + annotation[1]} drivers with loads have no parasitics from {final_spef}")
if unclocked > 0:
    fail(f"{unclocked} registers have no clock arrival, see {arrival_log}")
if len(macro_arrivals) != expected:
    fail(f"{len(macro_arrivals)} macro clock arrivals for {expected} connected macro clock pins")

print(f"== {level}: clock arrival at SS with the long-life derates ({os.path.basename(final_spef)}) ==")
print()
rows = [[clock, count, f"{first:.1f}", f"{last:.1f}", f"{late:.1f}", f"{last - first:.1f}", f"{early:.1f}"]
        for clock, count, first, last, late, early, first_pin, last_pin in registers]
table(["clock", "registers", "min ps", "max ps", "mean ps", "spread ps", "early mean ps"], rows,
      "Registers' clock pins (late rising arrival; early mean for reference):")
for clock, count, first, last, late, early, first_pin, last_pin in registers:
    print(f"  {clock}: earliest {first_pin}, latest {last_pin}")
print()
rows = [[pin, master, clock, f"{late:.1f}", f"{early:.1f}"] for pin, master, clock, late, early in macro_arrivals]
table(["macro clock pin", "master", "clock", "late ps", "early ps"], rows, "Macros' clock pins:", left=(0, 1, 2))

# 4. Power at TT on the workload, from sign-off's table
with open(report_path) as handle:
    report = json.load(handle)
figures = report.get("figures", {})
for key in ("power_mw", "leakage_power_mw", "clock_power_mw", "macro_power_mw"):
    if not isinstance(figures.get(key), (int, float)):
        fail(f"{report_path} has no figure {key}")
with open(os.path.join(PROJECT, LEVELS[level]["limits"]), "rb") as handle:
    stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
block_power = {}
for master in hardened:
    if master not in block_reports:
        fail(f"the level holds {master}: --block-power {master}=report.json of its own run is needed")
    with open(block_reports[master]) as handle:
        value = json.load(handle).get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        fail(f"{block_reports[master]} has no figure power_mw")
    block_power[master] = value

names = {}
for name in final_cells:
    plain = name.replace("\\", "")
    if plain in names:
        fail(f"cells {names[plain]} and {name} have one name in the power table")
    names[plain] = name
power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
seen = set()
with open(arguments.instances) as handle:
    header = handle.readline().rstrip("\n")
    if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{arguments.instances} begins with an unknown header: {header}")
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"unparsed line {number} of {arguments.instances}: {line.rstrip()}")
        instance, cell = fields[:2]
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"unparsed line {number} of {arguments.instances}: {line.rstrip()}")
        if not all(math.isfinite(value) for value in values):
            fail(f"line {number} of {arguments.instances} holds a value that is not finite")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            fail(f"line {number} of {arguments.instances}: the parts do not add up to its total")
        name = names.get(instance)
        if name is None:
            fail(f"line {number} of {arguments.instances}: {instance} is no cell of {final_path}")
        if instance in seen:
            fail(f"line {number} of {arguments.instances}: {instance} is listed twice")
        seen.add(instance)
        master, area, kind = final_cells[name]
        if cell != master:
            fail(f"line {number} of {arguments.instances}: {instance} is {cell} there and {master} in the database")
        purpose, group, named = classify(name, master, kind)
        extra = 0.0
        if kind == "macro":
            extra = block_power.get(master, stated.get(master, 0.0))
        row = power[group]
        row[0] += 1
        for index, value in enumerate(values):
            row[index + 1] += value * 1e3
        row[5] += extra
missing = set(names) - seen
if missing:
    fail(f"{len(missing)} cells of {final_path} are not in {arguments.instances}, {sorted(missing)[0]} among them")

print(f"== {level}: power at TT on the workload ({arguments.instances}) ==")
print()
listed = sum(row[4] for row in power.values())
total = sum(row[4] + row[5] for row in power.values())
rows = []
for group in GROUPS:
    count, internal, switching, leakage, liberty, extra = power[group]
    rows.append([group, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{liberty:.3f}",
                 f"{extra:.3f}", f"{liberty + extra:.3f}", f"{100 * (liberty + extra) / total:.1f}"])
rows.append(["all", sum(row[0] for row in power.values()),
             f"{sum(row[1] for row in power.values()):.3f}", f"{sum(row[2] for row in power.values()):.3f}",
             f"{sum(row[3] for row in power.values()):.3f}", f"{listed:.3f}",
             f"{sum(row[5] for row in power.values()):.3f}", f"{total:.3f}", "100.0"])
table(["group", "cells", "internal mW", "switching mW", "leakage mW", "listed mW", "stated mW", "total mW",
       "share %"], rows,
      "By group (listed: the table's own figures; stated: each macro's macro_mw from the locked limits, "
      "and a hardened block's own sign-off power):")
for master in macro_masters:
    count = sum(1 for name, (cell, area, kind) in final_cells.items() if cell == master)
    source = "its own run" if master in block_power else "macro_mw"
    value = block_power.get(master, stated.get(master, 0.0))
    print(f"  {master}: {count} x {value:.3f} mW stated ({source})")
print(f"  report {os.path.basename(os.path.dirname(report_path))}: power {figures['power_mw']:.3f} mW, "
      f"clock {figures['clock_power_mw']:.3f} mW, leakage {figures['leakage_power_mw']:.3f} mW, "
      f"macros {figures['macro_power_mw']:.3f} mW")
difference = 100 * (total - figures["power_mw"]) / figures["power_mw"]
print(f"  total {total:.3f} mW against the report's {figures['power_mw']:.3f} mW: {difference:+.4f}%")
print()
if abs(difference) > POWER_TOLERANCE_PCT:
    fail(f"the groups add up to {total:.3f} mW, {difference:+.3f}% off the report's {figures['power_mw']:.3f} mW "
         f"(at most {POWER_TOLERANCE_PCT}%)")
print(f"breakdown: PASS {level}")
