# Flow-against-sign-off gaps of slew and hold, joined from the tables of scripts/stage_gap.tcl
import argparse
import collections
import os
import shlex
import sys

FIELDS = {"session": 6, "setting": 3, "annotation": 4, "worst": 3, "cell": 3, "pin": 7, "port": 3, "net": 3,
          "hold": 8, "reference": 4, "end": 1}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SLEW_LIMIT = 100.0


def fail(message):
    print(f"stage_gap: FAIL {message}", file=sys.stderr)
    sys.exit(1)


class Session:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = set()
        self.wire_capacitance = {}
        self.holds = {}
        self.worst = {}
        self.wires = {}
        self.references = {}
        self.settings = []
        ended = False
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind not in FIELDS or len(fields) != FIELDS[kind] or ended:
                    fail(f"unparsed line {number} of {path}: {line.strip()[:120]}")
                try:
                    self.read(kind, fields[1:])
                except ValueError:
                    fail(f"unparsed line {number} of {path}: {line.strip()[:120]}")
                ended = kind == "end"
        if not ended:
            fail(f"{path} ends before its end line")
        self.net_pins = collections.defaultdict(set)
        for pin, record in self.pins.items():
            self.net_pins[record["net"]].add(pin)
        self.read_wires(os.path.splitext(path)[0] + ".wires.csv")

    def read(self, kind, fields):
        if kind == "session":
            self.view, self.corner, self.odb, self.sdc, self.source = fields
        elif kind == "annotation":
            self.annotation = [int(value) for value in fields]
        elif kind == "worst":
            self.worst[fields[0]] = float(fields[1])
        elif kind == "cell":
            self.cells[fields[0]] = fields[1]
        elif kind == "pin":
            name, direction, clock, constant, slew, net = fields
            if clock not in ("0", "1") or constant not in ("0", "1"):
                raise ValueError
            self.pins[name] = {"direction": direction, "clock": clock == "1", "constant": constant == "1",
                               "slew": float(slew), "net": net}
        elif kind == "port":
            self.ports.add(fields[0])
        elif kind == "net":
            self.wire_capacitance[fields[0]] = float(fields[1])
        elif kind == "setting":
            self.settings.append(f"{fields[0]}={fields[1]}")
        elif kind == "reference":
            self.references[fields[0]] = (fields[1], float(fields[2]))
        elif kind == "hold":
            endpoint, slack, startpoint, unshared, path, capture, launch = fields
            self.holds[endpoint] = {"slack": float(slack), "startpoint": startpoint,
                                    "unshared": float(unshared) if unshared else None, "path": path.split(),
                                    "capture": capture.split(), "launch": launch.split()}

    # Wire length by layer (um), from the global or the detailed routes; a placement estimate has none
    def read_wires(self, path):
        if self.view == "flow" and self.source == "placement":
            return
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.split()
                if number == 1 and fields[:2] == ["tool", "net"]:
                    continue
                if len(fields) != 15 or fields[0] not in ("grt:", "drt:"):
                    fail(f"unparsed line {number} of {path}: {line.strip()[:120]}")
                try:
                    lengths = [float(value) for value in fields[5:14]]
                    total = float(fields[2])
                except ValueError:
                    fail(f"unparsed line {number} of {path}: {line.strip()[:120]}")
                self.wires[fields[1].replace("\\", "")] = (total, lengths)

    def instance(self, pin):
        return pin.rsplit("/", 1)[0] if pin not in self.ports else None

    def driver(self, net):
        drivers = [pin for pin in self.net_pins.get(net, ()) if self.pins[pin]["direction"] == "output"]
        return drivers[0] if len(drivers) == 1 else (net if net in self.ports else "")

    def layer_use(self, net):
        if net not in self.wires:
            return "-"
        total, lengths = self.wires[net]
        used = [f"{layer} {length:.0f}" for layer, length in zip(LAYERS, lengths) if length >= 0.5]
        return f"{total:.0f} um ({', '.join(used)})"


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values, fractions=(0.0, 0.5, 0.9, 0.99, 0.999, 1.0), digits=1):
    return "  ".join(f"{percentile(values, fraction):7.{digits}f}" for fraction in fractions)


