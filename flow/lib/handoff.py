#!/usr/bin/env python3
"""Copy a block's views into its hand-off folder and list their sha256 sums."""

import argparse
import hashlib
import os
import shutil
import sys

SUMS = "SHA256SUMS"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("files", nargs="+", help="SOURCE=NAME")
    args = parser.parse_args()

    pairs = []
    for item in args.files:
        source, _, name = item.rpartition("=")
        if not source or not name or "/" in name or name == SUMS:
            sys.exit(f"handoff: cannot read '{item}' as SOURCE=NAME")
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            sys.exit(f"handoff: {source} is missing or empty")
        pairs.append((source, name))
    names = [name for _, name in pairs]
    if len(set(names)) != len(names):
        sys.exit("handoff: two files under one name")

    os.makedirs(args.dir, exist_ok=True)
    for entry in os.listdir(args.dir):
        path = os.path.join(args.dir, entry)
        if entry not in names and entry != SUMS and os.path.isfile(path):
            os.remove(path)

    lines = []
    total = 0
    for source, name in pairs:
        target = os.path.join(args.dir, name)
        shutil.copyfile(source, target + ".tmp")
        os.replace(target + ".tmp", target)
        lines.append(f"{sha256(target)}  {name}")
        total += os.path.getsize(target)
    with open(os.path.join(args.dir, SUMS + ".tmp"), "w", encoding="utf-8") as f:
        f.write("\n".join(lines) + "\n")
    os.replace(os.path.join(args.dir, SUMS + ".tmp"), os.path.join(args.dir, SUMS))
    print(f"FLOW handoff {args.dir}: {len(pairs)} files, {total / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
