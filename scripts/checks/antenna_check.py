#!/usr/bin/env python3
"""Stricter antenna check of a GDS with the kit's KLayout antenna deck."""

import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck counts a net as protected when a diode sits anywhere on it,
# even one that only a higher metal joins to the gate. The copy made here
# counts each layer's metal only while no diode is joined yet, and judges
# every net by the rule without a diode.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]

# The ratio that each cumulative rule judges, as the deck names it
LAYER_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
                "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
                "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def strict_deck(kit_deck, output):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise SystemExit(f"FAIL  antenna: the kit's deck has {count} places for {pattern!r}, expected 1")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        raise SystemExit("FAIL  antenna: no script_dir line in the kit's deck")
    output.write_text(text)


def read_markers(report):
    """Rule, its limit, the ratio it judged and the net's properties of each marker."""
    root = ElementTree.parse(report).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        limit = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        if name and limit:
            limits[name] = float(limit.group(1))
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    markers = []
    for item in items:
        rule = item.findtext("category", "").strip("'")
        properties = {}
        for value in item.iter("value"):
            match = re.match(r"\[#(\w+)\] float: (\S+)$", (value.text or "").strip())
            if match:
                properties[match.group(1)] = float(match.group(2))
        layer = re.match(r"Ant\.[bdef]_(\w+)$", rule)
        ratio = properties.get(LAYER_RATIOS.get(layer.group(1))) if layer else None
        markers.append((rule, limits.get(rule), ratio, tuple(sorted(properties.items()))))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-deck", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--allowance", type=float, default=1.10,
                        help="share of a rule's limit up to which a ratio may stand (220 for the metal rules' 200)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--judge-only", action="store_true", help="judge the report of an earlier run as it stands")
    args = parser.parse_args()

    name = f"antenna {args.top}"
    if not args.gds.is_file():
        print(f"FAIL  {name}: no GDS at {args.gds}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    deck = args.work / "strict.drc"
    report = args.work / f"{args.top}.lyrdb"
    log = args.work / f"{args.top}.klayout.log"
    if not args.judge_only:
        report.unlink(missing_ok=True)
        strict_deck(args.kit_deck, deck)
        with log.open("w") as output:
            run = subprocess.run([args.klayout, "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}",
                                  "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}",
                                  "-rd", f"threads={args.threads}"], stdout=output, stderr=subprocess.STDOUT)
        if run.returncode != 0 or not report.is_file():
            print(f"FAIL  {name}: the deck stopped (exit {run.returncode}), see {log}")
            return 1
    if not report.is_file() or not log.is_file():
        print(f"FAIL  {name}: no report or log of the deck in {args.work}")
        return 1
    if "Executing rule Ant.i" not in log.read_text():
        print(f"FAIL  {name}: the deck did not reach its last rule, see {log}")
        return 1

    try:
        markers = read_markers(report)
    except (ElementTree.ParseError, ValueError) as error:
        print(f"FAIL  {name}: cannot read {report}: {error}")
        return 1

    counts = {}
    for rule, limit, ratio, net in markers:
        counts[rule] = counts.get(rule, 0) + 1
    over = [(rule, ratio) for rule, limit, ratio, net in markers
            if ratio is None or limit is None or ratio > args.allowance * limit]
    standing = len(markers) - len(over)
    for rule, count in sorted(counts.items()):
        print(f"  {rule}: {count} markers")
    worst = sorted({ratio for rule, limit, ratio, net in markers if ratio is not None}, reverse=True)[:5]
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict}  {name}: {len(markers)} markers, {standing} within {args.allowance:g} times "
          f"their rule's limit, {len(over)} over it or without a ratio; worst ratios "
          f"{', '.join(f'{ratio:.1f}' for ratio in worst) or 'none'}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
