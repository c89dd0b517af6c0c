#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, SHA-256 and origin."""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

NOTES = """\
Notes
-----

* Parasitics: ``LEVEL_ss.spef``, ``_tt.spef`` and ``_ff.spef`` are the
  extractions that sign-off made of each level at SS, TT and FF
  (``build/signoff/LEVEL/parasitics``), and each timing view was written on
  the extraction of its own corner. Sign-off extracts once with the kit's
  ``rcx_patterns.rules``, so the three files of a level are the same today.
* Liberty: each corner was written in a session of its own with only that
  corner's cell libraries loaded (and, for the top, the tile's final view at
  the same corner, which the top's sign-off read), from the functional
  constraints without ``set_driving_cell`` (``LEVEL.view.sdc``). Each arc has
  an early and a late copy. Delay arcs leave out the 5% on-chip variation,
  and setup and hold arcs include it.
* Netlists: ``LEVEL.v`` and ``LEVEL.physical.v`` were written from the DEF
  that sign-off read. ``LEVEL.v`` has no fillers, decaps or taps and is the
  netlist that sign-off wrote and read. ``LEVEL.physical.v`` has every cell
  and the VDD and VSS connections.
* Grid: ``grid/power_grid.tcl`` is the grid script of the level, with its
  settings in ``grid/config.mk`` (``PDN_*``). ``grid/LEVEL.grid.def`` holds the
  supply pins, vias and special nets of the final layout.
* Bumps: ``atu_top/grid/bump_sources.toml`` lists the feed points of every
  VDD and VSS bump on M9, as sign-off uses them, and was checked equal to the
  sign-off configuration of the top.
* Power virus: the testbench (``stimulus/atu_tb.sv``) runs it as
  ``+test=power_virus`` and checks every output against
  ``stimulus/power_virus.hex``. Sign-off takes the activity of that run
  between the printed figures ``virus_start_ns`` and ``virus_end_ns``.
  ``signoff run signoff/atu_top.toml --only bench`` runs the testbench with
  this run among the others.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def table(rows, header):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            out.append(("   * - " if index == 0 else "     - ") + (cell if cell else " "))
    return out + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off report.json of each level")
    parser.add_argument("--signed-outputs", nargs="*", default=[],
                        help="files that sign-off wrote and read, such as its netlists and extractions")
    parser.add_argument("--not-built", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    origin = {}
    for line in Path(arguments.sources).read_text().splitlines():
        name, source, made_by = line.split("\t")
        origin[name] = (source, made_by)

    signed = {}
    verdicts = []
    for report_path in arguments.signoff:
        report = json.load(open(report_path))
        verdicts.append(f"{report['name']} {report['verdict']} ({report_path})")
        for path, digest in report["inputs"].items():
            signed[path] = (digest, report["name"])

    by_digest = {digest: path for path, (digest, _) in signed.items()}
    written = {}
    for path in arguments.signed_outputs:
        if not Path(path).is_file():
            sys.exit(f"FAIL manifest: missing {path}")
        written[path] = sha256(path)
    written_by_digest = {digest: path for path, digest in written.items()}
    skipped = {Path(arguments.output).resolve(), Path(arguments.sources).resolve()}
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.resolve() not in skipped)
    rows = []
    unaccounted = []
    differing = []
    for path in files:
        name = path.relative_to(folder).as_posix()
        if "/logs/" in name:
            made_by = "log of the session above"
        elif name in origin:
            source, made_by = origin[name]
            if source:
                made_by = f"copy of {source}, {made_by}"
        else:
            unaccounted.append(name)
            continue
        digest = sha256(path)
        if name in origin and not origin[name][0] and digest in by_digest:
            made_by += f"; identical to {by_digest[digest]}, which sign-off read"
        elif name in origin and not origin[name][0] and digest in written_by_digest:
            made_by += f"; identical to {written_by_digest[digest]}, which sign-off wrote and read"
        elif name in origin and origin[name][0] in written:
            if written[origin[name][0]] == digest:
                made_by += "; the file that sign-off wrote and read"
            else:
                made_by += "; DIFFERS from the file that sign-off wrote"
                differing.append(name)
        elif name in origin and origin[name][0] in signed:
            signed_digest, level = signed[origin[name][0]]
            if signed_digest == digest:
                made_by += f"; the file that sign-off of {level} read"
            else:
                made_by += f"; DIFFERS from the file that sign-off of {level} read"
                differing.append(name)
        rows.append([f"``{name}``", f"{path.stat().st_size:,}", f"``{digest}``", made_by])

    listed = set(origin) - {path.relative_to(folder).as_posix() for path in files}
    if unaccounted or listed:
        sys.exit(f"FAIL manifest: files without an origin {unaccounted[:5]}, recorded but absent {sorted(listed)[:5]}")

    # Inputs that sign-off read, and whether the layouts used here are the same
    inputs = []
    for level in ("atu_tile", "atu_top"):
        for stage_file in ("6_final.def", "6_final.gds"):
            path = f"build/{level}/{stage_file}"
            if path in signed:
                state = "same" if sha256(path) == signed[path][0] else "DIFFERS"
                if state == "DIFFERS":
                    differing.append(path)
                inputs.append([f"``{path}``", f"``{signed[path][0]}``", state])
            else:
                inputs.append([f"``{path}``", "not read by sign-off", "not compared"])

    commit = git("rev-parse", "--short", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"{commit}, with {len(changed)} uncommitted changes in the working tree" if changed else f"{commit}, clean"
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    out = ["Granite-ATU hand-off manifest", "=============================", "",
           f"Written by ``make handoff`` at {now} from commit {tree}.",
           "Sign-off of the levels: " + "; ".join(verdicts) + ".",
           "Each file below was made by the named stage of the flow or by this",
           "target. Logs of this target's sessions are under ``LEVEL/logs``.", "",
           "Files", "-----", ""]
    out += table(rows, ["File", "Bytes", "SHA-256", "Made by"])
    out += ["Layouts against sign-off", "------------------------", ""]
    out += table(inputs, ["Layout", "SHA-256 read by sign-off", "This hand-off"])
    out += ["Not built", "---------", ""]
    if arguments.not_built:
        out += ["The following inputs did not exist when the hand-off was made, so they",
                "are missing from it:", ""]
        out += [f"* ``{path}`` (missing, written by ``make ir-tiles``)" if "/ir/" in path else f"* ``{path}`` (missing)" for path in arguments.not_built] + [""]
    else:
        out += ["Every input was present.", ""]
    out += NOTES.splitlines()
    Path(arguments.output).write_text("\n".join(out) + "\n")

    print(f"manifest: {len(rows)} files, {len(arguments.not_built)} inputs not built, "
          f"{len(differing)} differing from sign-off")
    for name in arguments.not_built:
        print(f"NOT BUILT {name}")
    for name in differing:
        print(f"DIFFERS {name}")


if __name__ == "__main__":
    main()
