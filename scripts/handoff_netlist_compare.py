#!/usr/bin/env python3
"""A hand-off netlist against the one that sign-off read: the same bytes, or the same statements
once the physical cells are taken out of the hand-off's."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path


def statements(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    return [" ".join(statement.split()) for statement in text.split(";") if statement.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff")
    parser.add_argument("signed")
    parser.add_argument("--physical-cells", nargs="*", default=[],
                        help="cells without signal pins, which the hand-off keeps and the signed netlist leaves out")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = []
    handoff_bytes = Path(arguments.handoff).read_bytes()
    signed_bytes = Path(arguments.signed).read_bytes()
    handoff_digest = hashlib.sha256(handoff_bytes).hexdigest()
    signed_digest = hashlib.sha256(signed_bytes).hexdigest()
    lines.append(f"hand-off  {arguments.handoff}  {len(handoff_bytes):,} bytes  sha256 {handoff_digest}")
    lines.append(f"sign-off  {arguments.signed}  {len(signed_bytes):,} bytes  sha256 {signed_digest}")

    failures = 0
    if handoff_digest == signed_digest:
        lines.append("PASS netlist: the same file")
    elif not arguments.physical_cells:
        failures = 1
        lines.append("FAIL netlist: the files differ")
    else:
        physical = set(arguments.physical_cells)
        kept = Counter()
        dropped = Counter()
        for statement in statements(arguments.handoff):
            cell = statement.split(" ", 1)[0]
            if cell in physical:
                dropped[cell] += 1
            else:
                kept[statement] += 1
        signed = Counter(statements(arguments.signed))
        extra = kept - signed
        missing = signed - kept
        lines.append(f"{sum(dropped.values()):,} physical cells taken out of the hand-off netlist, "
                     f"{sum(kept.values()):,} statements left against {sum(signed.values()):,}")
        for label, difference in (("only in the hand-off", extra), ("only in sign-off's", missing)):
            for statement in sorted(difference)[:5]:
                lines.append(f"  {label}: {statement[:160]}")
        if extra or missing or not dropped:
            failures = sum(extra.values()) + sum(missing.values()) + (not dropped)
            lines.append(f"FAIL netlist: {sum(extra.values())} statements only in the hand-off, "
                         f"{sum(missing.values())} only in sign-off's")
        else:
            lines.append("PASS netlist: the same statements apart from the physical cells")

    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
