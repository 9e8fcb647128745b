#!/usr/bin/env python3
"""Fit per-layer wire R and C to an extraction of a routed block.

Reads the routed DEF and the SPEF that the flow's extraction wrote, sums each
net's routed length by layer, and solves for the R and C per um of each layer
that best give the extracted totals. The result is a Tcl file of the same
keys as the technology set-up, for techgen.py --fit.
"""

import argparse
import re
import sys

import numpy


def def_lengths(path, layers):
    """Routed length (um) per layer and via count of each regular net."""
    text = open(path, encoding="utf-8").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit(f"rcfit: {path} has no NETS section")
    body = text[start:text.find("\nEND NETS", start)]
    nets = {}
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        lengths = dict.fromkeys(layers, 0.0)
        vias = 0
        layer = None
        last = None
        i = 2
        while i < len(words):
            word = words[i]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[i + 1] if i + 1 < len(words) else None
                last = None
                i += 2
                continue
            if word == "(" and layer is not None:
                j = words.index(")", i)
                point = words[i + 1:j]
                if len(point) >= 2:
                    x = last[0] if point[0] == "*" else int(point[0])
                    y = last[1] if point[1] == "*" else int(point[1])
                    if last is not None and layer in lengths:
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                i = j + 1
                continue
            if word == "RECT":
                i = words.index(")", i) + 1
                continue
            if layer is not None and last is not None and word not in ("+", "SHAPE") and not word.isupper():
                vias += 1
            i += 1
        if any(lengths.values()):
            nets[name] = (lengths, vias)
    return nets


def spef_totals(path):
    """Total capacitance (pF) and summed resistance (kohm) of each net."""
    cap_scale = {"PF": 1.0, "FF": 1e-3}
    res_scale = {"OHM": 1e-3, "KOHM": 1.0}
    names, totals = {}, {}
    c_unit, r_unit = 1.0, 1e-3
    net, section = None, None
    with open(path, encoding="utf-8") as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_unit = float(words[1]) * cap_scale[words[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(words[1]) * res_scale[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                section = None
                net = names.get(words[1], words[1].replace("\\", ""))
                totals[net] = [float(words[2]) * c_unit, 0.0]
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "res" and net is not None and len(words) >= 4:
                totals[net][1] += float(words[3]) * r_unit
    if not totals:
        sys.exit(f"rcfit: {path} has no nets")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lengths = def_lengths(args.def_file, args.layers)
    totals = spef_totals(args.spef)
    common = sorted(set(lengths) & set(totals))
    if len(common) < 10 * len(args.layers):
        sys.exit(f"rcfit: only {len(common)} nets both routed and extracted")

    rows = numpy.array([[lengths[n][0][l] for l in args.layers] for n in common])
    vias = numpy.array([lengths[n][1] for n in common], dtype=float)
    caps = numpy.array([totals[n][0] for n in common])
    ress = numpy.array([totals[n][1] for n in common])
    used = [i for i, l in enumerate(args.layers) if rows[:, i].sum() > 0]
    fit_c, *_ = numpy.linalg.lstsq(rows[:, used], caps, rcond=None)
    fit_r, *_ = numpy.linalg.lstsq(numpy.column_stack([rows[:, used], vias]), ress, rcond=None)
    if (fit_c <= 0).any() or (fit_r[:-1] <= 0).any():
        sys.exit("rcfit: a layer came out with R or C of zero or less; the sample is too small")
    total_length = rows.sum()

    lines = [
        f"# Generated by flow/lib/rcfit.py --def {args.def_file} --spef {args.spef} --output {args.output}",
        f"# {len(common)} nets, {total_length:.0f} um of routed wire",
    ]
    for k, i in enumerate(used):
        share = rows[:, i].sum() / total_length
        lines.append(f"set fit(rc,{args.layers[i]}) {{{fit_r[k]:.4e} {fit_c[k]:.4e}}}  ;# {100 * share:.1f}% of the wire")
    lines.append(f"set fit(wire_rc,signal) {{{ress.sum() / total_length:.4e} {caps.sum() / total_length:.4e}}}")
    predicted = rows[:, used] @ fit_c
    spread = numpy.abs(predicted - caps) / numpy.maximum(caps, 1e-6)
    lines.append(f"# median relative error of net capacitance {100 * numpy.median(spread):.1f}%")
    with open(args.output, "w", encoding="utf-8") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