SPREAD_HEADER = "    min   median      p90      p99    p99.9      max"


# Slew: the flow's estimate against sign-off's extraction, pin by pin at the slow corner
def slew_report(flow, signoff, lines):
    matched = {}
    counts = collections.Counter()
    for pin, final in signoff.pins.items():
        if final["clock"]:
            continue
        if pin not in flow.pins:
            counts["in the final layout only"] += 1
            continue
        estimate = flow.pins[pin]
        if estimate["clock"]:
            counts["clock pin in the flow, data pin in the final layout"] += 1
            continue
        if final["constant"]:
            counts["constant at sign-off (scan enable and ties)"] += 1
            continue
        if flow.net_pins[estimate["net"]] != signoff.net_pins[final["net"]]:
            category = "net changed"
        elif flow.cells.get(flow.instance(flow.driver(estimate["net"]) or "")) != \
                signoff.cells.get(signoff.instance(signoff.driver(final["net"]) or "")):
            category = "driver changed"
        elif any(flow.cells.get(flow.instance(other)) != signoff.cells.get(signoff.instance(other))
                 for other in signoff.net_pins[final["net"]]):
            category = "load changed"
        else:
            category = "unchanged"
        counts[category] += 1
        matched[pin] = (estimate["slew"], final["slew"], category)
    only_flow = sum(1 for pin, record in flow.pins.items() if not record["clock"] and pin not in signoff.pins)

    lines.append("Data pins at SS: estimate at the stage against sign-off's extraction of the final layout")
    lines.append(f"  compared {len(matched)}: unchanged {counts['unchanged']}, driver resized or swapped "
                 f"{counts['driver changed']}, a load resized or swapped {counts['load changed']},")
    lines.append(f"  net changed by later repair {counts['net changed']}")
    for label in ("in the final layout only", "constant at sign-off (scan enable and ties)",
                  "clock pin in the flow, data pin in the final layout"):
        lines.append(f"  not compared, {label}: {counts[label]}")
    lines.append(f"  not compared, in the stage's database only: {only_flow}")
    lines.append("")
    lines.append("Final minus estimate (ps) and final over estimate, by pin category")
    lines.append(f"  {'category':<34}{'pins':>7}  {SPREAD_HEADER}")
    for category in ("unchanged", "driver changed", "load changed", "net changed"):
        for band, low in (("", 0.0), (", estimate >= 50 ps", 50.0)):
            values = [(e, f) for e, f, c in matched.values() if c == category and e >= low]
            if not values:
                continue
            label = category + band
            lines.append(f"  {label:<34}{len(values):>7}  {spread([f - e for e, f in values])}  ps")
            lines.append(f"  {'':<34}{'':>7}  {spread([f / e for e, f in values if e > 0], digits=2)}  ratio")

    lines.append("")
    lines.append("Margin on the estimate that would have kept these pins under 100 ps, on unchanged nets")
    lines.append("(additive: final minus estimate in ps, which is % of the limit; ratio: 1 - estimate/final)")
    lines.append(f"  {'pins':<28}{'count':>7}  {'99%':>14}  {'99.9%':>14}  {'100%':>14}")
    for band, low in (("all", 0.0), ("estimate >= 30 ps", 30.0), ("estimate >= 50 ps", 50.0)):
        values = [(e, f) for e, f, c in matched.values() if c == "unchanged" and e >= low]
        if not values:
            continue
        cells = []
        for fraction in (0.99, 0.999, 1.0):
            additive = max(0.0, percentile([f - e for e, f in values], fraction))
            ratio = percentile([f / e for e, f in values if e > 0], fraction)
            needed = max(0.0, 100.0 * (1.0 - 1.0 / ratio))
            cells.append(f"{additive:5.1f} / {needed:5.1f}%")
        lines.append(f"  {band:<28}{len(values):>7}  " + "  ".join(f"{cell:>14}" for cell in cells))

    # Where the estimate reads low: by driver kind, fanout and routed length, on unchanged nets
    lines.append("")
    lines.append("Final minus estimate (ps) on unchanged nets by driver, fanout and routed length")
    lines.append(f"  {'group':<32}{'pins':>7}  {'median':>7}  {'p99':>7}  {'max':>7}  {'over +10 ps':>11}")
    groups = collections.defaultdict(list)
    for pin, (estimate, final, category) in matched.items():
        if category != "unchanged" or signoff.pins[pin]["direction"] != "input":
            continue
        net = signoff.pins[pin]["net"]
        driver = signoff.driver(net)
        master = signoff.cells.get(signoff.instance(driver) or "", "port")
        fanout = len(signoff.net_pins[net]) - 1
        length = signoff.wires.get(net, (0.0, []))[0]
        kind = ("macro output" if master.startswith("fake") else "partition output" if master == "pcbf_part" else
                "input port" if master == "port" else "cell output")
        groups[f"driver {kind}"].append(final - estimate)
        fanout_band = "1" if fanout <= 1 else ("2-4" if fanout <= 4 else ("5-16" if fanout <= 16 else "over 16"))
        groups[f"fanout {fanout_band}"].append(final - estimate)
        length_band = ("under 20 um" if length < 20 else "20-50 um" if length < 50 else
                       "50-100 um" if length < 100 else "100 um and over")
        groups[f"routed {length_band}"].append(final - estimate)
        estimate_net = flow.pins[pin]["net"]
        if net in signoff.wires and estimate_net in flow.wires:
            routed, routed_layers = signoff.wires[net]
            planned, planned_layers = flow.wires[estimate_net]
            if planned > 0 and routed > 1.2 * planned + 2.0:
                groups["routed 20% over global route"].append(final - estimate)
            low = sum(routed_layers[:3])
            if routed > 10 and low > 0.6 * routed and sum(planned_layers[:3]) < 0.4 * planned:
                groups["routed on M1-M3, global on M4-M6"].append(final - estimate)
    for group in sorted(groups):
        values = groups[group]
        lines.append(f"  {group:<32}{len(values):>7}  {percentile(values, 0.5):7.1f}  {percentile(values, 0.99):7.1f}  "
                     f"{max(values):7.1f}  {sum(1 for value in values if value > 10):>11}")

    # What the pins that read more than 10 ps over their estimate have in common
    low_reads = [pin for pin, (e, f, c) in matched.items() if c == "unchanged" and f - e > 10.0]
    traits = collections.Counter()
    for pin in low_reads:
        net = signoff.pins[pin]["net"]
        routed = signoff.wires.get(net, (0.0, []))[0]
        planned = flow.wires.get(flow.pins[pin]["net"], (0.0, []))[0]
        estimate_capacitance = flow.wire_capacitance.get(flow.pins[pin]["net"], 0.0)
        traits["routed 40 um or more"] += routed >= 40.0
        extracted = signoff.wire_capacitance.get(net, 0.0)
        traits["20% more wire capacitance than estimated"] += extracted > 1.2 * estimate_capacitance
        traits["routed 20% over the global route"] += planned > 0 and routed > 1.2 * planned
        driver_master = signoff.cells.get(signoff.instance(signoff.driver(net)) or "", "")
        traits["driven by a macro or a partition"] += driver_master.startswith("fake") or driver_master == "pcbf_part"
        traits["fanout over 16"] += len(signoff.net_pins[net]) - 1 > 16
        traits["estimate 50 ps or more"] += matched[pin][0] >= 50.0
    lines.append("")
    lines.append(f"Unchanged pins reading more than 10 ps over their estimate: {len(low_reads)} on "
                 f"{len({signoff.pins[pin]['net'] for pin in low_reads})} nets")
    for trait in ("routed 40 um or more", "20% more wire capacitance than estimated", "routed 20% over the global route",
                  "driven by a macro or a partition", "fanout over 16", "estimate 50 ps or more"):
        lines.append(f"  {trait:<44}{traits[trait]:>6}")

    # Wire capacitance per net, extracted against estimated, by the layer that holds most of the route
    lines.append("")
    lines.append("Wire capacitance on unchanged nets of 20 um and more: extracted over estimated, by main routed layer")
    lines.append(f"  {'layer':<8}{'nets':>6}{'median':>8}{'p10':>7}{'p90':>7}  "
                 f"{'fF/um estimated':>15}  {'fF/um extracted':>15}")
    ratios = collections.defaultdict(list)
    unchanged_nets = {signoff.pins[pin]["net"] for pin, (e, f, c) in matched.items() if c == "unchanged"}
    for net in unchanged_nets:
        if net not in signoff.wires or net not in flow.wires or flow.wire_capacitance.get(net, 0.0) <= 0.0:
            continue
        routed, layers = signoff.wires[net]
        planned = flow.wires[net][0]
        if routed < 20.0 or planned <= 0.0:
            continue
        layer = LAYERS[max(range(len(layers)), key=lambda index: layers[index])]
        ratios[layer].append((signoff.wire_capacitance[net] / flow.wire_capacitance[net],
                              flow.wire_capacitance[net] / planned, signoff.wire_capacitance[net] / routed))
    for layer in LAYERS:
        if ratios[layer]:
            ratio = [value[0] for value in ratios[layer]]
            estimated = percentile([value[1] for value in ratios[layer]], 0.5)
            extracted = percentile([value[2] for value in ratios[layer]], 0.5)
            lines.append(f"  {layer:<8}{len(ratio):>6}{percentile(ratio, 0.5):8.2f}{percentile(ratio, 0.1):7.2f}"
                         f"{percentile(ratio, 0.9):7.2f}  {estimated:15.3f}  {extracted:15.3f}")

    # Pins over 85 ps at sign-off, the highest slews, and where the estimate read lowest
    def detail(pin):
        net = signoff.pins[pin]["net"]
        master = signoff.cells.get(signoff.instance(signoff.driver(net)) or "", "port")
        estimate, category, estimate_net = "-", "final only", net
        if pin in matched:
            estimate, category = f"{matched[pin][0]:.1f}", matched[pin][2]
            estimate_net = flow.pins[pin]["net"]
        capacitance = (f"{flow.wire_capacitance.get(estimate_net, float('nan')):.1f}/"
                       f"{signoff.wire_capacitance.get(net, float('nan')):.1f}")
        return (f"  {pin:<56}{signoff.pins[pin]['slew']:6.1f}{estimate:>7}  {category:<15}{master:<24}"
                f"{len(signoff.net_pins[net]) - 1:>4}  {capacitance:>11}  "
                f"{signoff.layer_use(net)}; {flow.layer_use(estimate_net)}")

    header = (f"  {'pin':<56}{'final':>6}{'est.':>7}  {'category':<15}{'driver':<24}{'fan':>4}  {'wire fF':>11}  "
              "routed length; global route")
    lines.append("")
    data_pins = [pin for pin, final in signoff.pins.items() if not final["clock"] and not final["constant"]]
    over = [pin for pin in data_pins if signoff.pins[pin]["slew"] > 85.0]
    lines.append(f"Data pins over 85 ps at sign-off: {len(over)}, over 100 ps: "
                 f"{sum(1 for pin in over if signoff.pins[pin]['slew'] > SLEW_LIMIT)}")
    lines.append("Highest sign-off slews on data pins (wire fF: estimate/extracted)")
    lines.append(header)
    for pin in sorted(data_pins, key=lambda pin: -signoff.pins[pin]["slew"])[:max(10, len(over))]:
        lines.append(detail(pin))
    lines.append("Largest final minus estimate on unchanged nets")
    lines.append(header)
    unchanged = [pin for pin, (e, f, c) in matched.items() if c == "unchanged"]
    for pin in sorted(unchanged, key=lambda pin: matched[pin][0] - matched[pin][1])[:10]:
        lines.append(detail(pin))
    return matched


