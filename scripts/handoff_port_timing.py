#!/usr/bin/env python3
"""Port timing of one level's Liberty views against its layout and its sign-off figures."""

import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^{};]*)\)\s*;', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1].complex[match.group(5)] = match.group(6)
    if len(stack) != 1 or not root.groups:
        raise SystemExit(f"FAIL {path}: unbalanced or empty Liberty file")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name)
        self.variables = []
        self.axes = []
        if group.name != "scalar":
            if template is None:
                raise SystemExit(f"FAIL: table template {group.name} not found")
            for index in (1, 2):
                if f"variable_{index}" in template.attributes:
                    self.variables.append(template.attributes[f"variable_{index}"])
                    axis = group.complex.get(f"index_{index}", template.complex.get(f"index_{index}"))
                    self.axes.append(numbers(axis))
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', group.complex["values"])]
        self.values = rows

    def at(self, point):
        """Linear interpolation, or extrapolation from the last two points."""
        def locate(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            lower = upper - 1
            return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

        if not self.axes:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            row = self.values[0]
            low, high, share = locate(self.axes[0], coordinates[0])
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = locate(self.axes[0], coordinates[0])
        low2, high2, share2 = locate(self.axes[1], coordinates[1])

        def row_value(row):
            return self.values[row][low2] + share2 * (self.values[row][high2] - self.values[row][low2])
        return row_value(low1) + share1 * (row_value(high1) - row_value(low1))


def liberty_arcs(path, early_group):
    """{(pin, kind, related pin): [(rise, fall) tables]} of every pin, with each pin's capacitance."""
    library = parse_liberty(path)
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cell = next(group for group in library.groups if group.kind == "cell")
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(member for member in group.groups if member.kind == "pin")
    arcs = defaultdict(list)
    for pin in pins:
        arcs[(pin.name, "capacitance", "")] = float(pin.attributes.get("capacitance", 0.0))
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            early = early_group is not None and early_group in timing.attributes
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            related = timing.attributes.get("related_pin", "")
            if kind == "rising_edge":
                name = "clock_to_output_early" if early else "clock_to_output_late"
                arcs[(pin.name, name, related)].append((tables["cell_rise"], tables["cell_fall"]))
            elif kind in ("setup_rising", "hold_rising"):
                arcs[(pin.name, kind.split("_")[0], related)].append((tables["rise_constraint"], tables["fall_constraint"]))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                arcs[(pin.name, kind, related)].append((tables["cell_rise"], tables["cell_fall"]))
    return arcs


def signoff_slacks(path):
    """Slack in ps at each port and each endpoint of one sign-off corner, the clock uncertainties,
    periods and the mean arrival at each reference register."""
    slacks = {}
    endpoints = {}
    uncertainty = {}
    periods = {}
    means = {}
    with open(path) as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            if field[0] == "clock":
                periods[field[1]] = float(field[2]) * 1000
            elif field[0] == "reference":
                means[field[2]] = float(field[3]) * 1000
            elif field[0] == "sdc" and field[1] == "set_clock_uncertainty":
                uncertainty[(field[4], field[2].lstrip("-"))] = float(field[3]) * 1000
            elif field[0] != "slack":
                continue
            elif field[2] in ("output setup", "output hold"):
                slacks[(field[5], field[1])] = float(field[4]) * 1000
            elif field[2] in ("setup", "hold") and len(field) > 6:
                endpoints[(field[5], field[1])] = (field[6], float(field[4]) * 1000)
    if not slacks or not endpoints or not periods:
        raise SystemExit(f"FAIL {path}: no port or endpoint slacks, or no clocks")
    return slacks, endpoints, uncertainty, periods, means


class Probe:
    """Port slacks in ps from scripts/handoff_port_probe.tcl, each input's worst endpoint, each
    output's reference register, and the late and early arrival there."""

    def __init__(self, path, scale):
        self.slacks = {}
        self.directions = {}
        self.ends = {}
        self.references = {}
        self.arrivals = {}
        for line in Path(path).read_text().splitlines():
            field = line.split("\t")
            if field[0] == "port" and len(field) == 8:
                self.directions[field[1]] = field[2]
                for bound, value, end in (("max", field[3], field[5]), ("min", field[4], field[6])):
                    if value not in ("INF", "-INF"):
                        self.slacks[(field[1], bound)] = float(value) * scale
                    if end != "-":
                        self.ends[(field[1], bound)] = end
                if field[7] != "-":
                    self.references[field[1]] = field[7]
            elif field[0] == "reference" and len(field) == 4:
                self.arrivals[field[1]] = (float(field[2]) * scale, float(field[3]) * scale)
            else:
                raise SystemExit(f"FAIL {path}: unparsed line {line!r}")
        if not self.slacks:
            raise SystemExit(f"FAIL {path}: no port slacks")


GROUPS = {
    "atu_top": [
        ("key stream in", r"s_axis_key_t(data|user|last|valid)"),
        ("key stream ready", r"s_axis_key_tready"),
        ("value stream in", r"s_axis_value_t(data|user|last|valid)"),
        ("value stream ready", r"s_axis_value_tready"),
        ("query stream in", r"s_axis_query_t(data|last|valid)"),
        ("query stream ready", r"s_axis_query_tready"),
        ("context stream out", r"m_axis_ctx_t(data|last|valid)"),
        ("context stream ready", r"m_axis_ctx_tready"),
        ("AXI4-Lite in", r"s_axil_(aw|w|ar)(addr|data|strb|valid)|s_axil_(b|r)ready"),
        ("AXI4-Lite out", r"s_axil_(aw|w|ar)ready|s_axil_(b|r)(valid|resp)|s_axil_rdata"),
        ("scan in", r"scan_in"),
        ("scan out", r"scan_out"),
    ],
    "atu_tile": [
        ("job control in", r"rst_n|job_start"),
        ("key slice in", r"key_\w+"),
        ("value slice in", r"val_\w+"),
        ("table write in", r"tbl_\w+"),
        ("readout in", r"rd_sel|rd_addr"),
        ("readout out", r"rd_data"),
        ("status out", r"busy|score_ready"),
        ("scan in", r"scan_in"),
        ("scan out", r"scan_out"),
    ],
}
CHECKS = (("max", "setup"), ("min", "hold"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(GROUPS), required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the level's Liberty view at each corner")
    parser.add_argument("--view-probe", nargs="+", required=True,
                        help="port slacks under the view's constraints, budgets from the clock pin (ps), at each corner")
    parser.add_argument("--signoff", nargs="+", action="append", required=True, metavar="MODE TIMING PROBE",
                        help="a mode, its sign-off timing folder, and the layout tool's port slacks under sign-off's"
                             " constraints at each corner (ns)")
    parser.add_argument("--early-group", help="attribute that marks the early copy of each arc")
    parser.add_argument("--load-ff", type=float, default=5.0)
    parser.add_argument("--derate", type=float, default=0.05,
                        help="on-chip variation of the constraints, which the views leave out of their delay arcs")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    corners = arguments.corners
    if len(arguments.liberty) != len(corners) or len(arguments.view_probe) != len(corners):
        parser.error("give one Liberty view and one view probe per corner")
    for entry in arguments.signoff:
        if len(entry) != 2 + len(corners):
            parser.error(f"--signoff {entry[0]}: give the timing folder and one probe per corner")
    groups_of = GROUPS[arguments.level]

    def group_of(port):
        base = port.split("[")[0]
        for name, pattern in groups_of:
            if re.fullmatch(pattern, base):
                return name
        return "other"

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    def verdict(worst):
        return "ok" if worst <= arguments.tolerance_ps else "MISMATCH"

    say(f"Port timing of {arguments.level}'s Liberty views, tolerance {arguments.tolerance_ps:g} ps")
    say()
    say("Liberty against the layout under the view's own constraints, each budget 0 from the clock pin,")
    say(f"ideal transitions and {arguments.load_ff:g} fF beyond each output pin's own capacitance, as the views")
    say("were written. The views leave the on-chip variation out of their clock-to-output arcs for the")
    say(f"user to apply, so these are compared with {arguments.derate:.0%} added (late) or taken off (early).")
    say("Setup and hold arcs include it and leave out the clock uncertainty.")
    say()
    say(f"{'Group':22} {'Corner':6} {'Figure':22} {'Ports':>5} {'Worst port':26} "
        f"{'Liberty':>8} {'Layout':>8} {'Diff':>7}  Result")
    func_timing = Path(arguments.signoff[0][1])
    figures = {}
    for index, corner in enumerate(corners):
        arcs = liberty_arcs(arguments.liberty[index], arguments.early_group)
        probe = Probe(arguments.view_probe[index], 1.0)
        _, _, uncertainty, periods, _ = signoff_slacks(func_timing / corner / "sta.tsv")
        groups = defaultdict(list)
        missing = []
        for (port, bound), slack in probe.slacks.items():
            if group_of(port) == "other":
                continue
            check = dict(CHECKS)[bound]
            clock = "axil_clk" if port.startswith("s_axil_") else "clk"
            margin = uncertainty.get((clock, check), 0.0)
            if probe.directions[port] == "output":
                kind = "clock_to_output_late" if check == "setup" else "clock_to_output_early"
                # The view counts the port's own wire into the load of its output pins
                point = {"input_net_transition": 0.0,
                         "total_output_net_capacitance": arcs[(port, "capacitance", "")] + arguments.load_ff}
                layout = periods[clock] - margin - slack if check == "setup" else slack + margin
                pick = max if check == "setup" else min
                label = "clock to output, " + ("late" if check == "setup" else "early")
            else:
                kind = check
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                # The view leaves the uncertainty to the user of the model
                layout = periods[clock] - margin - slack if check == "setup" else -slack - margin
                pick = max
                label = check
            tables = arcs.get((port, kind, clock))
            if not tables:
                missing.append(f"{corner} {label} {port}")
                continue
            value = pick(pick(rise.at(point), fall.at(point)) for rise, fall in tables)
            if probe.directions[port] == "output":
                value *= 1 + arguments.derate if check == "setup" else 1 - arguments.derate
            groups[(group_of(port), label)].append((abs(value - layout), port, value, layout))
        for (group, label), entries in sorted(groups.items()):
            values = [entry[2] for entry in entries]
            figures[(group, corner, label)] = (min(values) if label.endswith("early") else max(values), len(values))
            worst = max(entries)
            result = verdict(worst[0])
            if result != "ok":
                failures.append(f"view {group} {corner} {label}: {worst[1]} Liberty {worst[2]:.1f} ps, layout {worst[3]:.1f} ps")
            say(f"{group:22} {corner:6} {label:22} {len(entries):5d} {worst[1]:26} "
                f"{worst[2]:8.1f} {worst[3]:8.1f} {worst[2] - worst[3]:7.1f}  {result}")
        if missing:
            failures.append(f"{len(missing)} port figures at {corner} have no Liberty arc, first {missing[0]}")
        if not groups:
            failures.append(f"no port compared at {corner}")
    say()

    say("Boundary figures of the views at the clock pin, worst port of each group, with the on-chip")
    say("variation in every figure and no clock uncertainty (the latest setup, hold and late clock to")
    say("output, and the earliest early clock to output)")
    say()
    say(f"{'Group':22} {'Corner':6} {'Figure':22} {'Ports':>5} {'ps':>8}")
    for (group, corner, label), (value, count) in sorted(figures.items(), key=lambda item: (item[0][0], corners.index(item[0][1]), item[0][2])):
        say(f"{group:22} {corner:6} {label:22} {count:5d} {value:8.1f}")
    say()

    say("Slack at the ports: sign-off's report against the layout tool, which wrote the views, under")
    say("sign-off's own constraints. Output budgets count from the mean arrival at the reference")
    say("register. The layout tool is given each output delay against the clock edge less sign-off's")
    say("mean. Sign-off reads the reference at the late arrival for setup and at the early one for hold,")
    say("so its output slack is taken back to the mean by the layout tool's late or early arrival there")
    say("(Shift, the part of sign-off's slack that rests on that reading).")
    say()
    say(f"{'Mode':6} {'Group':22} {'Corner':6} {'Check':6} {'Ports':>5} {'Median':>7} {'Worst port':26} "
        f"{'Sign-off':>8} {'Shift':>6} {'Layout':>8} {'Diff':>7}  Result")
    other_start = 0
    for mode, timing, *probes in arguments.signoff:
        for index, corner in enumerate(corners):
            signed, endpoints, _, _, means = signoff_slacks(Path(timing) / corner / "sta.tsv")
            probe = Probe(probes[index], 1000.0)

            # The reference registers: the same in both timers, with sign-off's mean midway between the arrivals
            for pin, (late, early) in sorted(probe.arrivals.items()):
                if pin not in means:
                    failures.append(f"{mode} {corner}: reference {pin} has no mean arrival in sign-off's report")
                elif abs((late + early) / 2 - means[pin]) > arguments.tolerance_ps:
                    failures.append(f"{mode} {corner}: reference {pin} at {(late + early) / 2:.1f} ps in the layout tool, "
                                    f"{means[pin]:.1f} ps in sign-off")
                say(f"{mode:6} reference {pin} at {corner}: late {late:.1f} ps, early {early:.1f} ps, "
                    f"sign-off's mean {means.get(pin, float('nan')):.1f} ps")

            for bound, check in CHECKS:
                pairs = {}
                for (port, port_bound), slack in signed.items():
                    if port_bound == bound:
                        pairs[port] = (slack, 0.0)
                for (port, port_bound), end in probe.ends.items():
                    if port_bound != bound or group_of(port) == "other" or (port, bound) not in probe.slacks:
                        continue
                    start, slack = endpoints.get((end, bound), (None, None))
                    if start is None:
                        failures.append(f"{mode}: sign-off lists no {check} slack at {end}, the worst endpoint of {port} at {corner}")
                    elif start == port:
                        pairs[port] = (slack, 0.0)
                    else:
                        # Sign-off reports one start an endpoint, so this port's own path is not in it
                        other_start += 1
                groups = defaultdict(list)
                for port, (slack, _) in sorted(pairs.items()):
                    if group_of(port) == "other":
                        continue
                    if (port, bound) not in probe.slacks:
                        failures.append(f"{mode}: sign-off slack of {port} at {corner} not found in the layout tool")
                        continue
                    shift = 0.0
                    if probe.directions[port] == "output":
                        pin = probe.references.get(port)
                        if pin not in probe.arrivals or pin not in means:
                            failures.append(f"{mode}: no reference register for {port} at {corner}")
                            continue
                        late, early = probe.arrivals[pin]
                        shift = late - means[pin] if bound == "max" else means[pin] - early
                    layout = probe.slacks[(port, bound)]
                    groups[group_of(port)].append((abs(layout - (slack - shift)), port, slack, shift, layout))
                for group, entries in sorted(groups.items()):
                    entries.sort()
                    worst = entries[-1]
                    median = entries[len(entries) // 2][0]
                    result = verdict(worst[0])
                    if result != "ok":
                        at_mean = f" ({worst[2] - worst[3]:.1f} at the mean)" if worst[3] else ""
                        failures.append(f"sign-off {mode} {group} {corner} {check}: {worst[1]} sign-off {worst[2]:.1f} ps"
                                        f"{at_mean}, layout {worst[4]:.1f} ps")
                    say(f"{mode:6} {group:22} {corner:6} {check:6} {len(entries):5d} {median:7.1f} {worst[1]:26} "
                        f"{worst[2]:8.1f} {worst[3]:6.1f} {worst[4]:8.1f} {worst[4] - worst[2] + worst[3]:7.1f}  {result}")
                if not groups:
                    failures.append(f"{mode}: no sign-off slack compared at {corner} {check}")
    say()
    say(f"{other_start} input figures not compared: sign-off reports the port's worst endpoint with a path from")
    say("another start, so the port's own path there is not in its report")
    say()

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"{'FAIL' if failures else 'PASS'} port timing {arguments.level}: {len(failures)} failures, "
        f"tolerance {arguments.tolerance_ps:g} ps")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
