#!/usr/bin/env python3
"""Write the flow's technology set-up for ihp-sg13g2 from the installed kit."""

import argparse
import hashlib
import os
import re
import sys

KIT = "ihp-sg13g2"
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
# The SRAMs are characterised at -55 C for the fast corner.
MACRO_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}

# Cells that the kit offers but the flow must not pick by itself. Instantiated
# clock gates stay where the RTL puts them.
REMOVED = {
    "sg13g2_sighold": "bus keeper, no logic function",
    "sg13g2_lgcp_1": "clock gates come from the RTL only",
    "sg13g2_slgcp_1": "clock gates come from the RTL only",
    "sg13g2_ebufn_*": "three-state driver",
    "sg13g2_einvn_*": "three-state driver",
}

# Setup margin that repair aims for at each stage, in ns. Later stages see
# truer wires, so they keep less in hand.
SETUP_MARGIN = {"place": 0.20, "cts": 0.10, "grt": 0.05, "route": 0.0}
HOLD_MARGIN = 0.10

SIGNAL_LAYERS = ("Metal2", "Metal3")
CLOCK_LAYERS = ("Metal3", "Metal4")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_groups(toks):
    """Liberty as nested (kind, args, attributes, children) tuples."""
    stack = [("root", [], {}, [])]
    i, n = 0, len(toks)
    while i < n:
        t = toks[i]
        if t == "}":
            done = stack.pop()
            stack[-1][3].append(done)
            i += 1
            continue
        if i + 1 < n and toks[i + 1] == ":":
            j = i + 2
            value = []
            while j < n and toks[j] not in (";", "}"):
                value.append(toks[j])
                j += 1
            stack[-1][2][t] = " ".join(v.strip('"') for v in value)
            i = j + 1 if j < n and toks[j] == ";" else j
            continue
        if i + 1 < n and toks[i + 1] == "(":
            j = i + 2
            args = []
            while toks[j] != ")":
                if toks[j] != ",":
                    args.append(toks[j].strip('"'))
                j += 1
            j += 1
            if j < n and toks[j] == "{":
                stack.append((t, args, {}, []))
                i = j + 1
            else:
                i = j + 1 if j < n and toks[j] == ";" else j
            continue
        i += 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty")
    return stack[0]


def read_cells(path):
    with open(path, encoding="utf-8", errors="replace") as f:
        root = parse_groups(tokens(f.read()))
    library = [g for g in root[3] if g[0] == "library"]
    if not library:
        raise ValueError(f"{path}: no library group")
    cells = {}
    for group in library[0][3]:
        if group[0] != "cell":
            continue
        name = group[1][0]
        attrs = group[2]
        pins, kinds, scan = {}, set(), {}
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1][0]] = child[2]
            elif child[0] in ("ff", "latch", "statetable"):
                kinds.add(child[0])
            elif child[0] == "test_cell":
                kinds.add("scan")
                for pin in child[3]:
                    if pin[0] == "pin" and "signal_type" in pin[2]:
                        scan[pin[2]["signal_type"]] = pin[1][0]
        cells[name] = {
            "area": float(attrs.get("area", 0)),
            "filler": attrs.get("is_filler_cell") == "true",
            "footprint": attrs.get("cell_footprint", ""),
            "gate": "clock_gating_integrated_cell" in attrs,
            "pins": pins,
            "kinds": kinds,
            "scan": scan,
        }
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def classify(cells):
    out = {k: [] for k in ("buffer", "inverter", "tiehi", "tielo", "fill", "decap",
                           "antenna", "delay", "flop", "scan_flop", "latch", "clock_gate")}
    for name, cell in sorted(cells.items()):
        ins = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
        outs = {p: a for p, a in cell["pins"].items() if a.get("direction") == "output"}
        functions = {p: re.sub(r"[\s()]", "", a.get("function", "")) for p, a in outs.items()}
        if cell["filler"]:
            out["fill"].append(name)
        elif cell["footprint"].startswith("decap"):
            out["decap"].append(name)
        elif cell["footprint"].startswith("antenna"):
            out["antenna"].append(name)
        elif cell["gate"]:
            out["clock_gate"].append(name)
        elif "scan" in cell["kinds"] and "ff" in cell["kinds"]:
            out["scan_flop"].append(name)
        elif "ff" in cell["kinds"]:
            out["flop"].append(name)
        elif "latch" in cell["kinds"]:
            out["latch"].append(name)
        elif not ins and list(functions.values()) == ["1"]:
            out["tiehi"].append((name, next(iter(outs))))
        elif not ins and list(functions.values()) == ["0"]:
            out["tielo"].append((name, next(iter(outs))))
        elif len(ins) == 1 and len(outs) == 1:
            function = next(iter(functions.values()))
            if function == ins[0]:
                key = "delay" if cell["footprint"].startswith("dlygate") else "buffer"
                out[key].append(name)
            elif function in (f"!{ins[0]}", f"{ins[0]}'"):
                out["inverter"].append(name)
    return out


