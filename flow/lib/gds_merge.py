#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of the kit's cells and macros."""

import argparse
import os
import re
import sys

import klayout.db as db

# GDS layer of each routing metal, and the datatypes of the kit's layer map
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, LABEL = 0, 2, 25


def read_tech(path):
    """The set tech(...) lines of the flow's technology set-up."""
    tech = {}
    with open(path, encoding="utf-8") as f:
        for line in f:
            match = re.match(r"set tech\(([\w,]+)\) (.*)$", line.strip())
            if match:
                tech[match.group(1)] = match.group(2).strip("{}")
    return tech


def def_sections(path):
    """Masters of the DEF's COMPONENTS, and its ports with their layers."""
    masters, ports = set(), {}
    section, port = None, None
    with open(path, encoding="utf-8") as f:
        for line in f:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["PINS"]):
                section = words[0]
            elif words[:1] == ["END"] and words[1:2] in (["COMPONENTS"], ["PINS"]):
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"] and len(words) > 2:
                masters.add(words[2])
            elif section == "PINS":
                if words[:1] == ["-"]:
                    port = words[1]
                    ports[port] = set()
                ports[port].update(re.findall(r"\bLAYER\s+(\S+)", line))
    return masters, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="the flow's technology set-up")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="masters of the kit's SRAMs")
    parser.add_argument("--block-lef", nargs="*", default=[], help="abstracts of hardened blocks")
    parser.add_argument("--block-gds", nargs="*", default=[], help="layouts of hardened blocks")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tech = read_tech(args.tech)
    lefs = [tech["tech_lef"], tech["cell_lef"]]
    layouts = [tech["cell_gds"]]
    for master in args.macros:
        lefs.append(os.path.join(tech["sram_dir"], "lef", master + ".lef"))
        layouts.append(os.path.join(tech["sram_dir"], "gds", master + ".gds"))
    lefs += args.block_lef
    layouts += args.block_gds

    # The reader takes relative LEF and layout paths from the DEF's folder
    # and, where a file is not found there, leaves an empty cell with only a
    # warning, so every path is made absolute
    lefs = [os.path.abspath(path) for path in lefs]
    layouts = [os.path.abspath(path) for path in layouts]
    missing = [path for path in lefs + layouts + [tech["layer_map"], args.def_file] if not os.path.isfile(path)]
    if missing:
        sys.exit("gds_merge: missing " + " ".join(missing))

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = tech["layer_map"]
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = layouts
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF holds no cell {args.top}")

    # Every placed master must come from a layout; a LEF abstract has no devices
    drawn = set()
    for path in layouts:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
    masters, ports = def_sections(args.def_file)
    undrawn = sorted(masters - drawn)
    if undrawn:
        sys.exit(f"gds_merge: no layout for {len(undrawn)} masters, {' '.join(undrawn[:10])}")
    empty = sorted(name for name in masters if layout.cell(name) is None or layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"gds_merge: {len(empty)} placed masters came out empty, {' '.join(empty[:10])}")

    # Port shapes on the pin datatype also stand on the drawn metal, so that
    # wires of the level above join them, and each port needs its label
    pins = labels = 0
    for metal, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        pin_shapes = db.Region(top.shapes(pin_layer))
        top.shapes(drawing_layer).insert(pin_shapes - db.Region(top.shapes(drawing_layer)))
        pins += pin_shapes.count()
        label_layer = layout.find_layer(number, LABEL)
        if label_layer is not None:
            texts = {shape.text_string for shape in top.shapes(label_layer).each() if shape.is_text()}
            labels += len(texts)
            for port in list(ports):
                if port in texts and metal in ports[port]:
                    del ports[port]
    if ports:
        sys.exit(f"gds_merge: {len(ports)} ports have no label on their layer, {' '.join(sorted(ports)[:10])}")

    # No time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output + ".tmp.gds", save)
    os.replace(args.output + ".tmp.gds", args.output)
    box = top.dbbox()
    print(f"FLOW gds {args.top} {box.width():.2f} x {box.height():.2f} um, {len(masters)} masters, "
          f"{pins} pin shapes, {labels} labels")


if __name__ == "__main__":
    main()
