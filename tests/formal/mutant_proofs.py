#!/usr/bin/env python3
"""Proves that the surviving mutants equal the RTL at a module's ports."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

RTL = "rtl"

# Each mutant names the module of the proof (scope), its files (in rtl/ unless
# a path is given), the patch of one file, and whether it must be proved
# equal. "assume" turns the scope's own checks, and the lines of a file, into
# assumptions of the unchanged copy. "shadow" proves instead an assertion
# that one copy of the scope carries, beside the mutant's registers.
MUTANTS = [
    {
        "name": "word_issue_state",
        "about": "'state == S_READ' stuck at 1 in word_issue (sequencer)",
        "scope": "atu_sequencer",
        "files": ["atu_pkg.sv", "atu_sequencer.sv"],
        "patch": [("atu_sequencer.sv",
                   "assign word_issue = (state == S_READ) && (read_phase == R_WORD)",
                   "assign word_issue = 1'b1 && (read_phase == R_WORD)")],
        "equal": True,
    },
    {
        # The miter of two softmax copies does not finish in the proof
        # engine. The mutant differs only in its compare pointer, maximum and
        # reference, so one copy carries the mutant's version of those beside
        # its own, with lemmas that make the proof inductive.
        "name": "total_known_compare_shadow",
        "about": "total_known stuck at 0 in 'later_written || total_known' (softmax), compare pointer beside the design's",
        "scope": "atu_softmax",
        "files": ["atu_pkg.sv", "atu_clock_gate.sv", "atu_pow2_table.sv", "atu_softmax.sv"],
        "assume": {"atu_softmax.sv": "tests/formal/softmax_inputs.svh"},
        "shadow": {"atu_softmax.sv": "tests/formal/softmax_compare_shadow.svh"},
        "engine": "smtbmc z3",
        "depth": 3,
        "equal": True,
    },
    {
        # The same without the assumptions on the softmax's inputs: the
        # proof must fail.
        "name": "bad_total_known_no_environment",
        "about": "total_known stuck at 0 (softmax), without the assumptions on its inputs",
        "scope": "atu_softmax",
        "files": ["atu_pkg.sv", "atu_clock_gate.sv", "atu_pow2_table.sv", "atu_softmax.sv"],
        "assume": {"atu_softmax.sv": "tests/formal/softmax_inputs.svh"},
        "shadow": {"atu_softmax.sv": "tests/formal/softmax_compare_shadow.svh"},
        "drop_environment": True,
        "equal": False,
    },
    {
        # The whole tile in a miter is too large for the proof engine. The
        # mutant changes only the head register's write enable in reset, and
        # Q and emax reach the rest of the tile only through the score scale,
        # which samples them in the cycle in which a lane finishes. One copy
        # of the tile therefore carries the mutant's three registers beside
        # its own, and the proof shows that they agree in every such cycle.
        "name": "tbl_head_we_reset_shadow",
        "about": "reset of tbl_head_we_q lost (tile input registers), Q and emax at every score",
        "scope": "atu_tile",
        "files": ["atu_pkg.sv", "atu_clock_gate.sv", "atu_csa.sv", "atu_pow2_table.sv", "atu_subset_table.sv",
                  "atu_key_lane.sv", "atu_score_scale.sv", "atu_softmax.sv", "atu_value_accum.sv",
                  "atu_tile_io.sv", "atu_tile.sv"],
        "shadow": {"atu_tile.sv": "tests/formal/tile_head_shadow.svh"},
        "equal": True,
    },
    {
        # The same shadow without the environment's assumption, under which
        # the mutant does differ: the proof must fail.
        "name": "bad_tbl_head_we_no_environment",
        "about": "reset of tbl_head_we_q lost, without the assumption on the tile's inputs",
        "scope": "atu_tile",
        "files": ["atu_pkg.sv", "atu_clock_gate.sv", "atu_csa.sv", "atu_pow2_table.sv", "atu_subset_table.sv",
                  "atu_key_lane.sv", "atu_score_scale.sv", "atu_softmax.sv", "atu_value_accum.sv",
                  "atu_tile_io.sv", "atu_tile.sv"],
        "shadow": {"atu_tile.sv": "tests/formal/tile_head_shadow.svh"},
        "drop_environment": True,
        "equal": False,
    },
    {
        # In the first cycle after a reset the flags are 0, so the kept flags
        # do not depend on the reset value of events_last.
        "name": "events_last_reset",
        "about": "bit 3 of the reset value of events_last inverted (status flags)",
        "scope": "atu_status",
        "files": ["atu_pkg.sv", "atu_status.sv"],
        "patch": [("atu_status.sv",
                   "events_last   <= '0;",
                   "events_last   <= 4'b1000;")],
        "equal": True,
    },
    {
        # Not a survivor: it lets the readout overrun the context FIFO, so the
        # proof must fail on it.
        "name": "bad_word_issue_credit",
        "about": "'reserved < CTX_FIFO_DEPTH' stuck at 1 in word_issue (sequencer), changes the ports",
        "scope": "atu_sequencer",
        "files": ["atu_pkg.sv", "atu_sequencer.sv"],
        "patch": [("atu_sequencer.sv",
                   "(read_phase == R_WORD) && (reserved < 3'(CTX_FIFO_DEPTH))",
                   "(read_phase == R_WORD) && 1'b1")],
        "equal": False,
    },
]


def balanced(text, start):
    """Index just past the parenthesis that closes the one at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def ungate(text):
    """Clock gates become enables of the flops behind them, and the RTL's own
    assertions are dropped, as in the sign-off command's mutant analysis."""
    pattern = re.compile(r"atu_clock_gate\s+(\w+)\s*\(")
    while True:
        found = pattern.search(text)
        if not found:
            break
        end = balanced(text, found.end() - 1)
        body = text[found.end():end - 1]
        ports = {}
        for port in re.finditer(r"\.(\w+)\s*\(", body):
            close = balanced(body, port.end() - 1)
            ports[port.group(1)] = body[port.end():close - 1].strip()
        semicolon = text.index(";", end)
        gated = ports["gated_clk"]
        enable = "%s_enable" % gated
        text = (text[:found.start()]
                + "logic %s;\n  assign %s = (%s) || (%s);" % (enable, enable, ports["enable"], ports["test_enable"])
                + text[semicolon + 1:])
        text = re.sub(r"@\(posedge %s\)" % re.escape(gated), "@(posedge %s) if (%s)" % (ports["clk"], enable), text)
    text = re.sub(r"assert\s*\(.*?\)\s*else\s*\$error\(\".*?\"(?:\s*,[^;]*?)?\);", ";", text, flags=re.S)
    return text


