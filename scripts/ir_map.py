#!/usr/bin/env python3
"""Drop map and IR hot spots of one level, from the sign-off IR run's voltage files."""
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def fail(message):
    sys.exit(f"ir_map: FAIL: {message}")


def read_supply(path):
    if not path.is_file():
        fail(f"missing file {path}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", path.read_text(), re.M)
    if not match:
        fail(f"{path}: no supply voltage in the IR report")
    return float(match.group(1))


def read_nodes(path, supply, ground):
    """Instance, x, y and drop in mV of every supply pin in a voltage file."""
    if not path.is_file():
        fail(f"missing file {path}")
    names, xs, ys, drops = [], [], [], []
    with path.open() as lines:
        if lines.readline().rstrip("\n") != HEADER:
            fail(f"{path}:1: header is not '{HEADER}'")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
            names.append(fields[0].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            drops.append((volts if ground else supply - volts) * 1e3)
    if not names:
        fail(f"{path}: no rows")
    return names, np.array(xs), np.array(ys), np.array(drops)


def read_def(path):
    """Die size in um and the master of every component."""
    if not path.is_file():
        fail(f"missing file {path}")
    masters = {}
    units = die = None
    inside = False
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[index]) for index in (6, 7)]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
    if units is None or die is None or not masters:
        fail(f"{path}: no units, die area or components")
    return [value / units for value in die], masters


def group_of(name):
    """Module instance at the top of a cell's name, or the tool's prefix for a cell it added."""
    name = name.replace("\\", "")
    if "." in name:
        return re.sub(r"\[\d+\]$", "[*]", name.split(".")[0]) if name.startswith("g_") else name.split(".")[0]
    match = re.match(r"([A-Za-z]+(?:_[A-Za-z]+)*?)(?:_?\d|$)", name)
    return match.group(1) if match else name


def is_clock_buffer(name):
    return name.startswith("clkbuf_") or name.startswith("clkload")


