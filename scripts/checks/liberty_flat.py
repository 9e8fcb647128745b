#!/usr/bin/env python3
"""Boundary slack of the top with the partition as its Liberty model, against flat timing."""

import argparse
import sys
from collections import defaultdict

CHECKS = ("setup", "hold")


class TableError(Exception):
    pass


def read_table(folder, mode, corner, view):
    """Rows of one session as {(class, check, pin): (slack or None, endpoint)}."""
    path = f"{folder}/{mode}.{corner}.{view}.table"
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    title = f"# liberty-flat view {view} mode {mode} corner {corner}"
    if not lines or lines[0] != title:
        raise TableError(f"{path} does not begin with '{title}'")
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[1] not in CHECKS:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        group, check, pin, slack, endpoint, _ = fields
        if slack == "none":
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                raise TableError(f"{path}:{number}: slack '{slack}' is no number")
        key = (group, check, pin)
        if key in rows:
            raise TableError(f"{path}:{number}: {group} {check} {pin} twice")
        rows[key] = (value, endpoint)
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bound", type=float, required=True,
                        help="largest allowed model-minus-flat slack in ns")
    parser.add_argument("--dir", required=True, help="folder of the tables MODE.CORNER.VIEW.table")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    differences = defaultdict(list)
    paired = 0
    unconstrained = 0
    for mode in args.modes:
        for corner in args.corners:
            try:
                model = read_table(args.dir, mode, corner, "model")
                flat = read_table(args.dir, mode, corner, "flat")
            except TableError as error:
                faults.append(str(error))
                continue

            # Every pin must have a partner, and a path in both views or in neither
            for key in sorted(set(model) | set(flat)):
                group, check, pin = key
                if key not in model or key not in flat:
                    missing = "model" if key not in model else "flat"
                    faults.append(f"{mode} {corner} {group} {check} {pin}: no row with the {missing}")
                    continue
                model_slack, _ = model[key]
                flat_slack, endpoint = flat[key]
                if model_slack is None and flat_slack is None:
                    unconstrained += 1
                    continue
                if model_slack is None or flat_slack is None:
                    missing = "model" if model_slack is None else "flat"
                    faults.append(f"{mode} {corner} {group} {check} {pin}: no path with the {missing}")
                    continue
                paired += 1
                differences[(mode, corner, group, check)].append((model_slack - flat_slack, pin, endpoint))

    if differences:
        header = ("mode", "corner", "class", "check", "pins", "largest", "side", "at pin", "smallest")
        table = []
        for (mode, corner, group, check), values in sorted(differences.items()):
            largest, pin, _ = max(values)
            smallest = min(values)[0]
            side = "optimistic" if largest > 0 else "pessimistic" if largest < 0 else "equal"
            table.append((mode, corner, group, check, str(len(values)), f"{largest:+.4f}", side, pin,
                          f"{smallest:+.4f}"))
        widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
        for row in [header] + table:
            print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        print("Differences are model minus flat slack in ns, and positive where the model is optimistic.")

    worst = None
    for (mode, corner, group, check), values in differences.items():
        for difference, pin, endpoint in values:
            if worst is None or difference > worst[0]:
                worst = (difference, f"{mode} {corner} {group} {check} {pin} (flat endpoint {endpoint})")
            if difference > args.bound:
                faults.append(f"{mode} {corner} {group} {check} {pin}: model {difference:+.4f} ns against flat")

    if worst is None and not faults:
        faults.append("no pin has a path in both views")
    for fault in faults[:20]:
        print(fault)
    if len(faults) > 20:
        print(f"... and {len(faults) - 20} more")
    if worst is None:
        summary = "no pin compared"
    else:
        summary = (f"largest difference {worst[0]:+.4f} ns (bound {args.bound:.3f} ns) at {worst[1]}, "
                   f"{paired} comparisons, {unconstrained} pin checks without a path in either view")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  liberty-flat ldc_cam: {summary}, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
