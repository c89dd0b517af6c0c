#!/usr/bin/env python3
"""Bump feed points of the hand-off against those of the sign-off configuration."""

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    found = data.get("power", data).get("sources")
    if not found:
        sys.exit(f"FAIL {path}: no [power] sources")
    return {net: sorted(tuple(point) for point in points) for net, points in found.items()}


handoff, signoff = sources(sys.argv[1]), sources(sys.argv[2])
for net in sorted(set(handoff) | set(signoff)):
    ours, theirs = handoff.get(net, []), signoff.get(net, [])
    if ours != theirs:
        extra = sorted(set(ours) - set(theirs))[:3]
        lacking = sorted(set(theirs) - set(ours))[:3]
        sys.exit(f"FAIL bumps {net}: {len(ours)} points here, {len(theirs)} in {sys.argv[2]}; "
                 f"first extra {extra}, first missing {lacking}")
    print(f"PASS bumps {net}: {len(ours)} feed points, the same as {sys.argv[2]}")
