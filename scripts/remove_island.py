#!/usr/bin/env python3
"""Copy a DEF without one spare island: its cells, its pins on nets, and the nets left with no pin."""

import argparse
import re
import sys


def entries(lines):
    entry = []
    for line in lines:
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry
            entry = []
    if entry:
        raise ValueError("an entry runs past the end of its section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("region")
    parser.add_argument("index", type=int)
    arguments = parser.parse_args()

    prefix = f"spare_{arguments.region}_{arguments.index}_"
    connection = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s*")
    with open(arguments.def_in) as handle:
        lines = handle.read().splitlines(keepends=True)

    output = []
    removed_cells = removed_pins = removed_nets = 0
    position = 0
    while position < len(lines):
        line = lines[position]
        head = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
        if not head:
            output.append(line)
            position += 1
            continue
        section = head.group(1)
        end = position + 1
        while not lines[end].startswith(f"END {section}"):
            end += 1
        kept = []
        for entry in entries(lines[position + 1:end]):
            name = entry[0].split()[1]
            if section == "COMPONENTS":
                if name.startswith(prefix):
                    removed_cells += 1
                    continue
            else:
                text = "".join(entry)
                pins = len(connection.findall(text))
                if pins:
                    removed_pins += pins
                    text = connection.sub("", text)
                    if not re.search(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]):
                        removed_nets += 1
                        continue
                    entry = [text]
            kept.append("".join(entry))
        output.append(f"{section} {len(kept)} ;\n")
        output.extend(kept)
        output.append(lines[end])
        position = end + 1

    if not removed_cells:
        print(f"remove_island: no cell of island {arguments.region} {arguments.index} in {arguments.def_in}")
        return 1
    with open(arguments.def_out, "w") as handle:
        handle.writelines(output)
    print(f"remove_island: {arguments.region} {arguments.index} taken out, {removed_cells} cells, "
          f"{removed_pins} pins, {removed_nets} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
