#!/usr/bin/env python3
"""Design descriptions of the 170 MHz grade, generated from the 155 MHz ones.

design_170.json and designs/ldc_cam_170.json equal design.json and
designs/ldc_cam.json except for core_clk's period and target, 5.88 ns, so
that sign-off runs the bench and its power workload at the grade (plan,
Speed grades). Without --check the files are written; with it, the script
fails if a committed file differs from what it would write.
"""
import argparse
import json
import sys

GRADE_PERIOD_NS = 5.88
PAIRS = [("design.json", "design_170.json"),
         ("designs/ldc_cam.json", "designs/ldc_cam_170.json")]


def grade(source):
    with open(source) as handle:
        design = json.load(handle)
    clocks = [c for c in design["clocks"] if c["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit(f"grade_designs: {source} has {len(clocks)} core_clk entries, not 1")
    clocks[0]["period_ns"] = GRADE_PERIOD_NS
    clocks[0]["target_ns"] = GRADE_PERIOD_NS
    return json.dumps(design, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare, do not write")
    args = parser.parse_args()
    stale = []
    for source, target in PAIRS:
        text = grade(source)
        if args.check:
            try:
                with open(target) as handle:
                    committed = handle.read()
            except OSError as error:
                print(f"FAIL  grade-designs: {target}: {error}")
                stale.append(target)
                continue
            if committed != text:
                print(f"FAIL  grade-designs: {target} differs from {source} with core_clk at {GRADE_PERIOD_NS} ns")
                stale.append(target)
            else:
                print(f"PASS  grade-designs: {target} is {source} with core_clk at {GRADE_PERIOD_NS} ns")
        else:
            with open(target, "w") as handle:
                handle.write(text)
            print(f"grade-designs: wrote {target} from {source}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
