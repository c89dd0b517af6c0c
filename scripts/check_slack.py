#!/usr/bin/env python3
"""Fails on negative placed slack that signoff/pending does not list."""
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
pending_file = root / "signoff" / "pending"
pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            pending.add(fields[0])

failed = 0
for level in sys.argv[1:]:
    summary = root / "build" / level / "reports" / "summary.rpt"
    key = f"placed_slack_{level}"
    if not summary.exists():
        print(f"FAIL {key}: no report {summary.relative_to(root)}")
        failed += 1
        continue
    text = summary.read_text()
    setup = re.search(r"^worst slack max (-?[0-9.]+)$", text, re.M)
    if setup is None:
        print(f"FAIL {key}: no setup slack in {summary.relative_to(root)}")
        failed += 1
        continue
    wns = float(setup.group(1))
    if wns < 0 and key not in pending:
        print(f"FAIL {key}: setup WNS {wns} ps at placement, not in signoff/pending")
        failed += 1
    elif wns >= 0 and key in pending:
        print(f"FAIL {key}: setup WNS {wns} ps is met, so its pending row must go")
        failed += 1
    else:
        listed = " (listed in signoff/pending)" if key in pending else ""
        print(f"PASS {key}: setup WNS {wns} ps at placement{listed}")

sys.exit(1 if failed else 0)
