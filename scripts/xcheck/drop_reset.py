#!/usr/bin/env python3
"""Copy of the RTL in which one register loses its reset assignment."""

import argparse
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signal", required=True)
parser.add_argument("--output", required=True, help="folder of the copy")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

output = pathlib.Path(args.output)
output.mkdir(parents=True, exist_ok=True)
reset_line = re.compile(r"^\s*" + re.escape(args.signal) + r"\s*<=\s*('0|\d*'[bdh][0-9a-fA-F_]+|\{[^;]*\}|\d+)[ \t]*;[ \t]*$", re.M)
dropped = None
for name in args.files:
    text = pathlib.Path(name).read_text()
    copy = output / pathlib.Path(name).name
    if dropped is None:
        match = reset_line.search(text)
        if match:
            dropped = f"{name}:{text.count(chr(10), 0, match.start()) + 1}: {match.group(0).strip()}"
            text = text[:match.start()] + text[match.end() + 1:]
    copy.write_text(text)
if dropped is None:
    sys.exit(f"no reset assignment of {args.signal} found")
print(f"dropped {dropped}")
