#!/usr/bin/env python3
"""Static IR drop at each tile instance: the top's drop at its supply pins plus the tile's own."""
import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
REPORT_KEYS = ("Net", "Supply voltage", "Worstcase voltage", "Worstcase IR drop")


def fail(message):
    sys.exit(f"ir_tiles: FAIL: {message}")


def read_log(path, net):
    """Values of the solver's IR report block for one net."""
    if not path.is_file():
        fail(f"missing file {path}")
    lines = path.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("########## IR report")]
    if len(starts) != 1:
        fail(f"{path}: {len(starts)} IR report blocks, expected one")
    values = {}
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number]
        if line.startswith("######"):
            break
        match = re.fullmatch(r"([A-Za-z][A-Za-z ]*?)\s*:\s*(\S+)(?: (V|W|%))?", line)
        if not match:
            fail(f"{path}:{number + 1}: unparsed line: {line!r}")
        values[match.group(1)] = match.group(2)
    else:
        fail(f"{path}: the IR report block has no end")
    for key in REPORT_KEYS:
        if key not in values:
            fail(f"{path}: the IR report has no '{key}'")
    if values["Net"] != net:
        fail(f"{path}: the IR report is for net {values['Net']}, expected {net}")
    try:
        return {key: float(values[key]) for key in REPORT_KEYS[1:]}
    except ValueError as error:
        fail(f"{path}: {error}")


def read_voltages(path):
    """Worst voltage of each instance, and the number of rows, from a voltage file."""
    if not path.is_file():
        fail(f"missing file {path}")
    rows = {}
    count = 0
    with path.open() as lines:
        if lines.readline().rstrip("\n") != HEADER:
            fail(f"{path}:1: header is not '{HEADER}'")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                instance, terminal, layer = fields[0], fields[1], fields[2]
                float(fields[3]), float(fields[4])
                volts = float(fields[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
            if not (instance and terminal and layer):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
            rows.setdefault(instance, []).append(volts)
            count += 1
    if not count:
        fail(f"{path}: no rows")
    return rows, count


def read_level(folder, nets, power_net):
    """Supply, worst drop overall and worst drop of each instance, for each net, in volts."""
    level = {}
    for net in nets:
        report = read_log(folder / f"{net}.log", net)
        voltages, count = read_voltages(folder / f"{net}.voltage.csv")
        drops = {name: max(abs(volts - report["Supply voltage"]) for volts in values)
                 for name, values in voltages.items()}
        worst = max(drops.values())
        # The report's worst node may be a grid node with no instance on it,
        # but no instance can be worse than the report.
        if worst > report["Worstcase IR drop"] * 1.01 + 1e-6:
            fail(f"{folder / (net + '.voltage.csv')}: {worst * 1e3:.3f} mV at an instance, "
                 f"more than the report's worst of {report['Worstcase IR drop'] * 1e3:.3f} mV")
        level[net] = {"supply": report["Supply voltage"], "worst": report["Worstcase IR drop"],
                      "drops": drops, "rows": count}
    supply = level[power_net]["supply"]
    if supply <= 0:
        fail(f"{folder / (power_net + '.log')}: supply voltage {supply} V")
    for net in nets:
        level[net]["reference"] = supply
    return level


def read_share(path):
    if not path.is_file():
        fail(f"missing file {path}")
    try:
        return float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: no [limits] ir_drop_pct ({error})")


def read_figures(path):
    """FIGURE lines of a bench log, and whether it passed."""
    if not path.is_file():
        fail(f"missing file {path}")
    figures = {}
    passed = False
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        passed = passed or line.strip() == "BENCH PASS"
    return figures, passed


def read_saif(path, instances):
    """Header of a SAIF file, and nets, toggles and unknown time under each instance."""
    if not path.is_file():
        fail(f"missing file {path}")
    header = {}
    counts = {name: {"nets": 0, "toggles": 0, "unknown": 0, "never_known": 0} for name in instances}
    stack = []
    net_line = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
    with path.open() as lines:
        for number, line in enumerate(lines, start=1):
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(line.split()[1])
            elif line in ("(NET", "(SAIFILE"):
                stack.append(line)
            elif line == ")":
                if not stack:
                    fail(f"{path}:{number}: unbalanced ')'")
                stack.pop()
            elif stack and stack[-1] == "(NET":
                match = net_line.fullmatch(line)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {line!r}")
                # Nets of the tile's flat netlist (atu_tb / dut / u_tile_N), not
                # those inside the cell models
                names = [name for name in stack if not name.startswith("(")]
                if len(names) == 3 and names[2] in counts:
                    entry = counts[names[2]]
                    entry["nets"] += 1
                    entry["toggles"] += int(match.group(5))
                    entry["unknown"] += int(match.group(4))
                    entry["never_known"] += match.group(2) == "0" and match.group(3) == "0"
            else:
                match = re.fullmatch(r"\((\w+) (.*)\)", line)
                if not match or stack != ["(SAIFILE"]:
                    fail(f"{path}:{number}: unparsed line: {line!r}")
                header[match.group(1)] = match.group(2)
    if stack:
        fail(f"{path}: {len(stack)} open brackets at the end")
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            fail(f"{path}: no {key} in the header")
    return header, counts


def read_tile_log(path):
    """Pins by source of activity, and power, from one session of the tile."""
    if not path.is_file():
        fail(f"missing file {path}")
    origins = {}
    power = None
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"IR_TILE pins (\S+) (\d+)", line)
        if match:
            origins[match.group(1)] = int(match.group(2))
        match = re.fullmatch(r"IR_TILE power_mw (\S+) scaled_mw (\S+) cells (\d+) scale (\S+)", line)
        if match:
            power = {"power_mw": float(match.group(1)), "scaled_mw": float(match.group(2)),
                     "cells": int(match.group(3)), "scale": float(match.group(4))}
    if not origins:
        fail(f"{path}: no pin counts")
    if power is None:
        fail(f"{path}: no power line")
    return origins, power


def digest(path):
    if not path.is_file():
        return "missing"
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12]


