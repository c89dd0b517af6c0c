#!/usr/bin/env python3
"""Copy of a netlist with one scan flop left out of its chain: the SI pin of
the flop at a position is moved to the SI net of the flop before it."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--trace", required=True, help="the trace of the unchanged netlist")
parser.add_argument("--at", required=True, metavar="CHAIN:POSITION", help="position counted from scan_in, from 1")
parser.add_argument("--output", required=True)
args = parser.parse_args()

chain, position = (int(part) for part in args.at.split(":"))
order = json.load(open(args.trace))["chains"][chain]["order"]
if not 1 <= position < len(order):
    sys.exit(f"chain {chain} has {len(order)} flops of its own; position {position} has no flop before it")
text = open(args.netlist).read()


def statement(name):
    written = re.escape("\\" + name + " ") if re.search(r"[^\w$]", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + written + r"\s*\(.*?\);", text, re.S | re.M)
    if not match:
        sys.exit(f"instance {name} not found")
    return match


skipped, moved = order[position - 1], order[position]
si_net = re.search(r"\.SI\((.*?)\)", statement(skipped).group(0), re.S).group(1)
target = statement(moved)
rewired = re.sub(r"\.SI\((.*?)\)", lambda _: f".SI({si_net})", target.group(0), count=1, flags=re.S)
open(args.output, "w").write(text[:target.start()] + rewired + text[target.end():])
print(f"chain {chain}: SI of {moved} moved to the SI net of {skipped} ({si_net.strip()}), which leaves {skipped} out")