def scan_twins(cells, flops, scan_flops):
    """Pair each plain flop with the scan flop that has its pins plus SI and SE."""
    twins = {}
    for plain in flops:
        pins = set(cells[plain]["pins"])
        drive = plain.rsplit("_", 1)[-1]
        for scan in scan_flops:
            info = cells[scan]["scan"]
            si, se = info.get("test_scan_in"), info.get("test_scan_enable")
            so = info.get("test_scan_out")
            if not si or not se or not so:
                continue
            if set(cells[scan]["pins"]) - {si, se} == pins and scan.rsplit("_", 1)[-1] == drive:
                twins[plain] = (scan, si, se, so)
                break
    return twins


def read_lef_layers(path):
    layers, site, grid, units = [], None, None, None
    current = None
    with open(path, encoding="utf-8") as f:
        for raw in f:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "DATABASE" and len(words) > 2:
                units = int(words[2])
            elif words[0] == "LAYER" and current is None and len(words) == 2:
                current = {"name": words[1]}
            elif words[0] == "SITE" and current is None and len(words) == 2:
                current = {"site": words[1]}
            elif current is not None and words[0] == "END" and len(words) == 2 and \
                    words[1] in (current.get("name"), current.get("site")):
                if "site" in current:
                    site = site or current
                else:
                    layers.append(current)
                current = None
            elif current is not None:
                key = words[0]
                if key == "TYPE":
                    current["type"] = words[1]
                elif key == "DIRECTION":
                    current["direction"] = words[1]
                elif key in ("PITCH", "WIDTH", "OFFSET") and len(words) == 2:
                    current[key.lower()] = float(words[1])
                elif key == "SPACING" and len(words) == 2 and "spacing" not in current:
                    current["spacing"] = float(words[1])
                elif key == "RESISTANCE" and len(words) >= 2:
                    if words[1] == "RPERSQ":
                        current["rpersq"] = float(words[2])
                    else:
                        current["rcut"] = float(words[1])
                elif key == "CAPACITANCE" and words[1] == "CPERSQDIST":
                    current["cpersq"] = float(words[2])
                elif key == "EDGECAPACITANCE":
                    current["edgecap"] = float(words[1])
                elif key == "SIZE" and "site" in current:
                    current["size"] = (float(words[1]), float(words[3]))
    return layers, site, grid, units


def spacing_table_min(path):
    """First SPACINGTABLE entry of each layer, where the LEF gives no plain SPACING."""
    result, layer, seen = {}, None, False
    with open(path, encoding="utf-8") as f:
        for raw in f:
            words = raw.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer, seen = words[1], False
            elif words[:1] == ["SPACINGTABLE"]:
                seen = True
            elif seen and words[:2] == ["WIDTH", "0.00"] and layer not in result:
                result[layer] = float(words[2])
    return result


def read_rcx(path):
    """Ground and coupling capacitance per um of each metal over the one below it."""
    table, rows, key = {}, None, None
    with open(path, encoding="utf-8") as f:
        for raw in f:
            words = raw.split()
            if len(words) == 4 and words[0] == "Metal" and words[2] == "OVER":
                key = (int(words[1]), int(words[3]))
                rows = []
            elif words[:2] == ["END", "DIST"]:
                if key is not None and rows is not None:
                    table[key] = rows
                key, rows = None, None
            elif rows is not None and len(words) == 4:
                try:
                    rows.append(tuple(float(w) for w in words))
                except ValueError:
                    pass
    return table