def percent(level, net, volts, scale, virus_scale):
    return volts / level[net]["reference"] * 100 * virus_scale / scale


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    return table


def common_arguments(parser):
    parser.add_argument("--top", type=Path, required=True, help="the top's ir folder (NET.log, NET.voltage.csv)")
    parser.add_argument("--top-scale", type=float, default=1.0, help="power of the top's run over virus power")
    parser.add_argument("--tile-scale", type=float, default=1.0, help="power of the tile's runs over virus power")
    parser.add_argument("--top-limits", type=Path, required=True)
    parser.add_argument("--tile-limits", type=Path, required=True)
    parser.add_argument("--virus-scale", type=float, default=1.25, help="power at which the limit holds")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit per rail at that power")
    parser.add_argument("--instances", nargs="+", default=[f"u_tile_{index}" for index in range(8)])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-net", default="VDD")
    parser.add_argument("--output", type=Path)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
lumped = commands.add_parser("lumped", help="one tile run for every instance")
common_arguments(lumped)
lumped.add_argument("--tile", type=Path, required=True, help="the tile's ir folder")
window = commands.add_parser("window", help="virus window of a bench log, in ps")
window.add_argument("--log", type=Path, required=True)
window.add_argument("--output", type=Path, required=True)
instances = commands.add_parser("instances", help="a tile run for each instance, from its own activity")
common_arguments(instances)
instances.add_argument("--instances-dir", type=Path, required=True, help="holds INSTANCE/NET.log and NET.voltage.csv")
instances.add_argument("--saif", type=Path, required=True)
instances.add_argument("--window", type=Path, required=True, help="the activity run's window, in ps")
instances.add_argument("--activity-log", type=Path, help="sign-off's activity run of the top, for comparison")
instances.add_argument("--min-annotated", type=float, required=True, help="least share of annotated signal pins")
instances.add_argument("--reports", type=Path, required=True, help="folder of the INSTANCE.rpt files")
args = parser.parse_args()

# Virus window of the whole gate-level run
if args.command == "window":
    figures, passed = read_figures(args.log)
    if not passed:
        fail(f"{args.log}: no BENCH PASS")
    for key in ("virus_start_ns", "virus_end_ns"):
        if key not in figures:
            fail(f"{args.log}: no FIGURE {key}")
    start, end = (round(figures[key] * 1000) for key in ("virus_start_ns", "virus_end_ns"))
    if end <= start:
        fail(f"{args.log}: the virus window ends at {end} ps, before its start at {start} ps")
    args.output.write_text(f"{start} {end}\n")
    print(f"ir_tiles: virus window {start} ps to {end} ps")
    sys.exit(0)

