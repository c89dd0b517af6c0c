#!/usr/bin/env python3
"""Power of the unit by unit and by class, at both levels."""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TILE_MASTER = "atu_tile"

CLASSES = [
    "flops and lockup latches",
    "clock gates",
    "clock tree buffers and inverters",
    "hold buffers and delay cells",
    "port buffers",
    "setup, slew and cap buffers",
    "other logic",
    "fillers, taps and decaps",
]

# Repair buffer kinds, by the names that repair gives them (as in the census
# of repair buffers)
REPAIR = re.compile(r"^(hold|rebuffer|load_slew|max_length|split|wire|input|output)\d+$")
REPAIR_CLASS = {"hold": "hold buffers and delay cells", "input": "port buffers", "output": "port buffers"}

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
OUTPUTS = ("Q", "QN")
IDLE_GROUPS = 12

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REPORT_TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")


def fail(message):
    sys.exit(f"power_split: FAIL: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def unit_of(instance):
    """First hierarchy level of a flat name, with generate blocks folded over their index."""
    match = re.match(r"^(g_\w+)\[\d+\]\.(\w+)\.", instance)
    if match:
        return f"{match.group(1)}[N].{match.group(2)}"
    if "." in instance:
        return instance.split(".", 1)[0]
    return "(no hierarchy)"


def read_clock_cells(path):
    """Instances that drive a clock, from the clock listing of a power run."""
    cells = set()
    clocks = 0
    for line in need(path).read_text().splitlines():
        if line.startswith("GROUP clock "):
            cells.add(line.split(" ", 2)[2])
        elif line.startswith("CLOCK "):
            clocks += 1
    if not cells or not clocks:
        fail(f"{path}: no clock cells or no clock listed")
    return cells


def read_activity(path):
    """Density and duty of each pin, by instance and pin name, from sign-off's
    activity file or from our own table of output pins."""
    pins = {}
    if path.suffix == ".tsv":
        with need(path).open() as lines:
            if lines.readline().rstrip("\n").split("\t") != ["instance", "pin", "density", "duty"]:
                fail(f"{path}:1: header is not instance pin density duty")
            for number, line in enumerate(lines, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 4 or not fields[0] or not fields[1]:
                        raise ValueError
                    pins[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
        if not pins:
            fail(f"{path}: no pin activity")
        return pins
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.fullmatch(line)
        try:
            density, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: unparsed line: {line!r}")
        name = match.group(1).replace("\\", "")
        instance, _, pin = name.rpartition(".")
        pins[(instance, pin)] = (density, duty)
    if not pins:
        fail(f"{path}: no pin activity")
    return pins


def classify(instance, cell, clock_cells):
    if PHYSICAL.match(cell):
        return "fillers, taps and decaps"
    if GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops and lockup latches"
    if instance in clock_cells:
        return "clock tree buffers and inverters"
    match = REPAIR.match(instance)
    if match:
        return REPAIR_CLASS.get(match.group(1), "setup, slew and cap buffers")
    return "other logic"


def read_level(table, clock_cells, activity):
    """Power and counts of one level by unit and class, without its tile macros."""
    need(table)
    units = collections.defaultdict(lambda: {"cells": 0, "watts": 0.0, "flop_watts": 0.0, "idle": 0, "idle_watts": 0.0})
    classes = collections.defaultdict(lambda: {"cells": 0, "watts": 0.0})
    kinds = collections.defaultdict(lambda: {"cells": 0, "watts": 0.0})
    idle_groups = collections.defaultdict(lambda: {"cells": 0, "watts": 0.0})
    holds = {}
    parts = [0.0, 0.0, 0.0, 0.0]
    macros = []
    missing = []
    with table.open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{table}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{table}:{number}: unparsed line: {line.rstrip()!r}")
            instance, cell = fields[0], fields[1]
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
                fail(f"{table}:{number}: internal, switching and leakage do not add up to the total")
            if cell == TILE_MASTER:
                macros.append((instance, watts[3]))
                continue
            for index in range(4):
                parts[index] += watts[index]
            kind = classify(instance, cell, clock_cells)
            classes[kind]["cells"] += 1
            classes[kind]["watts"] += watts[3]
            match = REPAIR.match(instance)
            if match and kind != "clock tree buffers and inverters":
                kinds[match.group(1)]["cells"] += 1
                kinds[match.group(1)]["watts"] += watts[3]
                if match.group(1) == "hold":
                    holds[instance] = watts[3]
            if kind == "fillers, taps and decaps":
                continue
            unit = units[unit_of(instance)]
            unit["cells"] += 1
            unit["watts"] += watts[3]
            if kind != "flops and lockup latches":
                continue
            unit["flop_watts"] += watts[3]
            outputs = [activity[(instance, pin)] for pin in OUTPUTS if (instance, pin) in activity]
            if not outputs:
                missing.append(instance)
            elif all(density == 0 for density, _ in outputs):
                unit["idle"] += 1
                unit["idle_watts"] += watts[3]
                group = idle_groups[re.sub(r"\[\d+\]", "[N]", instance.split("$")[0])]
                group["cells"] += 1
                group["watts"] += watts[3]
    if missing:
        fail(f"{table}: {len(missing)} flops have no output activity, such as {missing[0]}")
    if sum(entry["cells"] for entry in classes.values()) == 0:
        fail(f"{table}: no cells")
    return {"units": units, "classes": classes, "kinds": kinds, "holds": holds, "idle_groups": idle_groups,
            "parts": parts, "macros": macros}


def hold_classes(path, holds):
    """Power of the hold buffers by the class of their chain, from the census of repair buffers."""
    sys.path.insert(0, str(Path(__file__).parent))
    from repair_buffers import hold_class

    classes = collections.defaultdict(lambda: {"cells": 0, "watts": 0.0})
    seen = set()
    with need(path).open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line: {line.strip()!r}")
            row = dict(zip(header, fields))
            if row["kind"] != "hold":
                continue
            if row["instance"] not in holds:
                fail(f"{path}:{number}: hold buffer {row['instance']} is not in the power table")
            entry = classes[hold_class(row["driver"], row["loads"].split())]
            entry["cells"] += 1
            entry["watts"] += holds[row["instance"]]
            seen.add(row["instance"])
    if seen != holds.keys():
        fail(f"{path}: {len(holds.keys() - seen)} hold buffers of the power table are not in the census")
    return classes


def report_power_total(path):
    """Total of the last power report in a log, in W."""
    totals = [match for match in (REPORT_TOTAL.fullmatch(line.strip()) for line in need(path).read_text().splitlines())
              if match]
    if not totals:
        fail(f"{path}: no Total line of a power report")
    try:
        return float(totals[-1].group(4))
    except ValueError:
        fail(f"{path}: unparsed Total line")


def annotated_share(path):
    """Share of signal pins whose activity came from the SAIF file, from a power log."""
    origins = {}
    for line in need(path).read_text().splitlines():
        match = re.fullmatch(r"POWER pins (\S+) (\d+)", line)
        if match:
            origins[match.group(1)] = int(match.group(2))
    signal = sum(count for origin, count in origins.items() if origin != "clock")
    if not signal:
        fail(f"{path}: no pin counts")
    return origins.get("saif", 0) / signal, signal


def read_table(path):
    """Total power of each instance of a table, in W."""
    rows = {}
    with need(path).open() as lines:
        if lines.readline().rstrip("\n").split("\t") != COLUMNS:
            fail(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0]:
                    raise ValueError
                rows[fields[0]] = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
    return rows


def compare(args):
    if len(args.tables) % 2:
        fail("give tables in pairs: reference, then ours")
    problems = []
    for reference_path, ours_path in zip(args.tables[::2], args.tables[1::2]):
        reference = read_table(reference_path)
        ours = read_table(ours_path)
        if reference.keys() != ours.keys():
            problems.append(f"{ours_path}: {len(reference.keys() ^ ours.keys())} instances in one table alone")
            continue
        difference = (sum(ours.values()) - sum(reference.values())) * 1e3
        worst = max(reference, key=lambda name: abs(ours[name] - reference[name]))
        print(f"{ours_path}: {sum(ours.values()) * 1e3:.4f} mW, {reference_path}: {sum(reference.values()) * 1e3:.4f} mW, "
              f"{difference:+.4f} mW; largest cell difference {(ours[worst] - reference[worst]) * 1e6:+.3f} uW at {worst}")
        if abs(difference) > args.tolerance_mw:
            problems.append(f"{ours_path}: {difference:+.4f} mW from {reference_path}")
    if problems:
        fail("; ".join(problems))
    print(f"power_split: PASS: totals within {args.tolerance_mw} mW")


def signoff_figure(path, key):
    try:
        return float(json.loads(need(path).read_text())["figures"][key])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        fail(f"{path}: no figure {key} ({error})")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def level_tables(name, level):
    total = sum(entry["watts"] for entry in level["classes"].values())
    cells = sum(entry["cells"] for entry in level["classes"].values())
    rows = []
    for kind in CLASSES:
        entry = level["classes"].get(kind, {"cells": 0, "watts": 0.0})
        rows.append((kind, f"{entry['cells']}", milliwatts(entry["watts"]), f"{entry['watts'] / total:.1%}"))
    rows.append(("total", f"{cells}", milliwatts(total), "100.0%"))
    text = [f"{name} by class", ""] + rst_table(("Class", "Cells", "Power (mW)", "Share"), rows)

    rows = [(kind, f"{entry['cells']}", milliwatts(entry["watts"]))
            for kind, entry in sorted(level["kinds"].items(), key=lambda item: -item[1]["watts"])]
    text += ["", f"{name} repair buffers by kind", ""] + rst_table(("Kind", "Cells", "Power (mW)"), rows)

    rows = []
    ordered = sorted(level["units"].items(), key=lambda item: -item[1]["watts"])
    for unit, entry in ordered:
        rows.append((unit, f"{entry['cells']}", milliwatts(entry["watts"]), milliwatts(entry["flop_watts"]),
                     f"{entry['idle']}", milliwatts(entry["idle_watts"])))
    sums = {key: sum(entry[key] for entry in level["units"].values()) for key in ("cells", "flop_watts", "idle", "idle_watts")}
    rows.append(("total", f"{sums['cells']}", milliwatts(total), milliwatts(sums["flop_watts"]), f"{sums['idle']}",
                 milliwatts(sums["idle_watts"])))
    header = ("Unit", "Cells", "Power (mW)", "Flops (mW)", "Idle flops", "Idle flops (mW)")
    text += ["", f"{name} by unit", ""] + rst_table(header, rows)

    groups = sorted(level["idle_groups"].items(), key=lambda item: -item[1]["watts"])[:IDLE_GROUPS]
    if groups:
        rows = [(group, f"{entry['cells']}", milliwatts(entry["watts"])) for group, entry in groups]
        text += ["", f"{name}: registers of the most power among the idle flops", ""]
        text += rst_table(("Register", "Flops", "Power (mW)"), rows)
    return text


def split(args):
    top_clocks = read_clock_cells(args.top_clocks)
    tile_clocks = read_clock_cells(args.tile_clocks)
    if len(args.tile) != len(args.tile_activity):
        fail("give one activity file for each tile table")
    top = read_level(args.top, top_clocks, read_activity(args.top_activity))
    tiles = [read_level(table, tile_clocks, read_activity(activity))
             for table, activity in zip(args.tile, args.tile_activity)]

    # A single tile table stands for every tile instance of the top.
    copies = len(top["macros"])
    if copies == 0:
        fail(f"{args.top}: no {TILE_MASTER} instances")
    if len(tiles) not in (1, copies):
        fail(f"{len(tiles)} tile tables for {copies} tile instances")
    weight = copies if len(tiles) == 1 else 1
    top_watts = top["parts"][3]
    tile_watts = [tile["parts"][3] for tile in tiles]
    tiles_watts = sum(tile_watts) * weight

    # Cross-checks against the power figures of the runs that wrote the tables
    problems = []
    checks = []

    def check(label, ours, theirs):
        checks.append(f"{label}: {ours * 1e3:.4f} mW here, {theirs * 1e3:.4f} mW reported")
        if abs(ours - theirs) * 1e3 > args.tolerance_mw:
            problems.append(f"{label}: {ours * 1e3:.4f} mW here against {theirs * 1e3:.4f} mW reported, "
                            f"more than {args.tolerance_mw} mW apart")

    if args.signoff:
        top_json = args.signoff / "atu_top" / "report.json"
        tile_json = args.signoff / "atu_tile" / "report.json"
        check(f"tile ({tile_json})", tile_watts[0], signoff_figure(tile_json, "power_mw") / 1e3)
        check(f"tile macros of the top ({top_json}, macro_power_mw)", tiles_watts,
                signoff_figure(top_json, "macro_power_mw") / 1e3)
        check(f"top with its tiles ({top_json})", top_watts + tiles_watts,
                signoff_figure(top_json, "power_mw") / 1e3)
        for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            check(f"top's own {key[:-9]} ({top_json})", top["parts"][index], signoff_figure(top_json, key) / 1e3)

        # Sign-off's own groups: the clock network, and the registers
        for path, level in ((top_json, top), (tile_json, tiles[0])):
            classes = level["classes"]
            network = sum(classes[kind]["watts"] for kind in ("clock gates", "clock tree buffers and inverters"))
            check(f"clock gates and clock tree ({path}, clock_power_mw)", network,
                    signoff_figure(path, "clock_power_mw") / 1e3)
            check(f"flops and lockup latches ({path}, sequential_power_mw)",
                    classes["flops and lockup latches"]["watts"], signoff_figure(path, "sequential_power_mw") / 1e3)
    else:
        for log in [args.top_log] + args.tile_log:
            share, signal = annotated_share(log)
            checks.append(f"{log}: {share:.2%} of {signal} signal pins annotated from the SAIF file")
            if share < args.min_annotated:
                problems.append(f"{log}: {share:.2%} of the signal pins annotated, under {args.min_annotated:.0%}")
        macro_watts = sum(watts for _, watts in top["macros"])
        check(f"top ({args.top_log})", top_watts + macro_watts, report_power_total(args.top_log))
        if len(args.tile_log) != len(tiles):
            fail("give one power log for each tile table")
        for table, watts, log in zip(args.tile, tile_watts, args.tile_log):
            check(f"tile {table.stem} ({log})", watts, report_power_total(log))

    # Unit totals
    lines = [args.title, "=" * len(args.title), ""]
    rows = [("top's own cells", milliwatts(top_watts))]
    if weight > 1:
        rows.append((f"tiles, {copies} x {milliwatts(tile_watts[0])}", milliwatts(tiles_watts)))
    else:
        rows.append((f"tiles, {copies} instances ({milliwatts(min(tile_watts))} to {milliwatts(max(tile_watts))})",
                     milliwatts(tiles_watts)))
    rows.append(("unit", milliwatts(top_watts + tiles_watts)))
    lines += rst_table(("Part", "Power (mW)"), rows)
    lines += [""] + level_tables("atu_top", top)
    if args.top_buffers:
        classes = hold_classes(args.top_buffers, top["holds"])
        rows = [(name, f"{entry['cells']}", milliwatts(entry["watts"]))
                for name, entry in sorted(classes.items(), key=lambda item: -item[1]["watts"])]
        lines += ["", f"atu_top hold buffers by class ({args.top_buffers})", ""]
        lines += rst_table(("Class", "Cells", "Power (mW)"), rows)

    # Every tile instance added up, so that the tables of both levels add up
    # to the unit
    merged = {group: collections.defaultdict(lambda: collections.Counter())
              for group in ("units", "classes", "kinds", "idle_groups")}
    for tile in tiles:
        for group in merged:
            for name, entry in tile[group].items():
                merged[group][name].update({key: value * weight for key, value in entry.items()})
    if weight > 1:
        lines += [""] + level_tables(f"atu_tile, {copies} x the tile", merged)
    else:
        lines += [""] + level_tables(f"atu_tile, {copies} instances added up", merged)
        rows = [(table.stem, milliwatts(watts)) for table, watts in zip(args.tile, tile_watts)]
        lines += ["", "atu_tile by instance", ""] + rst_table(("Instance", "Power (mW)"), rows)

    lines += ["", "Checks", ""] + [f"* {check}" for check in checks]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    if problems:
        fail("; ".join(problems))
    print(f"power_split: PASS: {len(checks)} checks, totals within {args.tolerance_mw} mW")


def window(args):
    text = need(args.log).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{args.log}: no BENCH PASS")
    found = re.findall(r"^FIGURE window_ns (\S+) (\S+)$", text, re.M)
    if len(found) != 1:
        fail(f"{args.log}: {len(found)} window lines, expected one")
    start, end = (round(float(value) * 1000) for value in found[0])
    if not 0 < start < end:
        fail(f"{args.log}: window {start} ps to {end} ps")
    args.output.write_text(f"{start} {end}\n")
    print(f"power_split: window {start} ps to {end} ps")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("window", help="window of the sustained run, in ps")
command.add_argument("--log", type=Path, required=True)
command.add_argument("--output", type=Path, required=True)
command = commands.add_parser("split", help="power by unit and class")
command.add_argument("--top", type=Path, required=True, help="the top's instance table")
command.add_argument("--top-clocks", type=Path, required=True, help="clock cells of the top")
command.add_argument("--top-activity", type=Path, required=True, help="pin activity of the top")
command.add_argument("--tile", type=Path, nargs="+", required=True, help="the tile's table, or one a tile instance")
command.add_argument("--tile-clocks", type=Path, required=True)
command.add_argument("--tile-activity", type=Path, nargs="+", required=True)
command.add_argument("--top-buffers", type=Path, help="census of the top's repair buffers, to split hold buffers")
command.add_argument("--signoff", type=Path, help="sign-off's folder, whose report.json figures the totals must meet")
command.add_argument("--top-log", type=Path, help="the top's power log, whose report the total must meet")
command.add_argument("--tile-log", type=Path, nargs="+", default=[])
command.add_argument("--min-annotated", type=float, default=0.98, help="least share of pins annotated from SAIF")
command.add_argument("--tolerance-mw", type=float, default=0.1)
command.add_argument("--title", default="Power by unit and class")
command.add_argument("--output", type=Path)
command = commands.add_parser("compare", help="totals of instance tables of the same layout")
command.add_argument("tables", type=Path, nargs="+", help="pairs of tables: reference, then ours")
command.add_argument("--tolerance-mw", type=float, default=0.1)
args = parser.parse_args()
if args.command == "split" and not args.signoff and not args.top_log:
    parser.error("split needs --signoff or --top-log")
{"window": window, "split": split, "compare": compare}[args.command](args)
