#!/usr/bin/env python3
"""Put the derated constraints and both clock-to-output arrivals into a partition's timing view.

usage: view_checks.py MODEL.lib PORTS.txt PERIOD_PS OUT.lib

MODEL.lib is write_timing_model's view. PORTS.txt (flow/scripts/partition_views.tcl) gives, for each
port, side (max, min) and edge of the data (rise, fall), the worst slack as the model times it (no
derates, transitions of 0) and as bounded (see that script), against port delays of 0 and no clock
uncertainty. Then
  setup constraint = period - slack and hold constraint = -slack, for inputs;
  latest arrival = period - max slack and earliest arrival = min slack, for outputs.
The model's constraints must equal the sums from the first slack within 0.01 ps; they are replaced
by the sums from the bounded one. Each output's clock-to-output arc (cell_rise, cell_fall) is moved
by the bounded latest arrival less the modelled one, and a copy beside it is moved by the earliest
arrival less the modelled latest one, so that the top reads the early path for hold. OpenSTA keeps
one arc of a kind between two pins, so the two carry the conditions 'clk' and '!clk': neither
settles to false unless clk is held constant, which no mode does, and the timer then takes the
later arc for setup and the earlier one for hold. Transition
tables and clock tree latencies are kept. A port, check or arc found on one side only, a check type
other than setup_rising and hold_rising, or a constraint that misses the model's value fails.
"""
import re
import sys

KINDS = {"setup_rising": "max", "hold_rising": "min"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
TOLERANCE_PS = 0.01
# An output's modelled arrival lies between the arc's values at no load and at the first index
MODEL_SPREAD_PS = 30.0


def fail(message):
    print(f"view_checks: FAIL, {message}")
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
    """{direction: {(port, side, edge): (modelled, bounded)}}, slacks in ps."""
    ports = {"input": {}, "output": {}}
    for line_number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        where = f"{path} line {line_number}"
        if len(fields) != 6 or fields[0] not in ports or fields[2] not in ("max", "min") \
                or fields[3] not in ("rise", "fall"):
            fail(f"{where} is not 'direction port side edge slack slack': {line.strip()}")
        modelled, bounded = number(fields[4], where), number(fields[5], where)
        if (modelled is None) != (bounded is None):
            fail(f"{where}: one slack is infinite and the other not")
        if modelled is not None:
            ports[fields[0]][(fields[1], fields[2], fields[3])] = (modelled, bounded)
    return ports


def timing_groups(lines):
    """(start, end, pin, timing_type) of each timing() group, end inclusive."""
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
            kind = None
            for end in range(index, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", lines[end])
                if match:
                    kind = match.group(1)
                if depth == 0:
                    break
            groups.append((index, end, pin, kind))
            index = end
        index += 1
    return groups


def shifted(line, shift):
    match = re.match(r'(\s*values\(")([^"]+)("\);?\s*)$', line)
    values = [float(value) + shift for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    model_path, ports_path, period, out_path = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    ports = read_ports(ports_path)
    lines = open(model_path).read().split("\n")
    used = set()
    checks = []
    arcs = []
    insertions = []
    for start, end, pin, kind in timing_groups(lines):
        if kind in KINDS:
            side = KINDS[kind]
            edge = None
            for index in range(start, end + 1):
                text = lines[index].strip()
                match = re.match(r"(rise_constraint|fall_constraint)\s*\(", text)
                if match:
                    edge = EDGES[match.group(1)]
                match = re.match(r'values\("([^"]+)"\)', text)
                if not match:
                    continue
                key = (pin, side, edge)
                if edge is None or key not in ports["input"]:
                    fail(f"{pin} {kind} {edge} has no slack in {ports_path}")
                used.add(("input",) + key)
                modelled, bounded = ports["input"][key]
                model = float(match.group(1))
                if side == "max":
                    from_model, from_bound = period - modelled, period - bounded
                else:
                    from_model, from_bound = -modelled, -bounded
                if abs(from_model - model) > TOLERANCE_PS:
                    fail(f"{pin} {kind} {edge}: the model gives {model:.3f} ps and its slack {from_model:.3f} ps")
                lines[index] = lines[index].replace(match.group(1), f"{from_bound:.5f}")
                checks.append((from_bound - model, pin, kind, edge))
                edge = None
        elif kind in ("setup_falling", "hold_falling") or (kind and re.match(r"(recovery|removal)", kind)):
            fail(f"{model_path}: pin {pin} has a {kind} arc, which this script does not handle")
        elif kind == "rising_edge":
            early = lines[start:end + 1]
            for offset, index in enumerate(range(start, end + 1)):
                if lines[index].strip() == "timing_type : rising_edge;":
                    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
                    lines[index] += f'\n{indent}when : "clk";'
                    early[offset] += f'\n{indent}when : "!clk";'
            edge = None
            for offset, index in enumerate(range(start, end + 1)):
                text = lines[index].strip()
                match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", text)
                if match:
                    edge = EDGES.get(match.group(1))
                if not text.startswith("values(") or edge is None:
                    continue
                latest = ("output", pin, "max", edge)
                earliest = ("output", pin, "min", edge)
                if latest[1:] not in ports["output"] or earliest[1:] not in ports["output"]:
                    fail(f"{pin} clock to output {edge} has no arrival in {ports_path}")
                used.update([latest, earliest])
                modelled_late, bounded_late = ports["output"][latest[1:]]
                _, bounded_early = ports["output"][earliest[1:]]
                arrival = period - modelled_late
                first = float(re.search(r'values\("([^",]+)', text).group(1))
                if not first - MODEL_SPREAD_PS <= arrival <= first + MODEL_SPREAD_PS:
                    fail(f"{pin} {edge}: the modelled arrival {arrival:.1f} ps is not the arc's "
                         f"({first:.1f} ps at its first load)")
                late_shift = (period - bounded_late) - arrival
                early_shift = bounded_early - arrival
                lines[index] = shifted(lines[index], late_shift)
                early[offset] = shifted(early[offset], early_shift)
                arcs.append((late_shift, early_shift, pin, edge))
                edge = None
            insertions.append((end, early))
    for end, early in sorted(insertions, reverse=True):
        lines[end + 1:end + 1] = early
    unused = sorted(set((direction,) + key for direction in ports for key in ports[direction]) - used)
    if unused:
        fail(f"{len(unused)} slacks have no arc in the model, e.g. {unused[:3]}")
    if not checks or not arcs:
        fail(f"{model_path} has no constraint or no clock-to-output arc")
    open(out_path, "w").write("\n".join(lines))
    for kind in KINDS:
        moved = sorted(check for check in checks if check[2] == kind)
        print(f"view_checks: {len(moved)} {kind} constraints moved by {moved[0][0]:+.1f} ps "
              f"({moved[0][1]}) to {moved[-1][0]:+.1f} ps ({moved[-1][1]})")
    late = sorted(arcs)
    early = sorted(arcs, key=lambda arc: arc[1])
    print(f"view_checks: {len(arcs)} latest clock-to-output arcs moved by {late[0][0]:+.1f} to "
          f"{late[-1][0]:+.1f} ps; earliest arcs added at {early[0][1]:+.1f} ({early[0][2]}) to "
          f"{early[-1][1]:+.1f} ps")


if __name__ == "__main__":
    main()