def endpoint_class(signoff, endpoint, startpoint):
    def master(pin):
        instance = signoff.instance(pin) if pin in signoff.pins else None
        return signoff.cells.get(instance, "") if instance else ""
    end_master, start_master = master(endpoint), master(startpoint)
    if end_master == "pcbf_part" or start_master == "pcbf_part":
        return "partition links"
    if endpoint in signoff.ports:
        return "port outputs"
    if end_master.startswith("fake"):
        return "macro data inputs"
    if endpoint.endswith("/SI") and end_master.startswith("SDF"):
        return "scan in"
    if end_master.startswith("ICG"):
        return "clock gate enables"
    if startpoint in signoff.ports:
        return "port inputs"
    if start_master.startswith("fake"):
        return "macro outputs"
    return "register to register"


CLASSES = ["port inputs", "port outputs", "macro data inputs", "macro outputs", "scan in", "clock gate enables",
           "register to register", "partition links"]

REGISTER_CLASSES = ["macro data inputs", "macro outputs", "scan in", "clock gate enables", "register to register"]


# What later repair did to an endpoint's paths and clocks, empty when nothing
def endpoint_change(flow, signoff, endpoint):
    pins = set()
    for session in (flow, signoff):
        record = session.holds[endpoint]
        pins.update(record["path"])
        pins.update(record["capture"])
        pins.update(record["launch"])
    for pin in pins:
        if pin in flow.ports or pin in signoff.ports:
            continue
        if pin not in flow.pins or pin not in signoff.pins:
            return "cells added or removed"
    for pin in pins:
        if pin in flow.ports:
            continue
        instance = flow.instance(pin)
        if flow.cells.get(instance) != signoff.cells.get(instance):
            return "cell resized or swapped"
    for pin in pins:
        if pin in flow.ports:
            continue
        if flow.net_pins[flow.pins[pin]["net"]] != signoff.net_pins[signoff.pins[pin]["net"]]:
            return "net changed"
    return ""


