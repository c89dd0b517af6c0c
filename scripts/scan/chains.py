#!/usr/bin/env python3
"""Trace every scan chain of a netlist back from scan_out and compare it with
the chain report of the flow."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--cells", required=True, help="cell models, for the output pins")
parser.add_argument("--report", required=True, help="the flow's scan_chains.txt of this level")
parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST:TRACE",
                    help="a hardened block, its netlist and its own trace")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--json", required=True)
parser.add_argument("--svh", required=True)
args = parser.parse_args()

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-F_xz]+|\d+)|([(){}.,=;:\[\]])")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, mark = match.groups()
        if escaped is not None:
            yield ("net", escaped)
        elif name is not None:
            yield ("net", name)
        elif constant is not None:
            yield ("const", constant)
        else:
            yield ("mark", mark)


def read_module(path, top):
    """Ports, buses and instances of one module of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    buses = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        words = list(tokens(statement))
        if not words:
            continue
        head = words[0][1]
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = words[1:]
            if len(rest) >= 5 and rest[0] == ("mark", "["):
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                width = (msb, lsb)
                rest = rest[5:]
            names = [word[1] for word in rest if word[0] == "net"]
            for name in names:
                if width:
                    buses[name] = width
                if head != "wire":
                    ports[name] = head
            continue
        if head == "assign":
            nets = [word[1] for word in words[1:] if word[0] == "net"]
            if len(nets) == 1 and any(word[0] == "const" for word in words):
                continue
            if len(nets) != 2:
                sys.exit(f"{path}: assign not read: {statement.strip()[:80]}")
            assigns.append((nets[0], nets[1]))
            continue
        if words[0][0] != "net" or len(words) < 3 or words[2] != ("mark", "("):
            # The port list after the module name
            if words[0] == ("mark", "("):
                continue
            sys.exit(f"{path}: statement not read: {statement.strip()[:80]}")
        master, name = words[0][1], words[1][1]
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ("mark", "."):
                pin = words[index + 1][1]
                depth = 0
                items = []
                index += 2
                while True:
                    kind, value = words[index]
                    if (kind, value) == ("mark", "("):
                        depth += 1
                    elif (kind, value) == ("mark", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    elif kind in ("net", "const"):
                        items.append(value)
                    index += 1
                pins[pin] = items
            index += 1
        instances.append((master, name, pins))
    return ports, buses, instances, assigns


def bits(items, buses):
    """The nets of a pin, LSB first."""
    if len(items) == 1 and items[0] in buses:
        msb, lsb = buses[items[0]]
        step = 1 if msb >= lsb else -1
        return [f"{items[0]}[{bit}]" for bit in range(lsb, msb + step, step)]
    return list(reversed(items))


# Output pins of every cell
outputs = {}
cell_text = open(args.cells).read()
for match in re.finditer(r"^module (\w+) \(.*?^endmodule", cell_text, re.S | re.M):
    declared = re.findall(r"\boutput\s+([^;]+);", match.group(0))
    outputs[match.group(1)] = {name.strip() for group in declared for name in group.split(",")}

# Hardened blocks: their output pins and the chains that they hold
blocks = {}
for item in args.block:
    module, files = item.split("=", 1)
    netlist, trace = files.split(":", 1)
    block_ports, block_buses, _, _ = read_module(netlist, module)
    blocks[module] = {"ports": block_ports, "buses": block_buses, "chains": json.load(open(trace))["chains"]}

ports, buses, instances, assigns = read_module(args.netlist, args.top)
driver = {}
for port, direction in ports.items():
    if direction == "input":
        for net in bits([port], buses):
            driver[net] = ("port", port if port not in buses else net)
for target, source in assigns:
    driver[target] = ("assign", source)
pin_nets = {}
for master, name, pins in instances:
    if master in blocks:
        block = blocks[master]
        for pin, items in pins.items():
            nets = bits(items, buses)
            if pin in block["buses"]:
                msb, lsb = block["buses"][pin]
                if len(nets) != abs(msb - lsb) + 1:
                    sys.exit(f"{name}.{pin}: {len(nets)} nets on a {abs(msb - lsb) + 1}-bit pin")
                for bit, net in enumerate(nets):
                    pin_nets[(name, f"{pin}[{bit}]")] = net
                    if block["ports"][pin] == "output":
                        driver[net] = ("block", name, master, f"{pin}[{bit}]")
            else:
                pin_nets[(name, pin)] = nets[0] if nets else None
                if block["ports"][pin] == "output" and nets:
                    driver[nets[0]] = ("block", name, master, pin)
        continue
    if master not in outputs:
        sys.exit(f"no model for {master} ({name})")
    for pin, items in pins.items():
        net = items[0] if items else None
        pin_nets[(name, pin)] = net
        if pin in outputs[master] and net:
            driver[net] = ("cell", name, master, pin)

# Back from scan_out[c] to scan_in[c]
traces = []
problems = []
for chain in range(args.chains):
    trace = {"chain": chain, "flops": 0, "inverters": 0, "buffers": 0, "lockups": 0, "blocks": [], "block_flops": 0, "order": []}
    net = f"scan_out[{chain}]"
    seen = set()
    problem = None
    while problem is None:
        if net in seen:
            problem = f"loop at net {net}"
            break
        seen.add(net)
        source = driver.get(net)
        if source is None:
            problem = f"net {net} has no driver"
        elif source[0] == "port":
            if source[1] != f"scan_in[{chain}]":
                problem = f"starts at port {source[1]}"
            break
        elif source[0] == "assign":
            net = source[1]
        elif source[0] == "block":
            _, name, master, pin = source
            if pin != f"scan_out[{chain}]":
                problem = f"passes {name}.{pin}"
                break
            inner = blocks[master]["chains"][chain]
            trace["blocks"].insert(0, name)
            trace["block_flops"] += inner["flops"]
            trace["flops"] += inner["flops"]
            trace["inverters"] += inner["inverters"]
            trace["buffers"] += inner["buffers"]
            net = pin_nets[(name, f"scan_in[{chain}]")]
        else:
            _, name, master, pin = source
            kind = master.split("_ASAP7")[0]
            if kind.startswith("SDFH") and pin == "QN":
                trace["flops"] += 1
                trace["order"].insert(0, name)
                net = pin_nets[(name, "SI")]
            elif kind.startswith("DLL") or kind.startswith("DHL"):
                trace["lockups"] += 1
                net = pin_nets[(name, "D")]
            elif kind.startswith(("BUF", "HB")):
                trace["buffers"] += 1
                net = pin_nets[(name, "A")]
            elif kind.startswith("INV"):
                trace["inverters"] += 1
                net = pin_nets[(name, "A")]
            else:
                problem = f"{name} ({master}) drives net {net}"
    trace["problem"] = problem
    traces.append(trace)

# The flow's report: own flops of each chain, and the blocks it passes
reported = {}
for line in open(args.report):
    if re.match(r"hops between clock gates: \d+$", line.strip()):
        continue
    match = re.match(r"chain (\d+): (\d+) flops, (.*?)(, \d+ hops between clock gates)?$", line.strip())
    if not match:
        sys.exit(f"{args.report}: line not read: {line.strip()}")
    elements = match.group(3).split()
    reported[int(match.group(1))] = {"own": int(match.group(2)), "blocks": [item for item in elements if item.startswith("u_")]}

failed = 0
length = []
invert = []
for trace in traces:
    chain = trace["chain"]
    if chain not in reported:
        print(f"FAIL {args.top} chain {chain}: not in {args.report}")
        trace["reported"] = 0
        failed += 1
        length.append(0)
        invert.append(0)
        continue
    expected = reported[chain]["own"]
    for name in reported[chain]["blocks"]:
        master = next(master for master, inst, _ in instances if inst == name)
        expected += blocks[master]["chains"][chain]["reported"]
    trace["reported"] = expected
    length.append(expected)

    # Every scan flop has QN alone, so it inverts
    invert.append((expected + trace["inverters"]) % 2)
    summary = f"{trace['flops']} flops"
    if trace["blocks"]:
        summary += f" ({trace['block_flops']} in {len(trace['blocks'])} tiles)"
    summary += (f", {trace['flops'] + trace['inverters']} inversions ({trace['inverters']} inverters), "
                f"{trace['lockups']} lockup latches, {trace['buffers']} buffers")
    if trace["problem"]:
        print(f"FAIL {args.top} chain {chain} trace: {trace['problem']} after {summary}")
        failed += 1
    elif trace["flops"] != expected or trace["blocks"] != reported[chain]["blocks"]:
        print(f"FAIL {args.top} chain {chain} trace: {summary}, against {expected} flops "
              f"through {' '.join(reported[chain]['blocks']) or 'no block'} in the chain report")
        failed += 1
    else:
        print(f"PASS {args.top} chain {chain} trace: {summary}")

with open(args.json, "w") as handle:
    json.dump({"top": args.top, "chains": traces}, handle, indent=1)
with open(args.svh, "w") as handle:
    handle.write(f'localparam string LEVEL = "{args.top}";\n')
    handle.write(f"localparam int CHAINS = {args.chains};\n")
    handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, length))}}};\n")
    handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, invert))}}};\n")
sys.exit(1 if failed else 0)
