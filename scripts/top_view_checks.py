#!/usr/bin/env python3
"""Put the derated constraints and both clock-to-output arrivals into the top's timing view.

usage: top_view_checks.py CORNER MODEL.lib PORTS.txt OUT.lib

MODEL.lib is write_timing_model's view. PORTS.txt (scripts/top_views.tcl) names each clock with its
pin and period, the clock of each port's delays in the SDC, and, for each port, clock, side (max,
min) and edge of the data (rise, fall), the worst slack as the model times it (no derates,
transitions of 0) and as bounded (see that script), against port delays of 0 on that clock and no
clock uncertainty. With the period of that clock,
  setup constraint = period - slack and hold constraint = -slack, for inputs;
  latest arrival = period - max slack and earliest arrival = min slack, for outputs.
Each constraint of the model belongs to the clock of its related pin, which is the clock of the
registers that capture the port. The model's constraints must equal the sums from the first slack
within TOLERANCE_PS, and are replaced by the sums from the bounded one. Each output's
clock-to-output arc (cell_rise, cell_fall) is moved by the bounded latest arrival less the modelled
one, and a copy beside it by the earliest arrival less the modelled latest one, so that the chip
reads the early path for hold. OpenSTA keeps one arc of a kind between two pins, so the two carry
the conditions 'PIN' and '!PIN' of their clock pin, which no mode holds constant. Transition tables
and clock tree latencies are kept. The written view is read back and must hold every figure within
TOLERANCE_PS.

It fails on a port and clock that have a slack but no arc, or an arc but no slack, on an arc type
other than setup_rising, hold_rising, rising_edge and the clock tree paths, and on a constraint that
misses the model's value. It prints, for each group of ports (the name without its index) and each
clock, how far the written view moved from the model.
"""
import re
import sys
from collections import defaultdict

CHECKS = {"setup_rising": "max", "hold_rising": "min"}
KEPT = {"min_clock_tree_path", "max_clock_tree_path"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall",
         "rise_transition": None, "fall_transition": None}
TOLERANCE_PS = 0.01
# An output's modelled arrival lies between the arc's values at no load and at the first index
MODEL_SPREAD_PS = 30.0


def fail(message):
    print(f"top_view_checks: FAIL, {message}")
    sys.exit(1)


def number(text, where):
    if text.upper() in ("INF", "-INF", "1E+30", "-1E+30"):
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")
    return None if abs(value) >= 1e29 else value


def read_ports(path):
    """Clocks {name: (pin, period)}, SDC clocks {port: clock}, slacks
    {direction: {(port, clock, side, edge): (modelled, bounded)}} in ps, and every port named."""
    clocks, sdc_clocks = {}, {}
    slacks = {"input": {}, "output": {}}
    named = set()
    for line_number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        where = f"{path} line {line_number}"
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = (fields[2], number(fields[3], where))
        elif fields[0] == "port" and len(fields) == 3:
            sdc_clocks[fields[1]] = fields[2]
        elif fields[0] in slacks and len(fields) == 7 and fields[3] in ("max", "min") \
                and fields[4] in ("rise", "fall"):
            named.add(fields[1])
            modelled, bounded = number(fields[5], where), number(fields[6], where)
            if (modelled is None) != (bounded is None):
                fail(f"{where}: one slack is infinite and the other not")
            if modelled is not None:
                slacks[fields[0]][tuple(fields[1:5])] = (modelled, bounded)
        else:
            fail(f"{where} is not 'clock', 'port' or 'direction port clock side edge slack slack': "
                 f"{line.strip()}")
    if not clocks or not slacks["input"] or not slacks["output"]:
        fail(f"{path} names no clock, or no input or output slack")
    for port, clock in sdc_clocks.items():
        if clock not in clocks:
            fail(f"{path}: {port} has its delays on {clock}, which is no clock of the table")
    return clocks, sdc_clocks, slacks, named