def is_flop(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def windows(xs, ys, drops, width, height, size, least):
    """Mean and worst drop of every window of size x size um, stepped by half a window."""
    step = size / 2
    columns = int(np.ceil(width / step))
    rows = int(np.ceil(height / step))
    # Positions are rounded before the cut, so that a pin on a window's edge
    # (rails lie on row boundaries) falls into the window that starts there.
    column = np.clip(np.floor(np.round(xs / step, 6)).astype(int), 0, columns - 1)
    row = np.clip(np.floor(np.round(ys / step, 6)).astype(int), 0, rows - 1)
    total = np.zeros((rows, columns))
    count = np.zeros((rows, columns))
    worst = np.zeros((rows, columns))
    np.add.at(total, (row, column), drops)
    np.add.at(count, (row, column), 1)
    np.maximum.at(worst, (row, column), drops)
    # A window is two by two steps.
    window_total = total[:-1, :-1] + total[1:, :-1] + total[:-1, 1:] + total[1:, 1:]
    window_count = count[:-1, :-1] + count[1:, :-1] + count[:-1, 1:] + count[1:, 1:]
    window_worst = np.maximum.reduce([worst[:-1, :-1], worst[1:, :-1], worst[:-1, 1:], worst[1:, 1:]])
    mean = np.where(window_count >= least, window_total / np.maximum(window_count, 1), np.nan)
    return step, mean, window_worst, window_count


def merge(flagged):
    """Groups of flagged windows that touch or overlap, as lists of (row, column)."""
    seen = set()
    groups = []
    for start in zip(*np.nonzero(flagged)):
        if start in seen:
            continue
        seen.add(start)
        group, todo = [], [start]
        while todo:
            row, column = todo.pop()
            group.append((row, column))
            for next_row in (row - 1, row, row + 1):
                for next_column in (column - 1, column, column + 1):
                    key = (next_row, next_column)
                    if (0 <= next_row < flagged.shape[0] and 0 <= next_column < flagged.shape[1]
                            and flagged[key] and key not in seen):
                        seen.add(key)
                        todo.append(key)
        groups.append(group)
    return groups


def describe(box, names, xs, ys, drops, masters):
    """Drop and contents of the cells whose supply pins lie in a box."""
    inside = (xs >= box[0]) & (xs < box[2]) & (ys >= box[1]) & (ys < box[3])
    cells = sorted({names[index] for index in np.nonzero(inside)[0]})
    cells = [name for name in cells if not name.startswith(("FILLER", "TAP", "PHY"))]
    kinds = Counter(masters.get(name, "?") for name in cells)
    groups = Counter(group_of(name) for name in cells)
    clock = [name for name in cells if is_clock_buffer(name)]
    worst = int(np.argmax(np.where(inside, drops, -1.0)))
    return {
        "mean_mv": float(drops[inside].mean()) if inside.any() else 0.0,
        "worst_mv": float(drops[worst]) if inside.any() else 0.0,
        "worst_at": [float(xs[worst]), float(ys[worst])],
        "worst_cell": names[worst],
        "cells": len(cells),
        "flops": sum(count for master, count in kinds.items() if is_flop(master)),
        "clock_buffers": len(clock),
        "clock_masters": dict(Counter(masters.get(name, "?") for name in clock)),
        "groups": dict(groups.most_common(4)),
        "masters": dict(kinds.most_common(4)),
    }


def write_png(path, pixels):
    """An RGB image, rows top first, as a PNG."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Dark blue through green and yellow to red
RAMP = np.array([[20, 30, 110], [30, 120, 190], [60, 170, 90], [230, 210, 40], [220, 40, 30]], dtype=float)


def colour(values):
    position = np.clip(values, 0, 1) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    part = (position - low)[..., None]
    return RAMP[low] * (1 - part) + RAMP[low + 1] * part


def draw(path, width, height, xs, ys, drops, scale_mv, pixel_um, boxes, blocks, zoom):
    """Worst drop in each pixel, grey where no cell is, blocks filled with their own drop, boxes outlined in their colour."""
    columns = int(np.ceil(width / pixel_um))
    rows = int(np.ceil(height / pixel_um))
    image = np.full((rows, columns), np.nan)
    for (x0, y0, x1, y1), drop in blocks:
        image[int(y0 / pixel_um):int(np.ceil(y1 / pixel_um)), int(x0 / pixel_um):int(np.ceil(x1 / pixel_um))] = drop
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (np.clip((ys / pixel_um).astype(int), 0, rows - 1),
                          np.clip((xs / pixel_um).astype(int), 0, columns - 1)), drops)
    image = np.where(worst >= 0, worst, image)
    pixels = np.where(np.isnan(image)[..., None], 90.0, colour(np.nan_to_num(image) / scale_mv))
    for (x0, y0, x1, y1), shade in boxes:
        left, right = int(x0 / pixel_um), min(int(np.ceil(x1 / pixel_um)), columns) - 1
        bottom, top = int(y0 / pixel_um), min(int(np.ceil(y1 / pixel_um)), rows) - 1
        pixels[bottom:top + 1, [left, right]] = shade
        pixels[[bottom, top], left:right + 1] = shade
    # Scale bar along the bottom: the colours from no drop to scale_mv
    bar = colour(np.linspace(0, 1, columns))[None, :, :].repeat(max(2, rows // 60), axis=0)
    path.parent.mkdir(parents=True, exist_ok=True)
    image = np.concatenate([pixels[::-1], np.full((1, columns, 3), 255.0), bar])
    write_png(path, image.repeat(zoom, axis=0).repeat(zoom, axis=1))


parser = argparse.ArgumentParser()
parser.add_argument("--ir", type=Path, required=True, help="the sign-off run's ir folder")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout that the run read")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--ground", nargs="+", default=["VSS"])
parser.add_argument("--window", type=float, default=5.4, help="hot-spot window (um)")
parser.add_argument("--factor", type=float, default=2.0, help="hot spot: window mean over the level's median window mean")
parser.add_argument("--least", type=int, default=20, help="fewest supply pins in a window that counts")
parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, drawn filled with the drop at their pins")
parser.add_argument("--block-size", nargs=2, type=float, help="width and height of a hardened block (um)")
parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
parser.add_argument("--zoom", type=int, default=1, help="screen pixels a pixel")
parser.add_argument("--scale-mv", type=float, help="drop at the red end of the colours (default: the worst)")
parser.add_argument("--at", type=Path, help="hot spots of an earlier run (JSON) to measure again here, with its threshold")
parser.add_argument("--image", help="picture of each net, with NET for the net's name")
parser.add_argument("--json", type=Path, help="hot spots found, for a later --at")
args = parser.parse_args()

(width, height), masters = read_def(args.def_file)
placements = {}
if args.blocks:
    if not args.block_size:
        fail("--blocks needs --block-size")
    with args.def_file.open() as lines:
        for line in lines:
            match = re.match(r"\s*- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1) in args.blocks:
                placements[match.group(1)] = [int(match.group(2)) / 1000, int(match.group(3)) / 1000]
    missing = [name for name in args.blocks if name not in placements]
    if missing:
        fail(f"{args.def_file}: no placement for {', '.join(missing)}")

earlier = json.loads(args.at.read_text()) if args.at else {"median_mv": {}, "hot_spots": []}
found = []
medians = {}
for net in args.nets:
    supply = read_supply(args.ir / f"{net}.log")
    names, xs, ys, drops = read_nodes(args.ir / f"{net}.voltage.csv", supply, net in args.ground)
    reference = read_supply(args.ir / f"{args.nets[0]}.log")
    percent = 100 / reference / 1e3

    block_drops = {name: float(drops[[index for index, cell in enumerate(names) if cell == name]].max())
                   for name in args.blocks}
    cell = np.array([name not in block_drops for name in names])
    cxs, cys, cdrops = xs[cell], ys[cell], drops[cell]
    cnames = [name for name, keep in zip(names, cell) if keep]

    step, mean, worst, count = windows(cxs, cys, cdrops, width, height, args.window, args.least)
    median = float(np.nanmedian(mean))
    # Clearing hot spots lowers the median, so runs after a fix keep the
    # threshold of the run that found them.
    medians[net] = earlier["median_mv"].get(net, median)
    threshold = args.factor * medians[net]
    print(f"{net}: {len(cnames)} cell pins, worst {cdrops.max():.3f} mV ({cdrops.max() * percent:.3f}%), "
          f"median window {median:.3f} mV, hot spot from {threshold:.3f} mV ({args.window} um windows)")
    for name, drop in block_drops.items():
        print(f"{net}: {name} {drop:.3f} mV ({drop * percent:.3f}%)")

    boxes = []
    for group in merge(np.nan_to_num(mean) >= threshold):
        rows = [row for row, _ in group]
        columns = [column for _, column in group]
        box = [min(columns) * step, min(rows) * step,
               min((max(columns) + 2) * step, width), min((max(rows) + 2) * step, height)]
        peak = max(group, key=lambda key: mean[key])
        spot = {"net": net, "box": [round(value, 3) for value in box],
                "window": [peak[1] * step, peak[0] * step, peak[1] * step + args.window, peak[0] * step + args.window],
                "window_mean_mv": float(mean[peak])}
        spot.update(describe(box, cnames, cxs, cys, cdrops, masters))
        found.append(spot)
        boxes.append((box, 255))
        print(f"{net}: hot spot x {box[0]:.1f}-{box[2]:.1f} y {box[1]:.1f}-{box[3]:.1f} um: "
              f"window mean {spot['window_mean_mv']:.3f} mV ({spot['window_mean_mv'] * percent:.3f}%), "
              f"worst {spot['worst_mv']:.3f} mV ({spot['worst_mv'] * percent:.3f}%) at {spot['worst_cell']}, "
              f"{spot['cells']} cells, {spot['flops']} flops, {spot['clock_buffers']} clock buffers "
              f"{spot['clock_masters']}, groups {spot['groups']}, masters {spot['masters']}")

    for spot in earlier["hot_spots"]:
        if spot["net"] != net:
            continue
        boxes.append((spot["box"], 0))
        again = describe(spot["box"], cnames, cxs, cys, cdrops, masters)
        window = describe(spot["window"], cnames, cxs, cys, cdrops, masters)
        box = spot["box"]
        print(f"{net}: earlier hot spot x {box[0]:.1f}-{box[2]:.1f} y {box[1]:.1f}-{box[3]:.1f} um: "
              f"window mean {spot['window_mean_mv']:.3f} -> {window['mean_mv']:.3f} mV "
              f"({window['mean_mv'] * percent:.3f}%), worst {spot['worst_mv']:.3f} -> {again['worst_mv']:.3f} mV "
              f"({again['worst_mv'] * percent:.3f}%) at {again['worst_cell']}, "
              f"{again['clock_buffers']} clock buffers, {again['cells']} cells")

    if args.image:
        blocks = [([placements[name][0], placements[name][1], placements[name][0] + args.block_size[0],
                    placements[name][1] + args.block_size[1]], drop) for name, drop in block_drops.items()]
        scale = args.scale_mv or max(drops.max(), 1e-9)
        draw(Path(args.image.replace("NET", net)), width, height, cxs, cys, cdrops, scale, args.pixel,
             boxes, blocks, args.zoom)

if args.json:
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps({"median_mv": medians, "hot_spots": found}, indent=1) + "\n")
