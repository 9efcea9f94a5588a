#!/usr/bin/env python3
"""Write a copy of a DEF with one component moved, for the floorplan check's fault run."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("name", help="component name as the DEF writes it")
    parser.add_argument("dx", type=float, help="um")
    parser.add_argument("dy", type=float, help="um")
    arguments = parser.parse_args()

    with open(arguments.def_in) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        print(f"move_cell: {arguments.def_in} has no UNITS")
        return 1
    scale = int(units.group(1))
    pattern = re.compile(r"^(\s*-\s+" + re.escape(arguments.name) + r"\s+\S+\s+\+\s+(?:PLACED|FIRM|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"move_cell: {arguments.name} is placed {len(found)} times in {arguments.def_in}")
        return 1

    def shift(match):
        x = int(match.group(2)) + round(arguments.dx * scale)
        y = int(match.group(3)) + round(arguments.dy * scale)
        return f"{match.group(1)}{x} {y}"

    with open(arguments.def_out, "w") as handle:
        handle.write(pattern.sub(shift, text))
    print(f"move_cell: {arguments.name} moved by ({arguments.dx}, {arguments.dy}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
