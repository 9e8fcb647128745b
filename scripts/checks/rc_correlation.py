#!/usr/bin/env python3
"""Estimated wire R and C of a routed block against its extraction, layer by layer."""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "lib"))
from rcfit import read_def, read_tech, spef_totals  # noqa: E402

COLUMNS = ("C layer_rc", "R layer_rc", "C wire_rc", "R wire_rc")
LEVEL = "?"


def fail(message):
    sys.exit(f"FAIL  rc-correlation {LEVEL}: {message}")


def print_row(name, ratios, note=""):
    medians = [statistics.median(row[k] for row in ratios) for k in range(len(COLUMNS))]
    print(f"{name:10} {len(ratios):6d} " + " ".join(f"{m:{len(c)}.3f}" for m, c in zip(medians, COLUMNS)) + note)
    return medians


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--min-nets", type=int, default=30)
    parser.add_argument("--c-limit", type=float, default=8.0)
    parser.add_argument("--r-limit", type=float, default=12.0)
    args = parser.parse_args()
    global LEVEL
    LEVEL = args.level

    for path in (args.tech, args.def_file, args.spef):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    try:
        tech = read_tech(args.tech)
        layers = list(tech["rc"])
        nets = read_def(args.def_file, layers)
    except ValueError as error:
        fail(str(error))
    extracted = spef_totals(args.spef)

    rows = {}
    missing = 0
    for name, (kind, lengths, vias) in nets.items():
        total = sum(lengths.values())
        if total <= args.min_length:
            continue
        if name not in extracted:
            missing += 1
            continue
        capacitance, resistance = extracted[name]
        if capacitance <= 0 or resistance <= 0:
            fail(f"net {name} has no extracted R or C")
        layer_c = sum(lengths[l] * tech["rc"][l][1] for l in layers)
        layer_r = sum(lengths[l] * tech["rc"][l][0] for l in layers)
        for cut, count in vias.items():
            if cut not in tech["via_r"]:
                fail(f"the set-up has no resistance for {cut}")
            layer_r += count * tech["via_r"][cut]
        wire_r, wire_c = tech["wire_rc"][kind]
        dominant = max(layers, key=lambda l: lengths[l])
        rows.setdefault(dominant, []).append((layer_c / capacitance, layer_r / resistance,
                                              total * wire_c / capacitance, total * wire_r / resistance, kind))
    if missing:
        fail(f"{missing} routed nets over {args.min_length:g} um are missing from {args.spef}")
    if not rows:
        fail(f"no net is longer than {args.min_length:g} um")

    print(f"{args.level}: nets over {args.min_length:g} um by the layer that carries most of each, "
          "median of estimate / extraction")
    print(f"{'layer':10} {'nets':>6} " + " ".join(COLUMNS))
    failures = []
    checked = 0
    everything = []
    for layer in layers:
        if layer not in rows:
            continue
        everything += rows[layer]
        judged = len(rows[layer]) >= args.min_nets
        medians = print_row(layer, rows[layer], "" if judged else f"  fewer than {args.min_nets}, not judged")
        if judged:
            checked += 1
            if abs(medians[0] - 1) * 100 > args.c_limit:
                failures.append(f"{layer} layer_rc C {100 * (medians[0] - 1):+.1f}%")
            if abs(medians[1] - 1) * 100 > args.r_limit:
                failures.append(f"{layer} layer_rc R {100 * (medians[1] - 1):+.1f}%")
    # The placement estimate has one value for every layer, so it is judged on
    # all signal nets together. The estimator prices clock nets by the layers
    # that they will take, so their set_wire_rc -clock value is never used.
    overall = print_row("all", everything)
    signal = [row for row in everything if row[4] == "signal"]
    if not signal:
        fail(f"no signal net is longer than {args.min_length:g} um")
    overall[2:4] = print_row("signal", signal, "  judged for the placement estimate")[2:4]
    if abs(overall[2] - 1) * 100 > args.c_limit:
        failures.append(f"wire_rc C {100 * (overall[2] - 1):+.1f}%")
    if abs(overall[3] - 1) * 100 > args.r_limit:
        failures.append(f"wire_rc R {100 * (overall[3] - 1):+.1f}%")
    if checked == 0:
        failures.append(f"no layer has {args.min_nets} nets")

    verdict = "FAIL" if failures else "PASS"
    detail = ", ".join(failures) if failures else \
        f"{checked} layers within C {args.c_limit:g}% and R {args.r_limit:g}%, wire_rc C {overall[2]:.3f} R {overall[3]:.3f}"
    print(f"{verdict}  rc-correlation {args.level}: {len(everything)} nets ({len(signal)} signal), {detail}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