# Shares of each level, at the power of the limit
top_share = read_share(args.top_limits) * args.virus_scale
tile_share = read_share(args.tile_limits) * args.virus_scale
if abs(top_share + tile_share - args.limit_pct) > 1e-6:
    fail(f"the levels' limits add up to {top_share + tile_share:.3f}% at {args.virus_scale}x, "
         f"not {args.limit_pct}%")

top = read_level(args.top, args.nets, args.power_net)
for net in args.nets:
    missing = [name for name in args.instances if name not in top[net]["drops"]]
    if missing:
        fail(f"{args.top / (net + '.voltage.csv')}: no rows for {', '.join(missing)}")

if args.command == "lumped":
    tiles = {name: read_level(args.tile, args.nets, args.power_net) for name in args.instances}
    tile_sources = {name: args.tile for name in args.instances}
else:
    tiles = {name: read_level(args.instances_dir / name, args.nets, args.power_net) for name in args.instances}
    tile_sources = {name: args.instances_dir / name for name in args.instances}

# Activity of each instance: in the file, and as the tile's sessions read it
problems = []
activity = {}
if args.command == "instances":
    header, counts = read_saif(args.saif, args.instances)
    match = re.fullmatch(r"(\d+) ?(s|ms|us|ns|ps|fs)", header["TIMESCALE"])
    if not match:
        fail(f"{args.saif}: TIMESCALE {header['TIMESCALE']!r}")
    unit_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[match.group(2)]
    duration_ps = int(header["DURATION"]) * unit_ps
    if not args.window.is_file():
        fail(f"missing file {args.window}")
    start, end = (int(field) for field in args.window.read_text().split())
    if duration_ps != end - start:
        fail(f"{args.saif}: {duration_ps:.0f} ps long, the virus window {end - start} ps")
    for name in args.instances:
        entry = counts[name]
        origins = None
        for net in args.nets:
            read, power = read_tile_log(args.instances_dir / name / f"{net}.log")
            if origins is not None and read != origins:
                fail(f"{args.instances_dir / name}: the sessions of {name} annotated different pins")
            origins = read
            if abs(power["scale"] - args.tile_scale) > 1e-9:
                fail(f"{args.instances_dir / name / (net + '.log')}: power scaled by {power['scale']}, "
                     f"not {args.tile_scale}")
        signal_pins = sum(count for origin, count in origins.items() if origin != "clock")
        share = origins.get("saif", 0) / signal_pins if signal_pins else 0.0
        unknown = entry["unknown"] / (entry["nets"] * duration_ps / unit_ps) if entry["nets"] else 1.0
        activity[name] = {"nets": entry["nets"], "toggles": entry["toggles"], "unknown": unknown,
                          "never_known": entry["never_known"],
                          "origins": origins, "share": share, "power": power}
        if entry["nets"] == 0:
            problems.append(f"{name}: no nets in {args.saif}")
        if share < args.min_annotated:
            problems.append(f"{name}: {share:.1%} of {signal_pins} signal pins annotated, "
                            f"under {args.min_annotated:.0%}")
        if unknown > 0.01:
            problems.append(f"{name}: nets unknown for {unknown:.2%} of the window")

header = ("Instance", "Rail", "Top (mV)", "Tile (mV)", "Sum (mV)", "Top (%)", "Tile (%)", "Sum (%)", "Limit (%)", "Result")
rows = []
over = []
per_instance = {}
for name in args.instances:
    tile = tiles[name]
    for net in args.nets:
        top_pct = percent(top, net, top[net]["drops"][name], args.top_scale, args.virus_scale)
        tile_pct = percent(tile, net, tile[net]["worst"], args.tile_scale, args.virus_scale)
        total = top_pct + tile_pct
        millivolts = [value / 100 * top[net]["reference"] * 1e3 for value in (top_pct, tile_pct, total)]
        good = top_pct <= top_share and tile_pct <= tile_share and total <= args.limit_pct
        if not good:
            over.append(f"{name} {net}")
        row = (name, net, *(f"{value:.2f}" for value in millivolts), f"{top_pct:.3f}", f"{tile_pct:.3f}",
               f"{total:.3f}", f"{args.limit_pct:g}", "pass" if good else "over")
        rows.append(row)
        per_instance.setdefault(name, []).append(row)