def assume_checks(text, extra):
    """The module's own checks, and the extra lines, become assumptions on its
    inputs from the first cycle on."""
    text = re.sub(r"assert\s*(\(.*?\))\s*else\s*\$error\(\".*?\"\);", r"assume \1;", text, flags=re.S)
    text = text.replace("check_age == 5'd16", "1'b1")
    end = text.rindex("endmodule")
    return text[:end] + extra + "\n" + text[end:]


def module_names(texts):
    names = set()
    for text in texts:
        names.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    return names


def write_copies(mutant, directory):
    gold_dir = os.path.join(directory, "gold")
    gate_dir = os.path.join(directory, "gate")
    os.makedirs(gold_dir)
    os.makedirs(gate_dir)
    gold = {}
    for path in mutant["files"]:
        path = path if "/" in path else os.path.join(RTL, path)
        with open(path) as handle:
            text = handle.read()
        name = os.path.basename(path)
        gold[name] = ungate(text)
        if name in mutant.get("assume", {}):
            with open(mutant["assume"][name]) as handle:
                gold[name] = ungate(assume_checks(text, handle.read()))
    gate = {}
    for path in mutant["files"]:
        path = path if "/" in path else os.path.join(RTL, path)
        name = os.path.basename(path)
        if name != "atu_pkg.sv":
            with open(path) as handle:
                gate[name] = ungate(handle.read())
    for name, old, new in mutant["patch"]:
        if gate[name].count(old) != 1:
            raise SystemExit("FAIL %s: patch text found %d times in %s" % (mutant["name"], gate[name].count(old), name))
        gate[name] = gate[name].replace(old, new)
    renamed = module_names(gate.values())
    for name in gate:
        for module in renamed:
            gate[name] = re.sub(r"\b%s\b" % module, module + "_mutant", gate[name])
    files = []
    for name, text in gold.items():
        path = os.path.join(gold_dir, name)
        with open(path, "w") as handle:
            handle.write(text)
        files.append(os.path.join("gold", name))
    for name, text in gate.items():
        path = os.path.join(gate_dir, name)
        with open(path, "w") as handle:
            handle.write(text)
        files.append(os.path.join("gate", name))
    return files


