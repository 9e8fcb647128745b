#!/usr/bin/env python3
"""Fit wire R and C per layer, and the placement estimate, to extractions of routed blocks.

Takes the nets over a minimum length of one or more routes (--def and --spef
in pairs, pooled), sums each one's routed length by layer
and its vias by cut, and scales the set-up's R and C of each layer until the
median estimate of the nets that the layer carries most of equals their
extraction. Via R stays the kit's. With --layers only the layers named are
fitted, and every other layer and the placement estimate keep the set-up's
values. The result is a Tcl file for techgen.py --fit.
"""

import argparse
import re
import sys

import numpy


CUT_PATTERN = re.compile(r"^(TopVia[12]|Via[1-4])", re.IGNORECASE)


def read_tech(path):
    """Per-layer and per-via R (kohm/um, kohm) and C (pF/um) of the flow's estimates."""
    tech = {"rc": {}, "via_r": {}, "wire_rc": {}}
    pattern = re.compile(r"^set tech\((rc|via_r|wire_rc),(\w+)\)\s+\{?([^}]*)\}?\s*$")
    with open(path, encoding="utf-8") as f:
        for line in f:
            match = pattern.match(line.strip())
            if match:
                kind, name, values = match.groups()
                numbers = [float(word) for word in values.split()]
                tech[kind][name] = numbers[0] if kind == "via_r" else numbers
    for kind in ("rc", "wire_rc"):
        if not tech[kind]:
            raise ValueError(f"{path} sets no tech({kind},...)")
    return tech


def read_def(path, layers):
    """Routed length (um) per layer and via count per cut layer of each net."""
    with open(path, encoding="utf-8") as f:
        text = f.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    if not match or start < 0:
        raise ValueError(f"{path} has no units or no NETS section")
    units = int(match.group(1))
    body = text[start:text.find("\nEND NETS", start)]
    nets = {}
    for statement in body.split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        kind = "signal"
        if "USE" in words:
            use = words[words.index("USE") + 1]
            if use in ("POWER", "GROUND"):
                continue
            kind = "clock" if use == "CLOCK" else "signal"
        lengths = dict.fromkeys(layers, 0.0)
        vias = {}
        layer = None
        last = None
        i = 2
        while i < len(words):
            word = words[i]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[i + 1]
                if layer not in lengths:
                    raise ValueError(f"net {name} has wire on {layer}, which is no routing layer of the set-up")
                last = None
                i += 2
                continue
            if word == "(" and layer is not None:
                j = words.index(")", i)
                point = words[i + 1:j]
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                i = j + 1
                continue
            if word == "RECT":
                i = words.index(")", i) + 1
                continue
            if word == "TAPER":
                i += 1
                continue
            if word in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
                i += 2
                continue
            if layer is not None and last is not None and word != "+":
                cut = CUT_PATTERN.match(word)
                if cut is None:
                    raise ValueError(f"net {name}: cannot tell the cut layer of via {word}")
                cut_name = cut.group(1)
                cut_name = cut_name[0].upper() + cut_name[1:].lower() if cut_name.lower().startswith("via") else \
                    "TopVia" + cut_name[-1]
                vias[cut_name] = vias.get(cut_name, 0) + 1
                i += 1
                continue
            if layer is not None and word not in ("+", "USE", "SIGNAL", "CLOCK"):
                raise ValueError(f"net {name}: cannot read '{word}'")
            i += 1
        if sum(lengths.values()) > 0:
            nets[name] = (kind, lengths, vias)
    if not nets:
        raise ValueError(f"{path} has no routed nets")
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