def read_fit(path):
    """Per-layer values fitted to extraction by rcfit.py."""
    fit = {}
    with open(path, encoding="utf-8") as f:
        for line in f:
            match = re.match(r"set fit\(([\w,]+)\) \{(\S+) (\S+)\}", line)
            if match:
                fit[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not fit:
        sys.exit(f"techgen: {path} holds no fitted values")
    return fit


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def sha(path):
    with open(path, "rb") as f:
        return hashlib.sha256(f.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--fit", help="R and C fitted to extraction (rcfit.py)")
    args = parser.parse_args()
    fit = read_fit(args.fit) if args.fit else {}

    kit = os.path.join(args.pdk_root, KIT)
    cells_dir = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    sram_dir = os.path.join(kit, "libs.ref", "sg13g2_sram")
    tech_lef = os.path.join(cells_dir, "lef", "sg13g2_tech.lef")
    cell_lef = os.path.join(cells_dir, "lef", "sg13g2_stdcell.lef")
    rcx = os.path.join(kit, "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules")
    layer_map = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    cell_gds = os.path.join(cells_dir, "gds", "sg13g2_stdcell.gds")
    libs = {c: os.path.join(cells_dir, "lib", f"sg13g2_stdcell_{s}.lib") for c, s in CORNERS.items()}
    inputs = [tech_lef, cell_lef, rcx, layer_map, cell_gds, *libs.values()]
    missing = [p for p in inputs if not os.path.isfile(p)]
    if missing:
        sys.exit("techgen: missing kit files: " + " ".join(missing))

    cells = read_cells(libs["slow"])
    for corner in ("typ", "fast"):
        other = set(read_cells(libs[corner]))
        if other != set(cells):
            sys.exit(f"techgen: {corner} Liberty has other cells than slow")
    groups = classify(cells)
    twins = scan_twins(cells, groups["flop"], groups["scan_flop"])
    if not twins:
        sys.exit("techgen: no scan flop matches any plain flop")

    removed = []
    for pattern in REMOVED:
        regex = re.compile("^" + pattern.replace("*", ".*") + "$")
        matches = [c for c in cells if regex.match(c)]
        if not matches:
            sys.exit(f"techgen: {pattern} matches no cell of the kit")
        removed += matches
    removed = sorted(set(removed))

    layers, site, grid, dbu = read_lef_layers(tech_lef)
    site = site or read_lef_layers(cell_lef)[1]
    if site is None or grid is None:
        sys.exit("techgen: the technology LEF has no site or manufacturing grid")
    spacing = spacing_table_min(tech_lef)
    routing = [l for l in layers if l.get("type") == "ROUTING"]
    cuts = [l for l in layers if l.get("type") == "CUT"]
    if len(routing) < 5:
        sys.exit("techgen: fewer than five routing layers in the LEF")
    rcx_table = read_rcx(rcx)

    # The cells sit on a 0.48 x 0.42 grid; tracks of Metal1 to Metal5 follow it
    # both ways so that pins and wires meet without off-grid jogs.
    lower = routing[:5]
    x_pitch = min(l["pitch"] for l in lower if l["direction"] == "VERTICAL")
    y_pitch = min(l["pitch"] for l in lower if l["direction"] == "HORIZONTAL")
    site_w, site_h = site["size"]
    if abs(site_w / x_pitch - round(site_w / x_pitch)) > 1e-6 or \
            abs(site_h / y_pitch - round(site_h / y_pitch)) > 1e-6:
        sys.exit("techgen: the site is not a multiple of the track grid")

    lines = [
        f"# Generated by flow/lib/techgen.py --output {args.output}",
        f"# from {KIT} in {args.pdk_root}; do not edit.",
        "",
        "# Kit files",
        f"set tech(kit) {KIT}",
    ]
    for path in inputs:
        lines.append(f"# {sha(path)} {path}")
    lines += [
        f"set tech(tech_lef) {tech_lef}",
        f"set tech(cell_lef) {cell_lef}",
        f"set tech(rcx_rules) {rcx}",
        f"set tech(sram_dir) {sram_dir}",
        f"set tech(cell_gds) {cell_gds}",
        f"set tech(layer_map) {layer_map}",
    ]
    for corner in CORNERS:
        lines.append(f"set tech(lib,{corner}) {libs[corner]}")
        lines.append(f"set tech(macro_corner,{corner}) {MACRO_CORNERS[corner]}")
    lines += [
        "",
        "# Rows and grid",
        f"set tech(site) {site['site']}",
        f"set tech(site_width) {site_w}",
        f"set tech(row_height) {site_h}",
        f"set tech(mfg_grid) {grid}",
        f"set tech(dbu) {dbu}",
        "set tech(power_net) VDD",
        "set tech(ground_net) VSS",
        "",
        "# Cell lists",
        f"set tech(dont_use) {tcl_list(removed)}",
        f"set tech(buffers) {tcl_list(c for c in groups['buffer'] if c not in removed)}",
        f"set tech(inverters) {tcl_list(c for c in groups['inverter'] if c not in removed)}",
        f"set tech(delay_cells) {tcl_list(groups['delay'])}",
        f"set tech(tiehi) {{{groups['tiehi'][0][0]} {groups['tiehi'][0][1]}}}",
        f"set tech(tielo) {{{groups['tielo'][0][0]} {groups['tielo'][0][1]}}}",
        f"set tech(fill_cells) {tcl_list(groups['fill'])}",
        f"set tech(decap_cells) {tcl_list(groups['decap'])}",
        f"set tech(antenna_cell) {groups['antenna'][0]}",
        f"set tech(clock_gates) {tcl_list(groups['clock_gate'])}",
        f"set tech(flops) {tcl_list(groups['flop'])}",
        f"set tech(scan_flops) {tcl_list(groups['scan_flop'])}",
        f"set tech(latches) {tcl_list(groups['latch'])}",
    ]
    for plain, (scan, si, se, so) in sorted(twins.items()):
        lines.append(f"set tech(scan_twin,{plain}) {{{scan} {si} {se} {so}}}")
    lines += ["", "# Routing layers and tracks"]
    names = [l["name"] for l in routing]
    lines.append(f"set tech(routing_layers) {tcl_list(names)}")
    lines.append("set tech(signal_layers) {Metal2 Metal5}")
    for layer in routing:
        name = layer["name"]
        direction = "horizontal" if layer["direction"] == "HORIZONTAL" else "vertical"
        if layer in lower:
            xp, yp, xo, yo = x_pitch, y_pitch, 0.0, 0.0
        else:
            xp = yp = layer["pitch"]
            xo = yo = layer.get("offset", 0.0)
        lines.append(f"set tech(layer,{name}) {{direction {direction} width {layer['width']} "
                     f"pitch {layer['pitch']} spacing {layer.get('spacing', spacing.get(name, 0))}}}")
        lines.append(f"set tech(tracks,{name}) {{{xo} {xp} {yo} {yp}}}")

    lines += ["", "# Wire R (kohm/um) and C (pF/um) for estimates"]
    rc = {}
    for level, layer in enumerate(routing, start=1):
        name = layer["name"]
        if "rpersq" not in layer:
            continue
        resistance = layer["rpersq"] / layer["width"] / 1000.0
        rows = rcx_table.get((level, level - 1))
        if rows:
            gap = layer["pitch"] - layer["width"]
            row = min(rows, key=lambda r: abs(r[0] - gap))
            capacitance = row[1] + row[2]
            source = "kit extraction rules, one neighbour at track pitch"
        else:
            capacitance = layer["cpersq"] * layer["width"] + 2 * layer["edgecap"]
            source = "LEF area and edge capacitance"
        if f"rc,{name}" in fit:
            resistance, capacitance = fit[f"rc,{name}"]
            source = f"fitted to extraction in {args.fit}"
        rc[name] = (resistance, capacitance)
        lines.append(f"# {name}: {source}")
        lines.append(f"set tech(rc,{name}) {{{resistance:.4e} {capacitance:.4e}}}")
    for cut in cuts:
        if "rcut" in cut:
            lines.append(f"set tech(via_r,{cut['name']}) {cut['rcut'] / 1000.0:.4e}")
    for kind, pair in (("signal", SIGNAL_LAYERS), ("clock", CLOCK_LAYERS)):
        r = sum(rc[l][0] for l in pair) / len(pair)
        c = sum(rc[l][1] for l in pair) / len(pair)
        if f"wire_rc,{kind}" in fit:
            r, c = fit[f"wire_rc,{kind}"]
        lines.append(f"set tech(wire_rc,{kind}) {{{r:.4e} {c:.4e}}}")

    lines += ["", "# Margins in ns"]
    for stage, margin in SETUP_MARGIN.items():
        lines.append(f"set tech(setup_margin,{stage}) {margin}")
    lines.append(f"set tech(hold_margin) {HOLD_MARGIN}")
    lines.append("")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".tmp", "w", encoding="utf-8") as f:
        f.write("\n".join(lines))
    os.replace(args.output + ".tmp", args.output)


if __name__ == "__main__":
    main()
