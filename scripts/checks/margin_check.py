#!/usr/bin/env python3
"""Extracted setup slack of a block against the estimates of its placement and clock tree stages."""

import argparse
import re
import sys

PATTERN = re.compile(r"^RESULT slack (\S+) setup_ns (\S+) tns_ns (\S+) margin_ns (\S+)$", re.M)
LEVEL = "?"

# Repair stops on the move that takes the worst slack past its aim, and on
# release 1.6's top one move of the placement repair gained about 0.01 ns. A
# stage estimate up to two such moves above its margin still counts as bound.
REPAIR_TOLERANCE = 0.02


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


def judge(estimate, extracted, margin, tolerance):
    """The rule that applies to a stage, its description and whether the extraction meets it."""
    limit = f"{margin + tolerance:.3f} ns (margin + {tolerance:.3f})"
    if estimate <= margin + tolerance:
        ok = 0.0 <= extracted <= 2 * margin
        return "bound", f"repair bound: estimate at most {limit}, extracted WNS 0.000 to {2 * margin:.3f} ns", ok
    ok = abs(extracted - estimate) <= margin
    return "gap", f"gap: estimate above {limit}, |extracted - estimate| up to {margin:.3f} ns", ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--extracted", required=True, help="log of the session on the extraction")
    parser.add_argument("--repair-tolerance", type=float, default=REPAIR_TOLERANCE,
                        help="ns above its margin at which a stage estimate still counts as repair bound")
    parser.add_argument("estimates", nargs="+", help="logs of the sessions on the stages' estimates")
    args = parser.parse_args()
    global LEVEL
    LEVEL = args.level

    _, extracted, _ = read(args.extracted)
    failures = []
    bound = []
    parts = []
    for path in args.estimates:
        stage, estimate, margin = read(path)
        gap = extracted - estimate
        rule, description, ok = judge(estimate, extracted, margin, args.repair_tolerance)
        print(f"{args.level} {stage:8} estimate {estimate:7.3f} ns, extracted {extracted:7.3f} ns, "
              f"gap {gap:+.3f} ns, margin {margin:.3f} ns: {'within' if ok else 'outside'}")
        print(f"{args.level} {stage:8} rule {description}")
        parts.append(f"{stage} {gap:+.3f}/{margin:.2f}")
        if rule == "bound":
            bound.append(stage)
        if not ok:
            failures.append(stage)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  margin-check {args.level}: extracted WNS {extracted:.3f} ns, gap/margin {', '.join(parts)} ns"
          + (f", repair bound at {' and '.join(bound)}" if bound else "")
          + (f", outside at {' and '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
