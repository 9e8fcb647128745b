#!/usr/bin/env python3
"""Copy a partition's abstract with its TopMetal1 obstruction left out."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="TopMetal1")
    args = parser.parse_args()

    with open(args.source, encoding="utf-8") as f:
        lines = f.read().splitlines()
    # The abstract writer can merge the TopMetal1 straps into one obstruction
    # over the whole block, which keeps the top's wires off the layer that
    # crosses the partitions. The straps stay, as the supply pins.
    kept = []
    in_obs = False
    skipping = False
    dropped = 0
    pins_on_layer = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["LAYER", args.layer] and not in_obs:
            pins_on_layer += 1
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
            skipping = False
        elif in_obs and words[:1] == ["LAYER"]:
            skipping = words[1] == args.layer
        if skipping:
            dropped += words[:1] == ["RECT"]
            continue
        kept.append(line)
    if pins_on_layer == 0:
        sys.exit(f"open_tm1: {args.source} has no pin on {args.layer}, so its straps would go unseen")
    with open(args.target, "w", encoding="utf-8") as f:
        f.write(f"# Copy of {args.source} without its {args.layer} obstruction, "
                "written by flow/ldc_top/open_tm1.py\n")
        f.write("\n".join(kept) + "\n")
    print(f"open_tm1: {dropped} {args.layer} obstruction rectangles left out, "
          f"{pins_on_layer} pins on the layer kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
