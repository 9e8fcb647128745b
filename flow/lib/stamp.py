#!/usr/bin/env python3
"""Run a flow step only when the content of its inputs has changed.

The stamp file holds a hash of the inputs' content, the given settings and the
command. Make calls this whenever an input looks newer, which is every time on
a fresh checkout; the step itself runs only if the hash differs from the one
in the stamp or an output is missing.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(files, settings, command):
    h = hashlib.sha256()
    for path in files:
        h.update(path.encode() + b"\0")
        try:
            with open(path, "rb") as f:
                for block in iter(lambda: f.read(1 << 20), b""):
                    h.update(block)
        except OSError as error:
            sys.exit(f"stamp: cannot read input {path}: {error.strerror}")
        h.update(b"\0")
    for item in settings + ["--"] + command:
        h.update(item.encode() + b"\0")
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log")
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stamp: no command given after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stamp: no command given after --")

    key = digest(sorted(set(args.inputs)), args.settings, command)
    try:
        with open(args.stamp, encoding="utf-8") as f:
            old = f.read().strip()
    except OSError:
        old = ""
    if old == key and all(os.path.exists(p) for p in args.outputs):
        os.utime(args.stamp)
        print(f"stamp: {os.path.basename(args.stamp)} is up to date")
        return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    if args.log:
        os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
        with open(args.log, "w", encoding="utf-8") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    if result.returncode != 0:
        where = f", see {args.log}" if args.log else ""
        print(f"stamp: {' '.join(command[:2])} failed with {result.returncode}{where}", file=sys.stderr)
        return result.returncode
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        print(f"stamp: step left no {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.stamp + ".tmp", "w", encoding="utf-8") as f:
        f.write(key + "\n")
    os.replace(args.stamp + ".tmp", args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
