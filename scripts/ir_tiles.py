#!/usr/bin/env python3
"""Static IR drop at each tile instance: the top's drop at its supply pins plus the tile's own."""
import argparse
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


parser = argparse.ArgumentParser()
parser.add_argument("--top", type=Path, required=True, help="the top's ir folder (NET.log, NET.voltage.csv)")
parser.add_argument("--tile", type=Path, required=True, help="the tile's ir folder")
parser.add_argument("--top-scale", type=float, default=1.0, help="power of the top's run over virus power")
parser.add_argument("--tile-scale", type=float, default=1.0, help="power of the tile's run over virus power")
parser.add_argument("--top-limits", type=Path, required=True)
parser.add_argument("--tile-limits", type=Path, required=True)
parser.add_argument("--virus-scale", type=float, default=1.25, help="power at which the limit holds")
parser.add_argument("--limit-pct", type=float, default=3.0, help="limit per rail at that power")
parser.add_argument("--instances", nargs="+", default=[f"u_tile_{index}" for index in range(8)])
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--power-net", default="VDD")
parser.add_argument("--output", type=Path)
args = parser.parse_args()

# Shares of each level, at the power of the limit
top_share = read_share(args.top_limits) * args.virus_scale
tile_share = read_share(args.tile_limits) * args.virus_scale
if abs(top_share + tile_share - args.limit_pct) > 1e-6:
    fail(f"the levels' limits add up to {top_share + tile_share:.3f}% at {args.virus_scale}x, "
         f"not {args.limit_pct}%")

top = read_level(args.top, args.nets, args.power_net)
tile = read_level(args.tile, args.nets, args.power_net)

for net in args.nets:
    missing = [name for name in args.instances if name not in top[net]["drops"]]
    if missing:
        fail(f"{args.top / (net + '.voltage.csv')}: no rows for {', '.join(missing)}")


def percent(level, net, volts, scale):
    return volts / level[net]["reference"] * 100 * args.virus_scale / scale


header = ("Instance", "Rail", "Top (%)", "Tile (%)", "Sum (%)", "Sum (mV)", "Limit (%)", "Result")
rows = []
over = []
for name in args.instances:
    for net in args.nets:
        top_pct = percent(top, net, top[net]["drops"][name], args.top_scale)
        tile_pct = percent(tile, net, tile[net]["worst"], args.tile_scale)
        total = top_pct + tile_pct
        millivolts = total / 100 * top[net]["reference"] * 1e3
        good = top_pct <= top_share and tile_pct <= tile_share and total <= args.limit_pct
        if not good:
            over.append(f"{name} {net}")
        rows.append((name, net, f"{top_pct:.3f}", f"{tile_pct:.3f}", f"{total:.3f}", f"{millivolts:.2f}",
                     f"{args.limit_pct:g}", "pass" if good else "over"))

# The top's own cells take the top's share alone.
for net in args.nets:
    cells = {name: drop for name, drop in top[net]["drops"].items() if name not in args.instances}
    if not cells:
        continue
    worst = percent(top, net, max(cells.values()), args.top_scale)
    good = worst <= top_share
    if not good:
        over.append(f"top cells {net}")
    rows.append(("top cells", net, f"{worst:.3f}", "", f"{worst:.3f}",
                 f"{worst / 100 * top[net]['reference'] * 1e3:.2f}", f"{top_share:g}", "pass" if good else "over"))

widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
table.append(rule)
notes = [
    f"Drops in % of the supply at {args.virus_scale}x power-virus power, each rail on its own.",
    f"Top: worst of each instance's rows in {args.top}/NET.voltage.csv, run at {args.top_scale}x.",
    f"Tile: worst of {args.tile}/NET.voltage.csv, run at {args.tile_scale}x.",
    f"Shares at {args.virus_scale}x: top {top_share:g}%, tile {tile_share:g}%, together {args.limit_pct:g}%.",
]
text = "\n".join(notes + [""] + table) + "\n"
print(text, end="")
if args.output:
    args.output.write_text(text)

if over:
    sys.exit(f"ir_tiles: FAIL: over the limit or a level's share: {', '.join(over)}")
print(f"ir_tiles: PASS: {len(args.instances)} instances, {len(args.nets)} rails")
