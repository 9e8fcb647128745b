#!/usr/bin/env python3
"""Splice the routes of the ECO's changed nets into the edited DEF.

The routed DEF comes from a session in which every other net was special, so
only the changed nets are taken from it. Each keeps its connections: the pins
of a changed net must be the same in both files.
"""

import argparse
import re
import sys


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def entries(section):
    """Net name -> the text of its entry, without the closing semicolon."""
    found = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);(?=\s*\n)", section, re.S):
        found[match.group(1)] = match.group(0)
    return found


def pins(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets, encoding="utf-8") as f:
        names = [line.strip() for line in f if line.strip()]
    with open(args.edited, encoding="utf-8") as f:
        edited = f.read()
    with open(args.routed, encoding="utf-8") as f:
        routed = f.read()
    start, end = nets_section(edited)
    edited_nets = entries(edited[start:end])
    routed_start, routed_end = nets_section(routed)
    routed_nets = entries(routed[routed_start:routed_end])

    # Vias that the router made for the new routes
    vias_start = edited.index("\nVIAS ")
    vias_end = edited.index("\nEND VIAS", vias_start)
    routed_vias_start = routed.index("\nVIAS ")
    routed_vias_end = routed.index("\nEND VIAS", routed_vias_start)
    known = set(re.findall(r"\n\s*- (\S+)", edited[vias_start:vias_end]))
    added = [m.group(0) for m in re.finditer(r"\n\s*- (\S+).*?;", routed[routed_vias_start:routed_vias_end], re.S)
             if m.group(1) not in known]

    section = edited[start:end]
    spliced = 0
    for name in names:
        key = re.sub(r"([\[\]])", r"\\\1", name)
        key = key if key in edited_nets else name
        if key not in edited_nets:
            sys.exit(f"splice_routes: {name} is not a net of {args.edited}")
        if key not in routed_nets:
            sys.exit(f"splice_routes: {name} is not a routed net of {args.routed}")
        if pins(edited_nets[key]) != pins(routed_nets[key]):
            sys.exit(f"splice_routes: {name} has other pins in the routed DEF")
        if "ROUTED" not in routed_nets[key]:
            sys.exit(f"splice_routes: {name} has no route in {args.routed}")
        section = section.replace(edited_nets[key], routed_nets[key], 1)
        spliced += 1
    head = edited[:start]
    if added:
        count = int(re.match(r"\nVIAS (\d+)", edited[vias_start:]).group(1))
        head = (edited[:vias_start] + f"\nVIAS {count + len(added)} ;" + edited[vias_start:vias_end].split(";", 1)[1]
                + "".join(added) + edited[vias_end:start])
    with open(args.output, "w", encoding="utf-8") as out:
        out.write(head + section + edited[end:])
    print(f"splice_routes: {spliced} routes spliced into {args.output}, {len(added)} vias added")


if __name__ == "__main__":
    main()
