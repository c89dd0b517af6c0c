#!/usr/bin/env python3
"""Builds the frozen release RTL and the working RTL side by side in Verilator
and runs the lockstep harness, or the locked bench, on the pair."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# Known faults for the working copy: file, text found exactly once, its
# replacement. Each must make the harness fail.
FAULTS = {
    # The tile's readout gate without the cycle after a selection, so the
    # register keeps the last word read instead of going back to zero
    "readout_gate": ("atu_tile_io.sv",
                     "  assign readout_enable = rd_sel_q || rd_was_selected || rst;",
                     "  assign readout_enable = rd_sel_q || rst;"),
    # The tile's readout gate shut in reset, which leaves a register that
    # starts unknown, or holds a word, until the tile is first read
    "readout_reset": ("atu_tile_io.sv",
                      "  assign readout_enable = rd_sel_q || rd_was_selected || rst;",
                      "  assign readout_enable = rd_sel_q || rd_was_selected;"),
    # The tile's table gate on the registered flags, a cycle late
    "table_gate": ("atu_tile_io.sv",
                   "  assign table_enable = tbl_we || tbl_head_we;",
                   "  assign table_enable = tbl_we_q || tbl_head_we_q;"),
    # An output bit inverted
    "ctx_bit": ("atu_normalize.sv",
                "      m_axis_ctx_tdata <= port_next[127:0];",
                "      m_axis_ctx_tdata <= port_next[127:0] ^ 128'd1;"),
    # A pin register of the readout chain whose gate stays shut once its tile
    # returns to zero, so it never reloads the idle value
    "pin_hold": ("atu_readout_chain.sv",
                 "      data <= tile_data[t];",
                 "      if (tile_data[t] != '0) data <= tile_data[t];"),
    # The same at the last stage of the chain
    "word_hold": ("atu_readout_chain.sv",
                  "    word <= middle;",
                  "    if (middle != '0) word <= middle;"),
    # The reset of an AXI4-Lite valid output lost, which only a four-state
    # simulator or a random start state sees
    "rvalid_reset": ("atu_axil_regs.sv",
                     "      s_axil_rvalid <= 1'b0;\n",
                     ""),
    # Requests reach tiles 2 to 5 a cycle early, which breaks the readout
    # timing that the unit proof of the chain assumes
    "near_early": ("atu_top.sv",
                   ".rd_sel_in        (NEAR ? read_select_near[t] : read_select[t]),",
                   ".rd_sel_in        (read_select[t]),"),
    # The window of the near pair stages, the middle and the word two cycles
    # shorter than the chain needs
    "window_short": ("atu_readout_chain.sv",
                     "    .DEPTH (atu_pkg::READ_LATENCY + 2)",
                     "    .DEPTH (atu_pkg::READ_LATENCY)"),
}


FROZEN_PATCHES = ["frozen_value_exponent.patch"]


def design_files(text):
    return json.loads(text)["files"]


def git_show(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, check=True, capture_output=True,
                          text=True).stdout


def prepare(args, out):
    """Frozen sources from git, working sources with the overlay and the fault,
    each renamed under its own prefix."""
    frozen_src = out / "frozen_src"
    working_src = out / "working_src"
    for folder in (frozen_src, working_src):
        folder.mkdir(parents=True)

    frozen_order = []
    for path in design_files(git_show(args.frozen, "design.json")):
        name = pathlib.Path(path).name
        (frozen_src / name).write_text(git_show(args.frozen, path))
        frozen_order.append(name)

    # Planned changes at the ports since the release
    for patch in FROZEN_PATCHES:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(HERE / patch)],
                                cwd=frozen_src, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"FAIL lockstep: {patch} does not apply to the frozen RTL\n{result.stdout}{result.stderr}")

    working_order = []
    for path in design_files((ROOT / "design.json").read_text()):
        name = pathlib.Path(path).name
        shutil.copy(ROOT / path, working_src / name)
        working_order.append(name)
    if args.overlay:
        for path in sorted(pathlib.Path(args.overlay).glob("*.sv")):
            shutil.copy(path, working_src / path.name)
            if path.name not in working_order:
                working_order.insert(1, path.name)
    if args.fault:
        name, old, new = FAULTS[args.fault]
        text = (working_src / name).read_text()
        if text.count(old) != 1:
            sys.exit(f"FAIL lockstep: fault {args.fault} found {text.count(old)} times in {name}")
        (working_src / name).write_text(text.replace(old, new))

    for prefix, source, order in (("frozen_", frozen_src, frozen_order), ("working_", working_src, working_order)):
        subprocess.run([sys.executable, str(HERE / "rename_modules.py"), "--prefix", prefix, "--output",
                        str(out / prefix.rstrip("_"))] + [str(source / name) for name in order], check=True)

    renamed = [out / "frozen" / name for name in frozen_order] + [out / "working" / name for name in working_order]
    subprocess.run([sys.executable, str(ROOT / "scripts/scan/cell_models.py"), "--models", args.cell_models,
                    "--output", str(out / "cells.v")] + [str(path) for path in renamed], check=True)
    return [out / "cells.v"] + renamed


def file_list(out, sources, bench):
    files = sources + [HERE / "lockstep_pair.sv"]
    files.append(ROOT / "tb/atu_tb.sv" if bench else HERE / "lockstep_tb.sv")
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    return out / "files.f"


def build(args, out, files, bench):
    top = "atu_tb" if bench else "lockstep_tb"
    extra = ["-DLOCKSTEP_AS_TOP", "--timescale", "1ns/1ps"] if bench else []
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(args.threads), "--top", top, "-Mdir", str(out / "obj"), "-f", str(files)] + extra
    started = time.time()
    with open(out / "build.log", "w") as log:
        code = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if code != 0:
        print(f"FAIL lockstep build: verilator exit {code} (see {out / 'build.log'})")
        return None
    print(f"lockstep build: {out / 'obj'} in {time.time() - started:.0f} s")
    return out / "obj" / f"V{top}"


def run(binary, log, plusargs):
    started = time.time()
    with open(log, "w") as handle:
        code = subprocess.call([str(binary)] + plusargs, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    if code != 0:
        with open(log, "a") as handle:
            handle.write(f"FAIL lockstep run {log.name}: simulator exit {code} after {seconds:.1f} s\n")
    return code, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen", default="b119337", help="commit of the frozen RTL")
    parser.add_argument("--seeds", default="1 2 3", help="seeds of the random runs")
    parser.add_argument("--random-start", default="", help="seeds of runs from a random start state")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--scan-cycles", type=int, default=2000)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="known fault in the working copy")
    parser.add_argument("--overlay", help="folder of files that replace or join the working RTL")
    parser.add_argument("--bench", action="store_true", help="run the locked bench's runs on the pair instead")
    parser.add_argument("--prepare-only", action="store_true", help="write the sources and their list, and stop")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--cell-models", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    files = file_list(out, prepare(args, out), args.bench)
    if args.prepare_only:
        print(f"lockstep sources: {files}")
        return 0
    binary = build(args, out, files, args.bench)
    if binary is None:
        return 1

    jobs = []
    if args.bench:
        for index, plusargs in enumerate(json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]):
            words = plusargs.split()
            if any(word.startswith("+verilator+rand+reset") for word in words):
                words.append("+lockstep_valid_data")
            jobs.append((out / f"bench_{index}.log", words))
    else:
        common = [f"+cycles={args.cycles}", f"+scan_cycles={args.scan_cycles}"]
        for seed in args.seeds.split():
            jobs.append((out / f"seed_{seed}.log", [f"+seed={seed}"] + common))
        for seed in args.random_start.split():
            jobs.append((out / f"random_start_{seed}.log",
                         [f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                          "+lockstep_valid_data"] + common))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: run(binary, job[0], job[1]), jobs))
    for (log, plusargs), (code, seconds) in zip(jobs, results):
        print(f"lockstep run {log.name}: exit {code} in {seconds:.1f} s ({' '.join(plusargs)})")

    # A bench run passes with the bench's own pass line, the pair's, and no
    # failure line from either
    if args.bench:
        lines = []
        for log, plusargs in jobs:
            text = log.read_text().splitlines()
            failures = [line for line in text if line.startswith("FAIL ") or line.startswith("BENCH FAIL")]
            if "BENCH PASS" in text and any(line.startswith("PASS lockstep ports") for line in text) and not failures:
                lines.append(f"PASS lockstep bench {' '.join(plusargs)}: BENCH PASS, ports equal")
            else:
                lines.append(f"FAIL lockstep bench {' '.join(plusargs)}: {failures[0] if failures else 'a pass line is missing'}")
        (out / "verdict.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
