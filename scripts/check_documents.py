#!/usr/bin/env python3
"""Fail on a document of the checkout (build/ aside) that names an absolute folder, which exists on one machine only."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUFFIXES = {".rst", ".md", ".txt", ".csv"}

# a path from the root with at least two parts (/var/cache), not a ratio, a URL or R/W
ABSOLUTE = re.compile(r"(?<![\w.~:/\\-])/[A-Za-z0-9_.+-]+/[A-Za-z0-9_.+/-]*")


def documents(paths):
    if paths:
        return [Path(path) for path in paths]
    found = []
    for path in sorted(ROOT.rglob("*")):
        parts = path.relative_to(ROOT).parts
        if parts[0] == "build" or any(part.startswith(".") for part in parts):
            continue
        if path.suffix in SUFFIXES and path.is_file():
            found.append(path)
    if not found:
        raise RuntimeError(f"no document under {ROOT}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="*", help="documents to read instead of those of the checkout")
    args = parser.parse_args()

    try:
        files = documents(args.paths)
    except (OSError, RuntimeError) as error:
        print(f"documents: FAIL (cannot list the documents: {error})")
        return 1

    found = 0
    for path in files:
        try:
            text = path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            print(f"documents: FAIL (cannot read {path}: {error})")
            return 1
        for number, line in enumerate(text.splitlines(), 1):
            for match in ABSOLUTE.finditer(line):
                name = path.relative_to(ROOT) if path.is_absolute() and ROOT in path.parents else path
                print(f"{name}:{number}: absolute folder {match.group(0)}")
                found += 1
    if found:
        print(f"documents: FAIL ({found} absolute folders in {len(files)} documents; name files relative to the checkout)")
        return 1
    print(f"documents: PASS ({len(files)} documents, no absolute folder)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
