#!/usr/bin/env python3
"""Write the pixel pins of the placed top, camera by camera, as a reStructuredText page."""

import argparse
import re
import sys
import textwrap

PIN = re.compile(r"^pix(\d+)_([a-z]+)(?:\[(\d+)\])?$")
# Interface: pixN_data[11:0] is the left pixel of a pair, [23:12] the right one
PIXEL_BITS = 12

# Corner offsets of a pin rectangle under each DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_pins(path):
    with open(path, encoding="utf-8") as f:
        text = f.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nPINS ")
    if not units or not die or start < 0:
        fail(f"{path} has no units, die area or PINS section")
    scale = int(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    body = text[start:text.find("\nEND PINS", start)]
    pins = {}
    for statement in body.split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if not PIN.match(name):
            continue
        pin = {"name": name, "direction": None, "layer": None, "rect": None, "at": None}
        for i, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[i + 1].lower()
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[i + 1]
                pin["rect"] = [int(words[i + 3]), int(words[i + 4]), int(words[i + 7]), int(words[i + 8])]
            elif word in ("FIXED", "PLACED"):
                pin["at"] = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
        if pin["layer"] is None or pin["at"] is None:
            fail(f"pin {name} has no shape or is not placed")
        x, y, orient = pin["at"]
        if orient not in ORIENT:
            fail(f"pin {name} has orientation {orient}")
        corners = [ORIENT[orient](pin["rect"][0], pin["rect"][1]), ORIENT[orient](pin["rect"][2], pin["rect"][3])]
        xs = [x + c[0] for c in corners]
        ys = [y + c[1] for c in corners]
        pin["box"] = [min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale]
        pin["x"] = (pin["box"][0] + pin["box"][2]) / 2
        pin["y"] = (pin["box"][1] + pin["box"][3]) / 2
        pins[name] = pin
    if not pins:
        fail(f"{path} has no pixN_ pins")
    return die, pins


def edge_of(pin, die):
    box = pin["box"]
    for edge, touches in (("west", box[0] <= die[0]), ("south", box[1] <= die[1]),
                          ("east", box[2] >= die[2]), ("north", box[3] >= die[3])):
        if touches:
            return edge
    fail(f"pin {pin['name']} lies on no edge of the die")
    return None


def group_by_camera(pins):
    cameras = {}
    for name, pin in pins.items():
        camera, signal, bit = PIN.match(name).groups()
        pin["signal"] = signal
        pin["bit"] = None if bit is None else int(bit)
        cameras.setdefault(int(camera), []).append(pin)
    shapes = {c: sorted((p["signal"], p["bit"] if p["bit"] is not None else -1) for p in group)
              for c, group in cameras.items()}
    first = min(cameras)
    for camera, shape in shapes.items():
        if shape != shapes[first]:
            missing = sorted(set(shapes[first]) - set(shape))
            extra = sorted(set(shape) - set(shapes[first]))
            fail(f"camera {camera} has other pins than camera {first} (missing {missing[:4]}, extra {extra[:4]})")
        bits = sorted(p["bit"] for p in cameras[camera] if p["signal"] == "data")
        if bits != list(range(len(bits))):
            fail(f"camera {camera} data bits are not 0 to {len(bits) - 1}")
    if sorted(cameras) != list(range(len(cameras))):
        fail(f"cameras {sorted(cameras)} are not numbered from 0")
    return cameras


def um(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed top's final DEF")
    parser.add_argument("--run", required=True, help="name of the run, for the captions")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    cameras = group_by_camera(pins)
    edges = {edge_of(p, die) for p in pins.values()}
    layers = {p["layer"] for p in pins.values()}
    sizes = {(round(p["box"][2] - p["box"][0], 3), round(p["box"][3] - p["box"][1], 3)) for p in pins.values()}
    if len(edges) != 1:
        fail(f"pixel pins on several edges: {sorted(edges)}")
    edge = edges.pop()
    upright = edge in ("east", "west")
    # Along the edge: north to south on a side edge, west to east on the others
    key = (lambda p: -p["y"]) if upright else (lambda p: p["x"])
    along = (lambda p: p["y"]) if upright else (lambda p: p["x"])
    first_word, last_word = ("north", "south") if upright else ("west", "east")

    order = sorted(cameras, key=lambda c: min(key(p) for p in cameras[c]))
    groups = []
    for camera in order:
        group = sorted(cameras[camera], key=key)
        data = [p for p in group if p["signal"] == "data"]
        indices = [p["bit"] for p in data]
        if indices != sorted(indices) and indices != sorted(indices, reverse=True):
            fail(f"camera {camera} data bits are out of order along the edge: {indices}")
        steps = [abs(along(b) - along(a)) for a, b in zip(group, group[1:])]
        groups.append((camera, group, indices[0] == 0, min(steps), max(steps)))
    for camera, group, *_ in groups:
        signals = [p["signal"] for p in group if p["signal"] != "data"]
        if signals != [p["signal"] for p in groups[0][1] if p["signal"] != "data"]:
            fail(f"camera {camera} has its control pins in another order than camera {groups[0][0]}")
    gaps = [abs(along(b[1][0]) - along(a[1][-1])) for a, b in zip(groups, groups[1:])]
    pitches = sorted({round(g[3], 3) for g in groups} | {round(g[4], 3) for g in groups})

    head = groups[0][1]
    sequence = [p["signal"] for p in head if p["signal"] != "data"]
    data_first = head.index(next(p for p in head if p["signal"] == "data"))
    width = len([p for p in head if p["signal"] == "data"])
    low_first = groups[0][2]
    pixels = width // PIXEL_BITS

    lines = [
        ".. Generated by make doc-tables (scripts/pin_order.py) from the final DEF of ldc_top. Do not edit.",
        "",
        "Pixel pin order",
        "===============",
        "",
        f"The pixel streams of the {len(groups)} cameras leave ``ldc_top`` on its {edge} edge, camera "
        f"{order[0]} {first_word}most. Every pin is on {' and '.join(sorted(layers))}, "
        + " or ".join(f"{w:g} x {h:g} um" for w, h in sorted(sizes)) +
        f", and within a camera's group the pins stand "
        + (f"{pitches[0]:g} um apart" if len(pitches) == 1 else f"{pitches[0]:g} to {pitches[-1]:g} um apart")
        + ". Neighbouring groups are "
        + (f"{min(gaps):.2f} um" if round(min(gaps), 2) == round(max(gaps), 2) else f"{min(gaps):.2f} to {max(gaps):.2f} um")
        + f" apart, pin centre to pin centre.",
        "",
        f"From {first_word} to {last_word} each group holds "
        + ", ".join(f"``pixN_{s}``" for s in sequence[:data_first])
        + f", then ``pixN_data[{0 if low_first else width - 1}]`` to ``pixN_data[{width - 1 if low_first else 0}]``"
        + (", then " + ", ".join(f"``pixN_{s}``" for s in sequence[data_first:]) if sequence[data_first:] else "")
        + ". ",
    ]
    if pixels == 2:
        near, far = ("left", "right") if low_first else ("right", "left")
        low, high = f"``pixN_data[{PIXEL_BITS - 1}:0]``", f"``pixN_data[{width - 1}:{PIXEL_BITS}]``"
        lines[-1] += (f"So {low if low_first else high}, the {near} pixel of a pair, lies {first_word} of "
                      f"{high if low_first else low}, the {far} one, and each pixel's bit 0 is its "
                      f"{first_word + 'most' if low_first else last_word + 'most'} pin.")
    lines += [
        "",
        f"Positions are pin centres in um from the die's lower left corner. The die is "
        f"{um(die[2] - die[0])} x {um(die[3] - die[1])} um.",
    ]
    lines = lines[:1] + [textwrap.fill(line, 78, break_on_hyphens=False, break_long_words=False)
                         for line in lines[1:]]
    for camera, group, *_ in groups:
        lines += [
            "",
            f".. list-table:: Camera {camera}, run {args.run}",
            "   :header-rows: 1",
            "",
            "   * - order",
            "     - pin",
            "     - direction",
            "     - layer",
            "     - x",
            "     - y",
            "     - pixel bit",
        ]
        for index, pin in enumerate(group, start=1):
            if pin["signal"] == "data" and pixels == 2:
                side = "left" if pin["bit"] < PIXEL_BITS else "right"
                bit = f"{side} {pin['bit'] % PIXEL_BITS}"
            else:
                bit = ""
            lines += [
                f"   * - {index}",
                f"     - ``{pin['name']}``",
                f"     - {pin['direction']}",
                f"     - {pin['layer']}",
                f"     - {um(pin['x'])}",
                f"     - {um(pin['y'])}",
                f"     - {bit}" if bit else "     -",
            ]
    with open(args.output, "w", encoding="utf-8") as f:
        f.write("\n".join(lines) + "\n")
    print(f"pin_order: {sum(len(g[1]) for g in groups)} pins of {len(groups)} cameras on the {edge} edge to {args.output}")


if __name__ == "__main__":
    main()
