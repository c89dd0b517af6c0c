#!/usr/bin/env python3
"""Copies RTL files with every module and package that they define renamed
under a prefix, so that two versions of the design elaborate side by side."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--prefix", required=True)
parser.add_argument("--output", required=True, help="folder for the renamed copies")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

texts = {}
for name in args.files:
    path = pathlib.Path(name)
    if path.name in texts:
        sys.exit(f"two files named {path.name}")
    texts[path.name] = path.read_text()

# Names defined by these files; kit cells and anything else stay as they are
defined = set()
for text in texts.values():
    defined.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", text, flags=re.M))
if not defined:
    sys.exit("no module or package found")

pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(defined, key=len, reverse=True)))
output = pathlib.Path(args.output)
output.mkdir(parents=True, exist_ok=True)
for name, text in texts.items():
    (output / name).write_text(pattern.sub(lambda found: args.prefix + found.group(1), text))
print(f"{len(defined)} names renamed with prefix {args.prefix} in {len(texts)} files to {output}")