def hold_report(flow, signoff, lines, corner_label):
    common = sorted(set(flow.holds) & set(signoff.holds))
    by_class = collections.defaultdict(lambda: collections.defaultdict(list))
    reasons = collections.Counter()
    latency = []
    for endpoint in common:
        final = signoff.holds[endpoint]
        kind = endpoint_class(signoff, endpoint, final["startpoint"])
        change = endpoint_change(flow, signoff, endpoint)
        gap = flow.holds[endpoint]["slack"] - final["slack"]
        by_class[kind]["changed" if change else "unchanged"].append(gap)
        if not change and final["unshared"] is not None:
            by_class[kind]["latency"].append(final["unshared"])
        if not change and flow.holds[endpoint]["slack"] < 40.0:
            by_class[kind]["near"].append(gap)
        if change:
            reasons[change] += 1
        elif final["unshared"] is not None and kind in REGISTER_CLASSES:
            latency.append((final["unshared"], gap))
    only_flow = collections.Counter()
    for endpoint in set(flow.holds) - set(signoff.holds):
        only_flow[endpoint.rsplit("/", 1)[-1]] += 1
    only_signoff = len(set(signoff.holds) - set(flow.holds))

    lines.append(f"Hold at {corner_label}: flow slack minus sign-off slack (ps), positive where the flow reads better")
    pins = ", ".join(f"{count} {pin}" for pin, count in only_flow.most_common(4))
    lines.append(f"  endpoints in both {len(common)}; the stage's only {sum(only_flow.values())} ({pins}); "
                 f"sign-off's only {only_signoff}")
    lines.append(f"  changed by later repair: {sum(reasons.values())} "
                 f"({', '.join(f'{count} {reason}' for reason, count in reasons.most_common())})")
    lines.append("  Unchanged paths: all, and those the stage reads under 40 ps (where its repair and margin act);")
    lines.append("  changed paths apart; latency: median unshared capture latency of the unchanged. Gaps in ps.")
    lines.append(f"  {'class':<22}{'count':>6}{'median':>7}{'p99':>7}{'p99.9':>7}{'max':>7}"
                 f"  |{'<40':>5}{'p99':>7}{'max':>7}"
                 f"  |{'changed':>8}{'median':>8}{'max':>7}  |{'latency':>8}")
    for kind in CLASSES:
        if kind not in by_class:
            continue
        values = by_class[kind]["unchanged"]
        near = by_class[kind]["near"]
        changed = by_class[kind]["changed"]
        def figures(sample, fractions, width=7):
            return "".join(f"{percentile(sample, fraction):{width}.1f}" if sample else " " * (width - 1) + "-"
                           for fraction in fractions)
        row = f"  {kind:<22}{len(values):>6}{figures(values, (0.5, 0.99, 0.999, 1.0))}"
        row += f"  |{len(near):>5}{figures(near, (0.99, 1.0))}"
        row += f"  |{len(changed):>8}{figures(changed, (0.5,), 8)}{figures(changed, (1.0,))}"
        row += f"  |{figures(by_class[kind]['latency'], (0.5,), 8)}"
        lines.append(row)
    for clock in sorted(set(flow.references) | set(signoff.references)):
        stage = flow.references.get(clock, ("none", float("nan")))
        final = signoff.references.get(clock, ("none", float("nan")))
        lines.append(f"  Port reference of {clock}: the stage's {stage[0]} at {stage[1]:.1f} ps, "
                     f"sign-off's {final[0]} at {final[1]:.1f} ps")
    lines.append(f"  Worst sign-off slack {signoff.worst['min']:.2f} ps, the stage's {flow.worst['min']:.2f} ps")

    # The gap against the capture clock's latency below the point shared with launch
    if latency:
        lines.append("  Unchanged endpoints between registers and macros by sign-off's unshared capture latency (ps)")
        lines.append(f"    {'latency':<12}{'count':>6}  {'median gap':>10}  {'p99 gap':>8}  {'max gap':>8}")
        for low, high in ((0, 50), (50, 100), (100, 200), (200, 300), (300, 10000)):
            values = [gap for unshared, gap in latency if low <= unshared < high]
            if values:
                label = f"{low}-{high}" if high < 10000 else f"{low} and over"
                lines.append(f"    {label:<12}{len(values):>6}  {percentile(values, 0.5):10.1f}  "
                             f"{percentile(values, 0.99):8.1f}  {max(values):8.1f}")
        count = len(latency)
        mean_x = sum(x for x, _ in latency) / count
        mean_y = sum(y for _, y in latency) / count
        variance = sum((x - mean_x) ** 2 for x, _ in latency)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in latency) / variance if variance else float("nan")
        lines.append(f"    least-squares fit: gap = {mean_y - slope * mean_x:.1f} ps + {slope:.4f} x latency")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True,
                        help="level and the folder of its four tables {flow,signoff}_{slow,fast}.tsv")
    parser.add_argument("--hold-level", nargs=2, action="append", default=[], metavar=("NAME", "FOLDER"),
                        help="a level reported on hold only, as for --level")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__))) + "/"
    lines = ["scripts/stage_gap.py: python3 " + shlex.join(sys.argv).replace(project, ""), ""]
    levels = [(name, folder, True) for name, folder in arguments.level]
    levels += [(name, folder, False) for name, folder in arguments.hold_level]
    for name, folder, with_slew in levels:
        sessions = {(view, corner): Session(os.path.join(folder, f"{view}_{corner}.tsv"))
                    for view in ("flow", "signoff") for corner in ("slow", "fast")}
        for (view, corner), session in sessions.items():
            if session.view != view or session.corner != corner:
                fail(f"{folder}/{view}_{corner}.tsv holds the {session.view} view at {session.corner}")
        lines.append(f"== {name}")
        lines.append("Sessions of openroad -no_splash -threads 1 -exit scripts/stage_gap.tcl:")
        for (view, corner), session in sessions.items():
            unannotated, partial, floating = session.annotation
            lines.append(f"  {view} {corner}: GAP_ODB={session.odb} GAP_SDC={session.sdc} "
                         + (f"GAP_ESTIMATE={session.source}" if view == "flow" else f"GAP_SPEF={session.source}")
                         + "".join(f" {setting}" for setting in session.settings))
            lines.append(f"    drivers without parasitics {unannotated}, partly {partial}, driving nothing {floating}; "
                         f"worst setup {session.worst['max']:.2f} ps, hold {session.worst['min']:.2f} ps")
        lines.append("")
        if with_slew:
            slew_report(sessions["flow", "slow"], sessions["signoff", "slow"], lines)
            lines.append("")
        hold_report(sessions["flow", "fast"], sessions["signoff", "fast"], lines, "FF fresh")
        lines.append("")
        hold_report(sessions["flow", "slow"], sessions["signoff", "slow"], lines, "SS aged")
        lines.append("")
    lines = [line.replace(project, "") for line in lines]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
