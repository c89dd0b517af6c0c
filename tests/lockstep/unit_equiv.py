#!/usr/bin/env python3
"""Proves a unit of the working RTL equal to the frozen release RTL under the
top's timing at the unit's inputs (SymbiYosys)."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests/formal"))
from mutant_proofs import ungate  # noqa: E402

# Each unit has a wrapper that holds both copies, the assumptions on its
# inputs and the assertion of equal outputs
UNITS = {
    "readout_chain": HERE / "readout_chain_equiv.sv",
}

# Known faults, each of which the proof must refute
FAULTS = {
    "pin_hold": ("atu_readout_chain.sv", "      data <= tile_data[t];",
                 "      if (tile_data[t] != '0) data <= tile_data[t];"),
    "window_short": ("atu_readout_chain.sv", "    .DEPTH (atu_pkg::READ_LATENCY + 2)",
                     "    .DEPTH (atu_pkg::READ_LATENCY)"),
}

# The clock gate's cell is replaced by enables, and the top is not read
SKIPPED = {"atu_top.sv", "atu_clock_gate.sv"}


def git_show(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, check=True, capture_output=True,
                          text=True).stdout


def rename(texts, prefix):
    defined = set()
    for text in texts.values():
        defined.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M))
    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(defined, key=len, reverse=True)))
    return {name: pattern.sub(lambda found: prefix + found.group(1), text) for name, text in texts.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--unit", choices=sorted(UNITS), default="readout_chain")
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen", default="b119337")
    parser.add_argument("--overlay", help="folder of files that replace or join the working RTL")
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--engine", default="abc pdr", help="SBY engine line, e.g. 'abc pdr' or 'smtbmc z3'")
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    frozen = {}
    for path in json.loads(git_show(args.frozen, "design.json"))["files"]:
        name = pathlib.Path(path).name
        if name not in SKIPPED:
            frozen[name] = ungate(git_show(args.frozen, path))
    working = {}
    for path in json.loads((ROOT / "design.json").read_text())["files"]:
        name = pathlib.Path(path).name
        if name not in SKIPPED:
            working[name] = (ROOT / path).read_text()
    if args.overlay:
        for path in sorted(pathlib.Path(args.overlay).glob("*.sv")):
            if path.name not in SKIPPED:
                working[path.name] = path.read_text()
    if args.fault:
        name, old, new = FAULTS[args.fault]
        if working[name].count(old) != 1:
            sys.exit(f"FAIL unit-equiv: fault {args.fault} found {working[name].count(old)} times in {name}")
        working[name] = working[name].replace(old, new)
    working = {name: ungate(text) for name, text in working.items()}

    files = []
    for prefix, texts in (("frozen_", frozen), ("working_", working)):
        folder = out / prefix.rstrip("_")
        folder.mkdir()
        renamed = rename(texts, prefix)
        order = sorted(renamed, key=lambda name: name != "atu_pkg.sv")
        for name in order:
            (folder / name).write_text(renamed[name])
            files.append(f"{folder.name}/{name}")
    shutil.copy(UNITS[args.unit], out / UNITS[args.unit].name)
    files.append(UNITS[args.unit].name)
    top = UNITS[args.unit].stem

    lines = [
        "[options]",
        "mode prove",
        f"depth {args.depth}",
        f"timeout {args.timeout}",
        "",
        "[engines]",
        args.engine,
        "",
        "[script]",
        f"read_slang {' '.join(files)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory_map",
        "opt -fast",
        "setundef -undriven -anyseq",
        "setundef -init -zero",
        "opt -keepdc -fast",
        "",
        "[files]",
    ] + [f"{name} {name}" for name in files]
    (out / "proof.sby").write_text("\n".join(lines) + "\n")

    started = time.time()
    with open(out / "sby.log", "w") as log:
        code = subprocess.call(["sby", "-f", "proof.sby"], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    status_file = out / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() and status_file.read_text().split() else "ERROR"
    what = f"{args.unit}{' with fault ' + args.fault if args.fault else ''}, {args.engine}"
    if args.fault:
        verdict = "PASS" if status == "FAIL" else "FAIL"
        print(f"{verdict} unit-equiv {what}: {status} after {seconds:.0f} s, sby exit {code} (the fault must be refuted)")
    else:
        verdict = "PASS" if status == "PASS" and code == 0 else "FAIL"
        print(f"{verdict} unit-equiv {what}: {status} after {seconds:.0f} s, sby exit {code}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
