#!/usr/bin/env python3
"""Supply currents of a block against the LEF's DC current density, its static drop, and its power
against sign-off's on the workload."""

import argparse
import collections
import csv
import json
import os
import re
import sys

TOLERANCE = 0.01
BUCKET = 20.0
LEVEL = "?"


def fail(message):
    sys.exit(f"FAIL  em-check {LEVEL}: {message}")


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer, and the layers in LEF order."""
    with open(path, encoding="utf-8") as f:
        text = re.sub(r"#[^\n]*", "", f.read())
    order, kinds, limits = [], {}, {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if kind is None or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        kinds[name] = kind.group(1)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density is None:
            continue
        words = density.group(1).split()
        if len(words) != 1:
            fail(f"{path}: cannot read the DCCURRENTDENSITY of {name} ({density.group(1).strip()})")
        limits[name] = float(words[0])
    if not limits:
        fail(f"{path} has no DCCURRENTDENSITY")
    return order, kinds, limits


class Index:
    """Rectangles by layer in square buckets, for point and segment look-ups."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, layer, rect, item):
        x0, y0, x1, y1 = rect
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets[layer, i, j].append((rect, item))

    def covering(self, layer, xa, ya, xb, yb):
        for rect, item in self.buckets.get((layer, int(xa // BUCKET), int(ya // BUCKET)), ()):
            x0, y0, x1, y1 = rect
            if (x0 - TOLERANCE <= min(xa, xb) and max(xa, xb) <= x1 + TOLERANCE
                    and y0 - TOLERANCE <= min(ya, yb) and max(ya, yb) <= y1 + TOLERANCE):
                yield rect, item


def read_shapes(path):
    wires, vias = Index(), Index()
    arrays = []
    count = 0
    with open(path, encoding="utf-8") as f:
        for row in csv.DictReader(f):
            rect = tuple(float(row[k]) for k in ("x_min", "y_min", "x_max", "y_max"))
            if row["kind"] == "via":
                array = [row["layer"], int(row["cuts"]), 0.0]
                vias.add(row["layer"], rect, array)
                arrays.append(array)
            elif row["kind"] in ("wire", "pad", "pin"):
                wires.add(row["layer"], rect, None)
            else:
                fail(f"{path}: unknown shape kind {row['kind']}")
            count += 1
    if count == 0:
        fail(f"{path} holds no shapes")
    return wires, vias, arrays


def check_net(net, currents_path, shapes_path, order, kinds, limits):
    """Worst share of the limit by layer: {layer: (share, current mA, allowed mA)}."""
    wires, vias, arrays = read_shapes(shapes_path)
    worst = {}
    unmatched = collections.Counter()
    pieces = 0

    def judge(layer, current, allowed):
        share = current / allowed
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share, current, allowed)

    with open(currents_path, encoding="utf-8") as f:
        for row in csv.DictReader(f):
            pieces += 1
            layer_a, layer_b = row["Node0 Layer"], row["Node1 Layer"]
            xa, ya = float(row["Node0 X location"]), float(row["Node0 Y location"])
            xb, yb = float(row["Node1 X location"]), float(row["Node1 Y location"])
            current = abs(float(row["Current"])) * 1e3
            if layer_a != layer_b:
                low, high = sorted((order.index(layer_a), order.index(layer_b)))
                if high - low != 2 or kinds[order[low + 1]] != "CUT":
                    fail(f"{currents_path}: a piece joins {layer_a} and {layer_b}")
                cut = order[low + 1]
                found = next(vias.covering(cut, xa, ya, xa, ya), None)
                if found is None:
                    unmatched[cut] += 1
                    continue
                found[1][2] += current
                continue
            found = list(wires.covering(layer_a, xa, ya, xb, yb))
            if not found:
                unmatched[layer_a] += 1
                continue
            along_x = abs(xb - xa) >= abs(yb - ya)
            width = max((y1 - y0) if along_x else (x1 - x0) for (x0, y0, x1, y1), _ in found)
            if layer_a in limits:
                judge(layer_a, current, limits[layer_a] * width)

    # A via array's pieces share its current; each cut takes an equal part
    for cut, cuts, current in arrays:
        if current > 0.0 and cut in limits:
            judge(cut, current / cuts, limits[cut])
    if pieces == 0:
        fail(f"{currents_path} holds no currents")
    return worst, unmatched, pieces


def signoff_power(path):
    """The level's power on the workload in its sign-off run, in mW."""
    try:
        with open(path, encoding="utf-8") as f:
            power = float(json.load(f)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read power_mw from {path} ({error})")
    if power <= 0.0:
        fail(f"{path} gives a power_mw of {power}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--log", required=True, help="log of the power grid session")
    parser.add_argument("--dir", required=True, help="folder of its current and shape files")
    parser.add_argument("--signoff-report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--min-annotated", type=float, required=True,
                        help="share of the netlist's pins that must take an activity")
    parser.add_argument("--power-tolerance", type=float, required=True,
                        help="largest relative difference from sign-off's power")
    args = parser.parse_args()
    global LEVEL
    LEVEL = args.level

    for path in (args.lef, args.log):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    order, kinds, limits = read_limits(args.lef)
    reference = signoff_power(args.signoff_report)
    with open(args.log, encoding="utf-8") as f:
        log = f.read()
    activity = re.search(r"^RESULT activity names (\d+) pins (\d+) annotated (\d+)$", log, re.M)
    power = re.search(r"^RESULT power own_w (\S+) partitions (\d+) partition_w (\S+)$", log, re.M)
    drops = re.findall(r"^RESULT drop (\S+) percent (\S+) limit (\S+) grid_power_w (\S+)$", log, re.M)
    if activity is None:
        fail(f"{args.log} shows no activity read")
    if power is None or len(drops) != 2:
        fail(f"{args.log} has no power or not two drops; the session did not finish")

    failures = []
    pins, annotated = int(activity.group(2)), int(activity.group(3))
    if pins == 0 or annotated < args.min_annotated * pins:
        failures.append(f"{annotated} of {pins} pins took an activity, under {100 * args.min_annotated:.0f}%")
    own = float(power.group(1)) * 1e3
    partitions = int(power.group(2))
    total = own + float(power.group(3)) * 1e3
    difference = total / reference - 1.0
    if abs(difference) > args.power_tolerance:
        failures.append(f"power {total:.2f} mW against sign-off's {reference:.2f} mW ({100 * difference:+.1f}%), "
                        f"more than {100 * args.power_tolerance:.0f}% apart")

    worst_all = None
    print(f"{args.level}: worst current of each layer against the LEF's limit")
    print(f"{'net':4} {'layer':10} {'current mA':>11} {'allowed mA':>11} {'share':>7}")
    for net, percent, limit, _ in drops:
        if float(percent) > float(limit):
            failures.append(f"{net} drop {percent}% over {limit}%")
        worst, unmatched, pieces = check_net(net, os.path.join(args.dir, f"currents.{net}.csv"),
                                             os.path.join(args.dir, f"shapes.{net}.csv"), order, kinds, limits)
        if unmatched:
            failures.append(f"{net}: {sum(unmatched.values())} of {pieces} pieces on no shape "
                            f"({', '.join(f'{k} {v}' for k, v in sorted(unmatched.items()))})")
        for layer in order:
            if layer in worst:
                share, current, allowed = worst[layer]
                print(f"{net:4} {layer:10} {current:11.4f} {allowed:11.4f} {100 * share:6.1f}%")
                if share > 1.0:
                    failures.append(f"{net} {layer} at {100 * share:.0f}% of its limit")
                if worst_all is None or share > worst_all[0]:
                    worst_all = (share, net, layer)
    if worst_all is None:
        failures.append("no piece was judged")

    text = f"power {own:.1f} mW"
    if partitions:
        text += f" and {partitions} partitions {float(power.group(3)) * 1e3:.1f} mW"
    text += f" (sign-off {reference:.2f} mW, {100 * difference:+.1f}%), activity on {annotated} of {pins} pins"
    text += ", drop " + " ".join(f"{net} {percent}%" for net, percent, _, _ in drops) + f" (limit {drops[0][2]}%)"
    if worst_all:
        text += f", worst current {100 * worst_all[0]:.1f}% of the limit ({worst_all[1]} {worst_all[2]})"
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  em-check {args.level}: {text}" + (f": {'; '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
