#!/usr/bin/env python3
"""Verdict of a check from its logs: every PASS and FAIL line is shown, and the
check passes only with the expected number of PASS lines and no FAIL line."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--passes", type=int, required=True, help="PASS lines that a clean run prints")
parser.add_argument("logs", nargs="+")
args = parser.parse_args()

passed = 0
failed = 0
for log in args.logs:
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"FAIL {args.name}: {error}")
        failed += 1
        continue
    for line in lines:
        if line.startswith("PASS "):
            passed += 1
            print(line)
        elif line.startswith("FAIL "):
            failed += 1
            print(line)

if passed != args.passes and failed == 0:
    print(f"FAIL {args.name}: {passed} PASS lines where {args.passes} were expected (see {' '.join(args.logs)})")
    failed += 1
print(f"{args.name}: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
