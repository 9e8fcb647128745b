#!/usr/bin/env python3
"""Hand-off files of one level read back outside OpenROAD: sums, GDS, Liberty corners, supply netlist,
antenna areas of the abstract, SPEF corners."""

import argparse
import hashlib
import os
import re
import statistics
import sys

LABEL = "handoff"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_sums(folder, faults):
    path = os.path.join(folder, "SHA256SUMS")
    if not os.path.isfile(path):
        faults.append("no SHA256SUMS")
        return 0
    listed = {}
    with open(path, encoding="utf-8") as f:
        for line in f:
            digest, _, name = line.strip().partition("  ")
            listed[name] = digest
    for name, digest in sorted(listed.items()):
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            faults.append(f"{name} is listed but missing")
        elif sha256(file) != digest:
            faults.append(f"{name} does not match its sum")
    unlisted = sorted(set(os.listdir(folder)) - set(listed) - {"SHA256SUMS"})
    if unlisted:
        faults.append(f"files not in SHA256SUMS: {' '.join(unlisted)}")
    return len(listed)


def tcl_settings(path):
    values = {}
    with open(path, encoding="utf-8") as f:
        for line in f:
            match = re.match(r"set (\w+\([\w,]+\)) \{?([^}]*)\}?\s*$", line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def lef_macros(paths):
    """Size, supply pins (name: POWER or GROUND) and the signal pins' direction and
    antenna gate and diffusion areas of every macro in the LEF files. An abstract gives the
    area joined up to each layer, so the largest, with the whole net, counts."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path, encoding="utf-8", errors="replace") as f:
            for raw in f:
                words = raw.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "supplies": {}, "pins": {}}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": None, "gate": 0.0, "diff": 0.0}
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "ANTENNAGATEAREA":
                    macros[macro]["pins"][pin]["gate"] = max(macros[macro]["pins"][pin]["gate"], float(words[1]))
                elif macro and pin and words[0] == "ANTENNADIFFAREA":
                    macros[macro]["pins"][pin]["diff"] = max(macros[macro]["pins"][pin]["diff"], float(words[1]))
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    macros[macro]["supplies"][pin] = words[1]
                    del macros[macro]["pins"][pin]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def instances(path):
    """Instance name: (master, {pin: net}) of a flat Verilog netlist."""
    with open(path, encoding="utf-8", errors="replace") as f:
        text = f.read()
    result = {}
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in skip:
            continue
        match = re.match(r"^\((.*)\)\s*$", words[2], re.S)
        if not match:
            continue
        pins = {pin.strip().lstrip("\\"): net for pin, net in
                re.findall(r"\.(\\\S+\s|\w+)\s*\(\s*([^()]*?)\s*\)", match.group(1))}
        result[words[1]] = (words[0], pins)
    return result


def check_supply(folder, level, macros, faults, notes):
    plain = instances(os.path.join(folder, f"{level}.v"))
    supplied = instances(os.path.join(folder, f"{level}.supply.v"))
    if not supplied:
        faults.append(f"{level}.supply.v holds no instances")
        return
    if {n: m for n, (m, _) in plain.items()} != {n: m for n, (m, _) in supplied.items()}:
        only = sorted(set(plain) ^ set(supplied))
        faults.append(f"{level}.v and {level}.supply.v hold other instances ({len(only)} differ, {only[:3]})")
    nets = {"POWER": "VDD", "GROUND": "VSS"}
    unknown, wrong, pins = set(), [], 0
    for name, (master, connections) in supplied.items():
        if master not in macros:
            unknown.add(master)
            continue
        for pin, use in macros[master]["supplies"].items():
            pins += 1
            if connections.get(pin) != nets[use]:
                wrong.append(f"{name}/{pin}")
    if unknown:
        faults.append(f"masters without a LEF: {' '.join(sorted(unknown)[:5])}")
    if wrong:
        faults.append(f"{len(wrong)} supply pins not on VDD or VSS ({wrong[:3]})")
    notes.append(f"{len(supplied)} instances as in {level}.v, {pins} supply pins on VDD and VSS")


def check_antennas(folder, level, macros, faults, notes):
    """Each signal pin's antenna gate and diffusion areas in the abstract against
    those of the cell pins that its net reaches in the final netlist."""
    pins = macros.get(level, {}).get("pins", {})
    if not pins:
        faults.append(f"{level}.lef gives no signal pins")
        return
    gate, diff, reached = {}, {}, set()
    for master, connections in (value for value in instances(os.path.join(folder, f"{level}.v")).values()):
        cell = macros.get(master)
        if cell is None:
            continue
        for pin, net in connections.items():
            if net not in pins or pin not in cell["pins"]:
                continue
            reached.add(net)
            gate[net] = gate.get(net, 0.0) + cell["pins"][pin]["gate"]
            diff[net] = diff.get(net, 0.0) + cell["pins"][pin]["diff"]
    wrong, given = [], 0
    for name, pin in sorted(pins.items()):
        for kind, layout in (("gate", gate.get(name, 0.0)), ("diff", diff.get(name, 0.0))):
            stated = pin[kind]
            given += stated > 0
            if abs(stated - layout) > max(0.002, 0.01 * layout):
                wrong.append(f"{name} {kind} {stated:.4f} against {layout:.4f}")
    if wrong:
        faults.append(f"{len(wrong)} antenna areas in {level}.lef differ from the netlist's cells ({wrong[:3]})")
    notes.append(f"{given} antenna areas of {len(pins)} signal pins as the netlist's cells give "
                 f"({len(pins) - len(reached)} pins reach no cell)")


def check_spef(folder, level, faults, notes):
    """One SPEF a corner, the nominal extraction with capacitance scaled as sign-off does."""
    scales = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
    nets = {}
    for corner, scale in scales.items():
        path = os.path.join(folder, f"{level}.{corner}.spef")
        with open(path, encoding="utf-8", errors="replace") as f:
            head = f.read(4096)
            unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+PF", head, re.M)
            f.seek(0)
            nets[corner] = sum(line.startswith("*D_NET") for line in f)
        if not unit or abs(float(unit.group(1)) - scale) > 1e-6:
            faults.append(f"{level}.{corner}.spef gives C_UNIT {unit.group(1) if unit else 'none'} PF, not {scale} PF")
    if len(set(nets.values())) != 1 or not nets["typ"]:
        faults.append(f"net counts differ between the corners' SPEF files: {nets}")
    notes.append(f"SPEF slow/typ/fast at {'/'.join(str(v) for v in scales.values())} of the nominal capacitance, "
                 f"{nets['typ']} nets each")


def check_liberty(folder, level, tech, faults, notes):
    """The three models must carry their own corner: the kit's voltage and
    temperature, and clock-to-output that falls from slow to fast."""
    medians = {}
    for corner in ("slow", "typ", "fast"):
        path = os.path.join(folder, f"{level}.{corner}.lib")
        with open(path, encoding="utf-8", errors="replace") as f:
            text = f.read()
        kit = re.search(r"_(\d+)p(\d+)V_(m?\d+)C\.lib$", tech.get(f"tech(lib,{corner})", ""))
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        if not kit or not voltage or not temperature:
            faults.append(f"{level}.{corner}.lib: no nominal voltage or temperature to compare")
            continue
        kit_voltage = float(f"{kit.group(1)}.{kit.group(2)}")
        kit_temperature = float(kit.group(3).replace("m", "-"))
        if abs(float(voltage.group(1)) - kit_voltage) > 1e-3 or abs(float(temperature.group(1)) - kit_temperature) > 1e-3:
            faults.append(f"{level}.{corner}.lib is at {voltage.group(1)} V {temperature.group(1)} C, "
                          f"the kit's {corner} corner at {kit_voltage:g} V {kit_temperature:g} C")
        firsts = []
        for arc in text.split("timing()")[1:]:
            if "timing_type : rising_edge;" not in arc:
                continue
            value = re.search(r"cell_rise\([^)]*\)\s*\{\s*values\(\"\s*([-\d.eE]+)", arc)
            if value:
                firsts.append(float(value.group(1)))
        if not firsts:
            faults.append(f"{level}.{corner}.lib has no clock-to-output arc")
            continue
        medians[corner] = statistics.median(firsts)
    if len(medians) == 3:
        if not medians["slow"] > medians["typ"] > medians["fast"]:
            faults.append("clock-to-output does not fall from slow to fast: " +
                          ", ".join(f"{c} {v:.3f} ns" for c, v in medians.items()))
        notes.append("clock-to-output median " + " / ".join(f"{v:.3f}" for v in medians.values()) +
                     " ns (slow / typ / fast)")


def check_gds(folder, level, size, faults, notes):
    import klayout.db as db

    layout = db.Layout()
    layout.read(os.path.join(folder, f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        faults.append(f"GDS top cells {tops}, not {level} alone")
        return
    top = layout.cell(level)
    box = top.dbbox()
    if size is None:
        faults.append(f"{level}.lef gives no size")
    elif max(abs(box.left), abs(box.bottom), abs(box.right - size[0]), abs(box.top - size[1])) > 0.005:
        faults.append(f"GDS spans {box}, the LEF {size[0]} x {size[1]} um")
    # The kit's SRAM layouts hold empty cells of their own, so only the
    # masters placed in this level are judged
    placed = {layout.cell(index) for index in top.each_child_cell()}
    empty = sorted(cell.name for cell in placed if cell.bbox().empty())
    if empty:
        faults.append(f"empty placed masters in the GDS: {' '.join(empty[:5])}")
    notes.append(f"GDS {box.width():.2f} x {box.height():.2f} um, {len(placed)} placed masters")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder of the level")
    parser.add_argument("--level", help="the block; without it only the sums are checked")
    parser.add_argument("--tech", help="technology set-up, for the kit's LEF and corners")
    parser.add_argument("--setup", help="the block's setup.tcl, for its macros")
    args = parser.parse_args()
    name = args.level or os.path.basename(os.path.normpath(args.dir))

    faults, notes = [], []
    if not os.path.isdir(args.dir):
        print(f"FAIL  {LABEL} {name} files: no folder {args.dir}")
        return 1
    notes.append(f"{check_sums(args.dir, faults)} files match SHA256SUMS")
    if args.level and not faults:
        if not args.tech or not args.setup:
            parser.error("--level needs --tech and --setup")
        try:
            tech = tcl_settings(args.tech)
            block = tcl_settings(args.setup)
            lefs = [tech["tech(cell_lef)"], os.path.join(args.dir, f"{args.level}.lef")]
            handoff = os.path.dirname(os.path.normpath(args.dir))
            for master in block.get("block(macros)", "").split():
                handed = os.path.join(handoff, master, f"{master}.lef")
                lefs.append(handed if os.path.isfile(handed) else os.path.join(tech["tech(sram_dir)"], "lef", f"{master}.lef"))
            macros = lef_macros(lefs)
            size = macros.get(args.level, {}).get("size")
            check_liberty(args.dir, args.level, tech, faults, notes)
            check_supply(args.dir, args.level, macros, faults, notes)
            check_antennas(args.dir, args.level, macros, faults, notes)
            check_spef(args.dir, args.level, faults, notes)
            check_gds(args.dir, args.level, size, faults, notes)
        except (OSError, KeyError, ValueError) as error:
            faults.append(f"cannot finish: {error}")
    for fault in faults:
        print(f"  fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  {LABEL} {name} files: " + ("; ".join(faults) if faults else ", ".join(notes)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