def timing_groups(lines):
    """(start, end, pin, timing_type, related_pin) of each timing() group, end inclusive."""
    groups = []
    pin = None
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match:
            pin = match.group(1)
        if text.startswith("timing()"):
            depth = 0
            kind = related = None
            for end in range(index, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", lines[end])
                if match:
                    kind = match.group(1)
                match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', lines[end])
                if match:
                    related = match.group(1)
                if depth == 0:
                    break
            groups.append((index, end, pin, kind, related))
            index = end
        index += 1
    return groups


def group_values(lines, start, end):
    """[(line index, edge or None, first value)] of the values() lines of one timing group."""
    found = []
    edge = None
    for index in range(start, end + 1):
        text = lines[index].strip()
        match = re.match(r"(\w+)\s*\(", text)
        if match and match.group(1) in EDGES:
            edge = EDGES[match.group(1)]
        match = re.match(r'values\("([^",]+)', text)
        if match:
            found.append((index, edge, float(match.group(1))))
            edge = None
    return found


def shifted(line, shift):
    match = re.match(r'(\s*values\(")([^"]+)("\);?\s*)$', line)
    values = [float(value) + shift for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


def when_line(line, condition):
    indent = line[:len(line) - len(line.lstrip())]
    return f'{line}\n{indent}when : "{condition}";'


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    corner, model_path, ports_path, out_path = sys.argv[1:]
    clocks, sdc_clocks, slacks, named = read_ports(ports_path)
    clock_of_pin = {pin: clock for clock, (pin, _) in clocks.items()}
    lines = open(model_path).read().split("\n")
    used = set()
    expected = {}
    moved = defaultdict(list)
    spread = 0.0
    insertions = []
    for start, end, pin, kind, related in timing_groups(lines):
        if kind in KEPT:
            continue
        if kind not in CHECKS and kind != "rising_edge":
            fail(f"{model_path}: pin {pin} has a {kind or 'combinational'} arc, which this script does "
                 f"not handle")
        if related not in clock_of_pin:
            fail(f"{pin} {kind} is related to {related}, which is no clock's pin in {ports_path}")
        clock = clock_of_pin[related]
        period = clocks[clock][1]
        if kind in CHECKS:
            side = CHECKS[kind]
            for index, edge, model in group_values(lines, start, end):
                key = (pin, clock, side, edge)
                if edge is None or key not in slacks["input"]:
                    fail(f"{pin} {kind} {edge} to {related} has no slack in {ports_path}")
                used.add(("input",) + key)
                modelled, bounded = slacks["input"][key]
                if side == "max":
                    from_model, from_bound = period - modelled, period - bounded
                else:
                    from_model, from_bound = -modelled, -bounded
                if abs(from_model - model) > TOLERANCE_PS:
                    fail(f"{pin} {kind} {edge} to {related}: the model gives {model:.3f} ps and the "
                         f"derate-free sum {from_model:.3f} ps")
                lines[index] = re.sub(r'values\("[^"]+"\)', f'values("{from_bound:.5f}")', lines[index])
                expected[(pin, related, kind, edge)] = from_bound
                moved[("input", pin, clock, side)].append(from_bound - model)
            continue
        early = lines[start:end + 1]
        for offset, index in enumerate(range(start, end + 1)):
            if lines[index].strip() == "timing_type : rising_edge;":
                lines[index] = when_line(lines[index], related)
                early[offset] = when_line(early[offset], "!" + related)
        for index, edge, first in group_values(lines, start, end):
            if edge is None:
                continue
            latest, earliest = (pin, clock, "max", edge), (pin, clock, "min", edge)
            if latest not in slacks["output"] or earliest not in slacks["output"]:
                fail(f"{pin} clock to output {edge} from {related} has no arrival in {ports_path}")
            used.update([("output",) + latest, ("output",) + earliest])
            modelled_late, bounded_late = slacks["output"][latest]
            _, bounded_early = slacks["output"][earliest]
            arrival = period - modelled_late
            if abs(arrival - first) > MODEL_SPREAD_PS:
                fail(f"{pin} {edge} from {related}: the modelled arrival {arrival:.1f} ps is not the "
                     f"arc's ({first:.1f} ps at its first load)")
            spread = max(spread, abs(arrival - first))
            late_shift = (period - bounded_late) - arrival
            early_shift = bounded_early - arrival
            lines[index] = shifted(lines[index], late_shift)
            early[index - start] = shifted(early[index - start], early_shift)
            expected[(pin, related, related, edge)] = first + late_shift
            expected[(pin, related, "!" + related, edge)] = first + early_shift
            moved[("output", pin, clock, "max")].append(late_shift)
            moved[("output", pin, clock, "min")].append(early_shift)
        insertions.append((end, early))
    for end, early in sorted(insertions, reverse=True):
        lines[end + 1:end + 1] = early

    # Port and clock pairs that the model and the table do not share
    unused = sorted(set((direction,) + key for direction in slacks for key in slacks[direction]) - used)
    if unused:
        pairs = sorted(set(f"{direction} {port} {clock}" for direction, port, clock, _, _ in unused))
        fail(f"{len(pairs)} port and clock pairs have a slack but no arc in the model, e.g. {pairs[:3]}")
    if not expected:
        fail(f"{model_path} has no constraint or no clock-to-output arc")

    # Read back
    text = "\n".join(lines)
    open(out_path, "w").write(text)
    written = text.split("\n")
    found = {}
    for start, end, pin, kind, related in timing_groups(written):
        if kind in KEPT:
            continue
        label = kind
        if kind == "rising_edge":
            label = next((re.match(r'\s*when : "([^"]+)";', written[index]).group(1)
                          for index in range(start, end + 1) if written[index].strip().startswith("when")),
                         None)
        for _, edge, value in group_values(written, start, end):
            if edge is not None:
                found[(pin, related, label, edge)] = value
    for key, value in expected.items():
        if key not in found or abs(found[key] - value) > TOLERANCE_PS:
            fail(f"{out_path}: {' '.join(key)} reads {found.get(key)} ps, not {value:.3f} ps")
    if len(found) != len(expected):
        fail(f"{out_path} has {len(found)} figures in its checks and arcs, and {len(expected)} were written")

    # Moves by port group and clock
    groups = defaultdict(lambda: defaultdict(list))
    ports = defaultdict(set)
    for (direction, pin, clock, side), shifts in moved.items():
        name = re.sub(r"\[\d+\]$", "", pin)
        groups[(direction, name, clock)][side] += shifts
        ports[(direction, name, clock)].add(pin)
    labels = {"input": {"max": "setup", "min": "hold"}, "output": {"max": "latest", "min": "earliest"}}
    for (direction, name, clock), sides in sorted(groups.items(), key=lambda item: (item[0][1], item[0][2])):
        parts = [f"{labels[direction][side]} {min(sides[side]):+.1f} to {max(sides[side]):+.1f} ps"
                 for side in ("max", "min") if side in sides]
        count = len(ports[(direction, name, clock)])
        note = ""
        declared = sorted(set(sdc_clocks.get(pin, "none") for pin in ports[(direction, name, clock)]))
        if declared != [clock]:
            note = f" (SDC delays on {', '.join(declared)})"
        towards = "to" if direction == "input" else "from"
        print(f"top_view_checks: {corner} {name} {towards} {clock}: {', '.join(parts)}, "
              f"{count} port{'s' if count > 1 else ''}{note}")
    timed = set(port for direction in slacks for port, _, _, _ in slacks[direction])
    if named - timed:
        print(f"top_view_checks: {corner} no path and no arc at {', '.join(sorted(named - timed))}")
    counts = defaultdict(int)
    for (_, _, kind, _) in expected:
        counts[kind] += 1
    print(f"top_view_checks: {corner} PASS, {counts['setup_rising']} setup and {counts['hold_rising']} "
          f"hold constraints and {sum(1 for key in expected if key[2] == key[1])} latest and "
          f"{sum(1 for key in expected if key[2] == '!' + key[1])} earliest clock-to-output arcs in "
          f"{out_path}; the derate-free sums match the model within {TOLERANCE_PS} ps, and its "
          f"arrivals lie within {spread:.1f} ps of the arcs' first values")


if __name__ == "__main__":
    main()
