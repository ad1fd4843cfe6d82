#!/usr/bin/env python3
"""Compare the top's timing on the partitions' views with its flat timing, port by port.

usage: view_vs_flat.py WORK CORNER [CORNER ...]

WORK holds, for each corner, view_pins_CORNER.txt and view_ports_CORNER.txt (scripts/view_timing.tcl)
and flat_pins_CORNER.txt and flat_ports_CORNER.txt (scripts/flat_timing.tcl). For every pin of every
partition, the worst setup (max) and hold (min) slack through it on the views may exceed the flat
slack by at most TOLERANCE_PS: beyond that the views are optimistic, and the top's sign-off, which
times the partitions by their views, would pass a path that fails flat. A pin with a slack on one
side only, or missing from one table, fails too. It then prints the hold slack of each group of the
top's input ports on both, which must be equal, since both count the port budgets from the same
reference registers.

TOLERANCE_PS: the views are written to be pessimistic (flow/scripts/partition_views.tcl): setup and
hold constraints at the top's limits of data and clock transition, and both the latest and the
earliest clock-to-output arcs. What can still make a view optimistic is interpolation: each
clock-to-output arc is a table over seven loads, doubling from 1.44 fF, which the top reads at its
own load and wire. 2 ps allows for that. On top-final-7 with such views no pin came closer to the
flat figure than 2.3 ps (runs/25-derated-views.rst).
"""
import re
import sys
from collections import defaultdict

TOLERANCE_PS = 2.0
CLOCK_PORTS = {"clk", "s_axil_aclk"}


def number(text):
    return None if text.upper() == "INF" else float(text)


def read_pins(path):
    pins = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output") or fields[2] not in ("max", "min"):
            sys.exit(f"view_vs_flat: FAIL, {path}: unparsed line '{line.strip()}'")
        pins[(fields[0], fields[2])] = (fields[1], number(fields[3]))
    if not pins:
        sys.exit(f"view_vs_flat: FAIL, {path} is empty")
    return pins


def read_ports(path):
    ports = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"view_vs_flat: FAIL, {path}: unparsed line '{line.strip()}'")
        ports[fields[0]] = number(fields[1])
    return ports


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    work, corners = sys.argv[1], sys.argv[2:]
    findings = []
    for corner in corners:
        try:
            view = read_pins(f"{work}/view_pins_{corner}.txt")
            flat = read_pins(f"{work}/flat_pins_{corner}.txt")
            view_ports = read_ports(f"{work}/view_ports_{corner}.txt")
            flat_ports = read_ports(f"{work}/flat_ports_{corner}.txt")
        except OSError as error:
            sys.exit(f"view_vs_flat: FAIL at {corner}, {error}")
        # The views' pins include the supply-free abstract's only; the flat tables name the
        # partition's ports. Every signal pin must be in both.
        view = {key: value for key, value in view.items() if re.match(r"u_part\d/", key[0])}
        missing = sorted(set(view) ^ set(flat))
        if missing:
            findings.append(f"{corner}: {len(missing)} pins in one table only, e.g. {missing[:3]}")
        worst = {}
        optimistic = []
        for key in sorted(set(view) & set(flat)):
            direction, view_slack = view[key]
            _, flat_slack = flat[key]
            if (view_slack is None) != (flat_slack is None):
                findings.append(f"{corner}: {key[0]} {key[1]} has a slack on one side only "
                                f"(views {view_slack}, flat {flat_slack})")
                continue
            if view_slack is None:
                continue
            excess = view_slack - flat_slack
            group = (direction, key[1])
            if group not in worst or excess > worst[group][0]:
                worst[group] = (excess, key[0], view_slack, flat_slack)
            if excess > TOLERANCE_PS:
                optimistic.append((excess, key[0], key[1], view_slack, flat_slack))
        print(f"view_vs_flat: {corner}, views against flat on {len(view)} partition pin checks "
              f"(tolerance {TOLERANCE_PS} ps):")
        for (direction, side), (excess, pin, view_slack, flat_slack) in sorted(worst.items()):
            check = "setup" if side == "max" else "hold"
            print(f"  {direction:6s} {check:5s} views - flat at most {excess:+6.1f} ps "
                  f"({pin}: {view_slack:.1f} on the views, {flat_slack:.1f} flat)")
        for excess, pin, side, view_slack, flat_slack in sorted(optimistic, reverse=True)[:10]:
            check = "setup" if side == "max" else "hold"
            findings.append(f"{corner}: {pin} {check} {view_slack:.1f} ps on the views, "
                            f"{flat_slack:.1f} ps flat ({excess:+.1f})")
        if len(optimistic) > 10:
            findings.append(f"{corner}: and {len(optimistic) - 10} more pins past the tolerance")
        groups = defaultdict(lambda: [None, None])
        for port in view_ports:
            if port in CLOCK_PORTS:
                continue
            name = re.sub(r"\[\d+\]$", "", port)
            for index, slack in enumerate((view_ports[port], flat_ports.get(port))):
                if slack is not None and (groups[name][index] is None or slack < groups[name][index]):
                    groups[name][index] = slack
        print(f"view_vs_flat: {corner}, hold from the top's input ports (ps), sign-off's timing on "
              f"the views and flat:")
        for name, (view_slack, flat_slack) in sorted(groups.items()):
            show = lambda slack: "none" if slack is None else f"{slack:.1f}"
            print(f"  {name:16s} {show(view_slack):>8s} {show(flat_slack):>8s}")
            if (view_slack is None) != (flat_slack is None) or \
                    (view_slack is not None and abs(view_slack - flat_slack) > 0.05):
                findings.append(f"{corner}: input {name} hold {show(view_slack)} ps on the views "
                                f"and {show(flat_slack)} ps flat")
    if findings:
        for finding in findings:
            print(f"  {finding}")
        print(f"view_vs_flat: FAIL, {len(findings)} findings")
        sys.exit(1)
    print("view_vs_flat: PASS")


if __name__ == "__main__":
    main()
