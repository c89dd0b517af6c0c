#!/usr/bin/env python3
"""Power grid of a routed level as a DEF of its supply pins, vias and special nets."""

import argparse
import re
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def sections(lines):
    """Yield (name, lines) for each top-level statement or section."""
    index = 0
    while index < len(lines):
        line = lines[index]
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in ("VIAS", "PINS", "SPECIALNETS", "COMPONENTS", "NETS", "BLOCKAGES", "GROUPS", "REGIONS",
                    "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES"):
            end = index + 1
            while not lines[end].startswith("END " + word):
                end += 1
            yield word, lines[index:end + 1]
            index = end + 1
        else:
            yield word, [line]
            index += 1


def supply_pins(section, nets):
    """The PINS entries of the supply nets, with the count set to match."""
    entries = []
    current = None
    for line in section[1:-1]:
        if line.lstrip().startswith("- "):
            current = [line]
            entries.append(current)
        elif current is not None:
            current.append(line)
    kept = [entry for entry in entries if re.search(r"\+ NET (\S+)", entry[0]) and
            re.search(r"\+ NET (\S+)", entry[0]).group(1) in nets]
    return ["PINS %d ;\n" % len(kept)] + [line for entry in kept for line in entry] + [section[-1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        lines = handle.readlines()

    found = set()
    out = []
    for name, section in sections(lines):
        if name in HEADER:
            out.extend(section)
        elif name in ("VIAS", "SPECIALNETS"):
            out.extend(section)
            found.add(name)
        elif name == "PINS":
            out.extend(supply_pins(section, set(arguments.nets)))
            found.add(name)
    if "SPECIALNETS" not in found or "PINS" not in found:
        sys.exit("FAIL %s: no %s section" % (arguments.def_file, " or ".join(sorted({"SPECIALNETS", "PINS"} - found))))
    for net in arguments.nets:
        if not any(line.lstrip().startswith("- %s " % net) for line in out):
            sys.exit("FAIL %s: no special net %s" % (arguments.def_file, net))
    out.append("END DESIGN\n")
    sys.stdout.writelines(out)


if __name__ == "__main__":
    main()