def refine(values, lengths, fixed, extracted, dominant, min_nets, fitted):
    """Scale each fitted layer's value so that the median estimate of the
    long nets it carries most of equals their extraction; a few rounds settle
    the interplay between layers."""
    for _ in range(8):
        for layer in fitted:
            ratios = [(sum(lengths[n][l] * values[l] for l in values) + fixed[n]) / extracted[n]
                      for n in dominant.get(layer, [])]
            if len(ratios) >= min_nets:
                values[layer] /= numpy.median(ratios)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_files", action="append", required=True)
    parser.add_argument("--spef", dest="spef_files", action="append", required=True)
    parser.add_argument("--tech", required=True, help="the set-up the block was built with")
    parser.add_argument("--min-length", type=float, default=100.0,
                        help="nets longer than this (um) are fitted")
    parser.add_argument("--min-nets", type=int, default=30)
    parser.add_argument("--layers", nargs="+", help="fit these layers alone")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if len(args.def_files) != len(args.spef_files):
        sys.exit("rcfit: give --def and --spef in pairs")

    # Nets of several routes are pooled under the route's number
    nets = {}
    totals = {}
    try:
        tech = read_tech(args.tech)
        layers = list(tech["rc"])
        for route, (def_file, spef_file) in enumerate(zip(args.def_files, args.spef_files)):
            nets.update({(route, name): value for name, value in read_def(def_file, layers).items()})
            totals.update({(route, name): value for name, value in spef_totals(spef_file).items()})
    except ValueError as error:
        sys.exit(f"rcfit: {error}")
    common = sorted(n for n in set(nets) & set(totals) if sum(nets[n][1].values()) > args.min_length)
    if len(common) < args.min_nets:
        sys.exit(f"rcfit: only {len(common)} nets over {args.min_length:g} um both routed and extracted")

    lengths = {n: nets[n][1] for n in common}
    caps = {n: totals[n][0] for n in common}
    ress = {n: totals[n][1] for n in common}
    via_r = {}
    for n in common:
        for cut, count in nets[n][2].items():
            if cut not in tech["via_r"]:
                sys.exit(f"rcfit: the set-up has no resistance for {cut}")
        via_r[n] = sum(count * tech["via_r"][cut] for cut, count in nets[n][2].items())
    dominant = {}
    for n in common:
        dominant.setdefault(max(layers, key=lambda l: lengths[n][l]), []).append(n)

    # C and R per layer start from the set-up and are scaled on the long nets
    # that each layer carries most of, as the correlation check judges them
    fitted = args.layers or layers
    unknown = sorted(set(fitted) - set(layers))
    if unknown:
        sys.exit(f"rcfit: the set-up has no layer {', '.join(unknown)}")
    zero = dict.fromkeys(common, 0.0)
    fit_c = refine({l: tech["rc"][l][1] for l in layers}, lengths, zero, caps, dominant, args.min_nets, fitted)
    fit_r = refine({l: tech["rc"][l][0] for l in layers}, lengths, via_r, ress, dominant, args.min_nets, fitted)

    lines = [
        "# Generated by flow/lib/rcfit.py "
        + " ".join(f"--def {d} --spef {p}" for d, p in zip(args.def_files, args.spef_files))
        + (f" --layers {' '.join(args.layers)}" if args.layers else "")
        + f" --tech {args.tech} --output {args.output}",
        f"# {len(common)} nets over {args.min_length:g} um in {len(args.def_files)} route(s)",
    ]
    for layer in layers:
        count = len(dominant.get(layer, []))
        if layer not in fitted:
            note = "set-up value kept, not fitted"
        elif count >= args.min_nets:
            note = f"{count} nets"
        else:
            note = f"{count} nets, set-up value kept"
        lines.append(f"set fit(rc,{layer}) {{{fit_r[layer]:.4e} {fit_c[layer]:.4e}}}  ;# {note}")

    # The placement estimate has one R and C per um for all layers and no
    # vias, so it takes the median over the long nets
    if args.layers:
        wire_r, wire_c = tech["wire_rc"]["signal"]
        note = "  ;# set-up value kept, not fitted"
    else:
        total = {n: sum(lengths[n].values()) for n in common}
        wire_r = numpy.median([ress[n] / total[n] for n in common])
        wire_c = numpy.median([caps[n] / total[n] for n in common])
        note = ""
    lines.append(f"set fit(wire_rc,signal) {{{wire_r:.4e} {wire_c:.4e}}}{note}")
    with open(args.output, "w", encoding="utf-8") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
