#!/usr/bin/env python3
"""Summary of a release run: one line a check with its verdict and main figure."""

import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", type=Path, required=True, help="release folder with STEP.log and STEP.status")
parser.add_argument("--steps", nargs="+", required=True)
parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER")
parser.add_argument("--targets", type=Path, default=Path("build/targets"), help="session logs of the target checks")
parser.add_argument("--output", type=Path, required=True)
args = parser.parse_args()

rows = []
notes = []


def add(name, passed, figure):
    rows.append((name, "PASS" if passed else "FAIL", figure))


def read_step(step):
    """Exit code and log of one step; None where the step left none."""
    status_file = args.dir / f"{step}.status"
    log_file = args.dir / f"{step}.log"
    status = None
    if status_file.is_file():
        text = status_file.read_text().strip()
        status = int(text) if text.lstrip("-").isdigit() else None
    log = log_file.read_text(errors="replace") if log_file.is_file() else None
    return status, log


def verdict_lines(log):
    return [line for line in log.splitlines() if line.startswith(("PASS ", "FAIL "))]


def last_line(log, pattern):
    found = [line for line in log.splitlines() if re.match(pattern, line)]
    return found[-1] if found else None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off of a level: the run's exit code, the report's verdict, and every
# input that the report names still as it was signed
def signoff(step, level, folder, status, log):
    report_file = folder / "report.json"
    if not report_file.is_file():
        add(f"signoff {level}", False, f"no report in {folder}")
        return
    try:
        report = json.loads(report_file.read_text())
        figures = report["figures"]
        verdict = report["verdict"]
    except (ValueError, KeyError) as error:
        add(f"signoff {level}", False, f"{report_file}: unreadable ({error})")
        return
    # A run with --record rewrites runs/signoff.csv, which every level's
    # record check reads, so that one file may change after the run.
    changed = [path for path, digest in report.get("inputs", {}).items()
               if Path(path).as_posix() != "runs/signoff.csv"
               and (not Path(path).is_file() or sha256(path) != digest)]
    skipped = log is not None and log.strip() == "skipped"
    parts = [f"SIGNOFF {verdict}"]
    for key, label, scale, unit in (("setup_slack_ns", "setup", 1000, " ps"), ("hold_slack_ns", "hold", 1000, " ps"),
                                    ("ir_drop_pct", "IR", 1, "%"), ("power_mw", "power", 1, " mW")):
        value = figures.get(key)
        parts.append(f"{label} {value * scale:.{2 if unit == '%' else 1}f}{unit}" if isinstance(value, (int, float))
                     else f"{label} missing")
    missing = [key for key in ("setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "power_mw") if key not in figures]
    if skipped:
        stamp = datetime.datetime.fromtimestamp(report_file.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
        parts.append(f"not run here, report of {stamp}")
        notes.append(f"Sign-off of {level} was not run in this call; its line reads {report_file}.")
    if changed:
        parts.append(f"inputs changed since: {', '.join(changed[:3])}" + (f" and {len(changed) - 3} more" if len(changed) > 3 else ""))
    add(f"signoff {level}", status == 0 and verdict == "PASS" and not changed and not missing, ", ".join(parts))


def floorplan(level, status, log):
    lines = verdict_lines(log)
    failed = [line.split()[1] for line in lines if line.startswith("FAIL ")]
    utilization = next((line for line in lines if line.split()[1:2] == ["utilization"]), None)
    figure = re.sub(r"^\w+ +utilization +", "utilization ", utilization) if utilization else "no utilization line"
    count = f"{len(lines) - len(failed)} of {len(lines)} lines pass"
    add(f"check {level}", status == 0 and not failed and utilization is not None,
        ", ".join([figure, count] + ([f"failed: {', '.join(failed)}"] if failed else [])))


def scan_shift(status, log):
    tally = last_line(log, r"scan-shift: \d+ passed")
    databases = last_line(log, r"scan-shift: build/")
    final = databases == "scan-shift: build/atu_tile/6_final.odb and build/atu_top/6_final.odb"
    chains = {level: len([line for line in verdict_lines(log) if re.match(rf"PASS {level} chain \d+:", line)])
              for level in ("atu_tile", "atu_top")}
    figure = f"{tally or 'no tally'}, shifted {chains['atu_tile']} tile and {chains['atu_top']} top chains"
    if not final:
        figure += f", databases: {databases or 'not named'}"
    add("scan-shift", status == 0 and tally is not None and final, figure)


def reset_x(status, log):
    tally = last_line(log, r"reset-x: \d+ passed")
    unknown = last_line(log, r"outputs unknown")
    add("reset-x", status == 0 and tally is not None, tally or unknown or "no tally")


def flat_timing(status, log):
    tally = last_line(log, r"flat-timing: \d+ passed")
    sessions = {}
    for line in verdict_lines(log):
        match = re.match(r"(PASS|FAIL) flat-timing flat (\w+) (\w+): setup WNS (\S+) ps .*hold WNS (\S+) ps", line)
        if match:
            sessions[f"{match[2]} {match[3]}"] = (float(match[4]), float(match[5]))
    setup = [(values[0], name) for name, values in sessions.items()]
    hold = [(values[1], name) for name, values in sessions.items()]
    if setup:
        worst_setup = min(setup)
        worst_hold = min(hold)
        figure = (f"flat WNS setup {worst_setup[0]:.1f} ps ({worst_setup[1]}), hold {worst_hold[0]:.1f} ps "
                  f"({worst_hold[1]}), {tally or 'no tally'}")
    else:
        figure = f"no flat session result, {tally or 'no tally'}"
    add("flat-timing", status == 0 and tally is not None and len(setup) == 4, figure)


def ir_tiles(status, log):
    worst = None
    for line in log.splitlines():
        match = re.match(r"(u_tile_\d+)\s+(VDD|VSS)\s+\S+\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s+(pass|fail)", line)
        if match and (worst is None or float(match[3]) > worst[0]):
            worst = (float(match[3]), match[1], match[2], match[4])
    tally = last_line(log, r"ir_tiles: ")
    figure = (f"worst tile instance {worst[0]:.3f}% ({worst[1]} {worst[2]}, limit {worst[3]}%), " if worst else "") \
        + (tally or "no verdict line")
    add("ir-tiles", status == 0 and tally is not None and "PASS" in tally, figure)


def targets(status, log):
    lines = []
    for session in sorted(args.targets.glob("*.log"), key=lambda path: path.stat().st_mtime):
        lines += verdict_lines(session.read_text(errors="replace"))
    for line in lines:
        verdict, rest = line.split(" ", 1)
        name, _, figure = rest.partition(": ")
        add(f"target {name}", verdict == "PASS", figure)
    for corner in ("SS", "FF"):
        session = args.targets / f"clocks_{corner}.log"
        text = session.read_text(errors="replace") if session.is_file() else ""
        found = dict(re.findall(r"^figure (setup_flop_to_flop_ps|hold_ps) (\S+)$", text, re.M))
        if found:
            notes.append(f"Top at {corner}: worst setup between edge-triggered registers "
                         f"{found.get('setup_flop_to_flop_ps', 'not read')} ps (lockup latches apart), "
                         f"worst hold {found.get('hold_ps', 'not read')} ps.")
    tally = last_line(log, r"targets: \d+ passed")
    add("targets (sessions)", status == 0 and tally is not None, tally or "no tally")


levels = dict(item.split("=", 1) for item in args.signoff)
for step in args.steps:
    status, log = read_step(step)
    if status is None or log is None:
        add(step, False, f"did not run: no {step}.status or {step}.log in {args.dir}")
        continue
    if step.startswith("signoff-"):
        level = step.removeprefix("signoff-")
        signoff(step, level, Path(levels.get(level, f"build/signoff/{level}")), status, log)
    elif step.startswith("check-"):
        floorplan(step.removeprefix("check-"), status, log)
    elif step == "scan-shift":
        scan_shift(status, log)
    elif step == "reset-x":
        reset_x(status, log)
    elif step == "flat-timing":
        flat_timing(status, log)
    elif step == "ir-tiles":
        ir_tiles(status, log)
    elif step == "targets":
        targets(status, log)
    else:
        add(step, status == 0, f"exit code {status}")

# Summary
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
failed = [name for name, verdict, _ in rows if verdict == "FAIL"]
width = max(len(name) for name, _, _ in rows)
text = [f"Release run at commit {commit or 'unknown'}"
        + (f", with {len(changes.splitlines())} changed files in the working tree" if changes.strip() else ""),
        f"Logs in {args.dir}, target sessions in {args.targets}", ""]
text += [f"{'check':<{width}}  verdict  figure"]
text += [f"{name:<{width}}  {verdict:<7}  {figure}" for name, verdict, figure in rows]
text += [""] + notes
text += [f"RELEASE {'FAIL' if failed else 'PASS'}: {len(rows) - len(failed)} of {len(rows)} checks passed"
         + (f", failed: {', '.join(failed)}" if failed else "")]
args.output.write_text("\n".join(text) + "\n")
print("\n".join(text))
sys.exit(1 if failed else 0)
