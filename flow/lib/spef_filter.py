#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list (one name a line)."""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets, encoding="utf-8") as f:
        dropped = {plain(line.strip()) for line in f if line.strip()}
    names = {}
    kept = skipped = 0
    skipping = False
    with open(args.spef, encoding="utf-8") as source, open(args.output, "w", encoding="utf-8") as out:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                skipping = plain(names.get(key, key)) in dropped
                if skipping:
                    skipped += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif section == "map" and line.strip() and not line.startswith("*"):
                section = None
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if section is None and kept == 0:
        sys.exit(f"spef_filter: no net in {args.spef}")
    print(f"spef_filter: {kept} nets kept, {skipped} left out")


if __name__ == "__main__":
    main()
