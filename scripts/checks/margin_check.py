#!/usr/bin/env python3
"""Extracted setup slack of a block against the estimates of its placement and clock tree stages."""

import argparse
import re
import sys

PATTERN = re.compile(r"^RESULT slack (\S+) setup_ns (\S+) tns_ns (\S+) margin_ns (\S+)$", re.M)
LEVEL = "?"


def read(path):
    try:
        with open(path, encoding="utf-8") as f:
            found = PATTERN.findall(f.read())
    except OSError as error:
        sys.exit(f"FAIL  margin-check {LEVEL}: cannot read {path}: {error.strerror}")
    if len(found) != 1:
        sys.exit(f"FAIL  margin-check {LEVEL}: {path} holds no slack, so its session did not finish")
    stage, setup, _, margin = found[0]
    return stage, float(setup), float(margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--extracted", required=True, help="log of the session on the extraction")
    parser.add_argument("estimates", nargs="+", help="logs of the sessions on the stages' estimates")
    args = parser.parse_args()
    global LEVEL
    LEVEL = args.level

    _, extracted, _ = read(args.extracted)
    failures = []
    parts = []
    for path in args.estimates:
        stage, estimate, margin = read(path)
        gap = extracted - estimate
        ok = abs(gap) <= margin
        print(f"{args.level} {stage:8} estimate {estimate:7.3f} ns, extracted {extracted:7.3f} ns, "
              f"gap {gap:+.3f} ns, margin {margin:.3f} ns: {'within' if ok else 'outside'}")
        parts.append(f"{stage} {gap:+.3f}/{margin:.2f}")
        if not ok:
            failures.append(stage)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  margin-check {args.level}: extracted WNS {extracted:.3f} ns, gap/margin {', '.join(parts)} ns"
          + (f", outside at {' and '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