def write_sby(mutant, directory, files, timeout):
    scope = mutant["scope"]
    lines = [
        "[options]",
        "mode prove",
        "timeout %d" % timeout,
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        "read_slang %s --top %s --top %s_mutant" % (" ".join(files), scope, scope),
        "rename %s gold" % scope,
        "rename %s_mutant gate" % scope,
        "proc",
        "opt_clean",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "memory_map",
        "techmap",
        "opt -fast",
        "setundef -undriven -anyseq",
        "setundef -zero",
        "setundef -init -zero",
        "opt -keepdc -fast",
        "",
        "[files]",
    ]
    lines += ["%s %s" % (name, name) for name in files]
    with open(os.path.join(directory, "proof.sby"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_shadow(mutant, directory, timeout):
    """One copy of the scope with the shadow's registers and assertion."""
    os.makedirs(os.path.join(directory, "gold"))
    files = []
    for name in mutant["files"]:
        with open(os.path.join(RTL, name)) as handle:
            text = handle.read()
        if name in mutant.get("assume", {}) and not mutant.get("drop_environment"):
            with open(mutant["assume"][name]) as handle:
                text = assume_checks(text, handle.read())
        text = ungate(text)
        if name in mutant["shadow"]:
            with open(mutant["shadow"][name]) as handle:
                shadow = handle.read()
            if mutant.get("drop_environment"):
                shadow = shadow.replace("assume (!key_valid);", ";")
            end = text.rindex("endmodule")
            text = text[:end] + shadow + "\n" + text[end:]
        with open(os.path.join(directory, "gold", name), "w") as handle:
            handle.write(text)
        files.append(os.path.join("gold", name))
    lines = [
        "[options]",
        "mode prove",
        "timeout %d" % timeout,
    ]
    if "depth" in mutant:
        lines.append("depth %d" % mutant["depth"])
    lines += [
        "",
        "[engines]",
        mutant.get("engine", "abc pdr"),
        "",
        "[script]",
        "read_slang %s --top %s" % (" ".join(files), mutant["scope"]),
        "hierarchy -top %s" % mutant["scope"],
        "proc",
        "flatten",
        "memory_map",
        "techmap",
        "opt -fast",
        "setundef -undriven -anyseq",
        "setundef -zero",
        "setundef -init -zero",
        "opt -keepdc -fast",
        "",
        "[files]",
    ]
    lines += ["%s %s" % (name, name) for name in files]
    with open(os.path.join(directory, "proof.sby"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(mutant, out, timeout):
    directory = os.path.join(out, mutant["name"])
    if os.path.exists(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    if "shadow" in mutant:
        write_shadow(mutant, directory, timeout)
    else:
        files = write_copies(mutant, directory)
        write_sby(mutant, directory, files, timeout)
    started = time.time()
    with open(os.path.join(directory, "sby.log"), "w") as log:
        code = subprocess.call(["sby", "-f", "proof.sby"], cwd=directory, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    status = "ERROR"
    status_file = os.path.join(directory, "proof", "status")
    if os.path.exists(status_file):
        with open(status_file) as handle:
            words = handle.read().split()
            status = words[0] if words else "ERROR"
    return status, code, seconds


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/proofs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    parser.add_argument("names", nargs="*", help="mutants to run (default: all)")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    chosen = [m for m in MUTANTS if m["name"] in args.names or not args.names]
    if not chosen:
        print("FAIL mutant-proofs: no mutant chosen")
        return 1
    lines = []
    failed = 0
    for mutant in chosen:
        status, code, seconds = run(mutant, args.out, args.timeout)

        # A survivor passes only when proved, a mutant that changes the ports
        # only with a counterexample. A time-out or an error fails either.
        if mutant["equal"] and status == "PASS" and code == 0:
            line = "PASS %s: proved in %.0f s (%s)" % (mutant["name"], seconds, mutant["about"])
        elif not mutant["equal"] and status == "FAIL":
            line = "PASS %s: counterexample in %.0f s, as it must (%s)" % (mutant["name"], seconds, mutant["about"])
        else:
            line = "FAIL %s: %s after %.0f s, sby exit %d (%s)" % (
                mutant["name"], status, seconds, code, mutant["about"])
            failed += 1
        print(line, flush=True)
        lines.append(line)
    with open(os.path.join(args.out, "verdict.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("mutant-proofs: %d passed, %d failed" % (len(lines) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