# The top's own cells take the top's share alone.
for net in args.nets:
    cells = {name: drop for name, drop in top[net]["drops"].items() if name not in args.instances}
    if not cells:
        continue
    worst = percent(top, net, max(cells.values()), args.top_scale, args.virus_scale)
    good = worst <= top_share
    if not good:
        over.append(f"top cells {net}")
    millivolts = worst / 100 * top[net]["reference"] * 1e3
    rows.append(("top cells", net, f"{millivolts:.2f}", "", f"{millivolts:.2f}", f"{worst:.3f}", "", f"{worst:.3f}",
                 f"{top_share:g}", "pass" if good else "over"))

notes = [
    f"Drops at {args.virus_scale}x power-virus power, each rail on its own, in mV and in % of the supply.",
    f"Top: worst of each instance's rows in {args.top}/NET.voltage.csv, run at {args.top_scale}x.",
]
if args.command == "lumped":
    notes.append(f"Tile: worst of {args.tile}/NET.voltage.csv, one run for every instance, at {args.tile_scale}x.")
else:
    notes.append(f"Tile: worst of {args.instances_dir}/INSTANCE/NET.voltage.csv, each instance from its own "
                 f"activity in {args.saif}, run at {args.tile_scale}x.")
notes.append(f"Shares at {args.virus_scale}x: top {top_share:g}%, tile {tile_share:g}%, together {args.limit_pct:g}%.")
text = "\n".join(notes + [""] + rst_table(header, rows)) + "\n"

if args.command == "instances":
    activity_rows = []
    for name in args.instances:
        entry = activity[name]
        activity_rows.append((name, str(entry["nets"]), f"{entry['toggles']}", f"{entry['share']:.2%}",
                              f"{entry['unknown']:.3%}", f"{entry['power']['power_mw']:.3f}",
                              f"{entry['power']['scaled_mw']:.3f}"))
    text += "\n" + "\n".join(rst_table(("Instance", "Nets", "Toggles", "Pins annotated", "Unknown",
                                         "Power (mW)", "Scaled (mW)"), activity_rows)) + "\n"

print(text, end="")
if args.output:
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)

# One report a tile instance
if args.command == "instances":
    args.reports.mkdir(parents=True, exist_ok=True)
    window_text = args.window.read_text().split() if args.window else None
    signoff_figures = read_figures(args.activity_log)[0] if args.activity_log and args.activity_log.is_file() else {}
    for name in args.instances:
        entry = activity[name]
        lines = [f"Static IR drop of {name} at {args.virus_scale}x power-virus power", ""]
        lines.append(f"activity        {args.saif} (sha256 {digest(args.saif)}), scope atu_tb/dut/{name}")
        if window_text:
            lines.append(f"window          {window_text[0]} ps to {window_text[1]} ps of the gate-level run")
        if signoff_figures:
            lines.append(f"sign-off window {signoff_figures.get('virus_start_ns', 'none')} ns to "
                         f"{signoff_figures.get('virus_end_ns', 'none')} ns ({args.activity_log})")
        lines.append(f"nets in file    {entry['nets']}, {entry['toggles']} toggles, unknown {entry['unknown']:.3%} of "
                     f"net time, {entry['never_known']} nets never known")
        lines.append("pins            " + ", ".join(f"{origin} {count}" for origin, count in sorted(entry["origins"].items())))
        lines.append(f"annotated       {entry['share']:.2%} of the signal pins (at least {args.min_annotated:.0%})")
        lines.append(f"power           {entry['power']['power_mw']:.3f} mW, {entry['power']['scaled_mw']:.3f} mW "
                     f"at {entry['power']['scale']:g}x, {entry['power']['cells']} cells")
        for net in args.nets:
            lines.append(f"tile {net:<10} {tile_sources[name] / (net + '.log')}: worst {tiles[name][net]['worst'] * 1e3:.3f} mV")
            lines.append(f"top {net:<11} {args.top / (net + '.voltage.csv')}: {top[net]['drops'][name] * 1e3:.3f} mV "
                         f"at {args.top_scale}x")
        lines += [""] + rst_table(header, per_instance[name])
        bad = [problem for problem in problems if problem.startswith(name + ":")]
        bad += [f"{name} {net} over" for net in args.nets if f"{name} {net}" in over]
        lines += ["", "result          " + ("FAIL: " + "; ".join(bad) if bad else "pass")]
        (args.reports / f"{name}.rpt").write_text("\n".join(lines) + "\n")

if problems:
    fail("; ".join(problems))
if over:
    fail(f"over the limit or a level's share: {', '.join(over)}")
print(f"ir_tiles: PASS: {len(args.instances)} instances, {len(args.nets)} rails")
