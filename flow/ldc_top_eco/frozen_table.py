#!/usr/bin/env python3
"""Write the sign-off [frozen] table of the ECO from the ECO stage's report."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the ECO stage's report (reports/8_eco.eco.rpt)")
    parser.add_argument("start", help="the start's DEF, as sign-off reads it")
    parser.add_argument("output")
    args = parser.parse_args()

    removed = []
    moved = []
    with open(args.report, encoding="utf-8") as f:
        for line in f:
            words = line.split()
            if words and words[0] == "removed":
                removed.append(words[1].replace("\\", ""))
            elif words and words[0] in ("moved", "resized"):
                moved.append(words[1])
    if not removed:
        sys.exit(f"frozen_table: no removed cell in {args.report}")
    if moved:
        sys.exit(f"frozen_table: start cells moved or resized in {args.report}: {moved[:5]}")

    lines = [
        "# Written by make eco-frozen (flow/ldc_top_eco/frozen_table.py) from the",
        "# ECO stage's report: rerun it after a change of the ECO, and commit the result.",
        "",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["pins", "pin_order", "outline", "placement"]',
        "except = [",
    ]
    lines += [f'  "{name}",' for name in sorted(removed)]
    lines += [
        "]",
        'reason = "Release 1.2 is a functional ECO on the routed release 1.1 top. The exceptions are the '
        f'{len(removed)} start cells that the ECO removed: gates, buffers and hold delay cells of the old '
        'odd-beat, store write-data, response and interrupt cones, which no longer reached a load once '
        'those pins took their new cones. New cells are not start cells, and no start cell may move or '
        'change size."',
    ]
    with open(args.output, "w", encoding="utf-8") as f:
        f.write("\n".join(lines) + "\n")
    print(f"frozen_table: {len(removed)} removed cells listed in {args.output}")


if __name__ == "__main__":
    main()
