#!/usr/bin/env python3
"""Simulation models of the standard cells that a set of netlists uses."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--output", required=True)
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

# Cell bodies and primitives of the kit, by RVT name
bodies = {}
primitives = []
for path in sorted(pathlib.Path(args.models).glob("asap7sc7p5t_*_RVT_TT_*.v")):
    text = path.read_text()
    primitives += re.findall(r"^primitive .*?^endprimitive\n", text, re.S | re.M)
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R (\(.*?)^endmodule\n", text, re.S | re.M):
        bodies[match.group(1)] = match.group(2)
if not bodies:
    sys.exit(f"no cell models in {args.models}")

# Masters that the netlists instantiate
used = set()
for netlist in args.netlists:
    for line in open(netlist):
        found = re.match(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", line)
        if found:
            used.add((found.group(1), found.group(2)))

out = ["`timescale 1ns/10ps"]
seen = set()
for primitive in primitives:
    name = re.match(r"primitive (\w+)", primitive).group(1)
    if name not in seen:
        seen.add(name)
        out.append(primitive)

missing = []
for cell, flavour in sorted(used):
    if cell not in bodies:
        missing.append(f"{cell}_ASAP7_75t_{flavour}")
        continue
    body = bodies[cell]

    # The timing section drives the delayed_ copies of the inputs, and it is
    # dropped, so each copy is tied straight to its input instead.
    function = body.split("// Timing")[0].rstrip() + "\n"
    ports = re.findall(r"\b(?:input|output)\s+([^;]+);", function)
    names = {name.strip() for group in ports for name in group.split(",")}
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", function)) & names)
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)

    # Flop and latch outputs change 10 ps after the clock. With no delay at
    # all, a flop behind a deeper branch of the clock tree would see its
    # neighbour's new output before its own clock edge within one time step.
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        function = re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", function)
    out.append(f"module {cell}_ASAP7_75t_{flavour} {function}{ties}endmodule\n")

if missing:
    sys.exit("no model for " + " ".join(missing))
pathlib.Path(args.output).write_text("\n".join(out))
print(f"{len(used)} cell models written to {args.output}")
