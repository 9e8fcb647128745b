#!/usr/bin/env python3
"""A faulted copy of an ECO's list of used spares, for the spare check to
fail on: the first used gate's first input is listed on the net of another
used gate's input, as if the list and the layout had parted."""

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: used_spares_fault.py LIST COPY")
with open(sys.argv[1], encoding="utf-8") as f:
    listed = json.load(f)
spares = listed.get("spares") or {}
gates = [name for name in sorted(spares) if "sdfrbpq" not in name]
if len(gates) < 2:
    sys.exit(f"used_spares_fault: {sys.argv[1]} lists fewer than two used gates")
first, other = gates[0], gates[1]
pin = sorted(p for p in spares[first] if p not in ("X", "Y"))[0]
net = next(n for p, n in sorted(spares[other].items()) if p not in ("X", "Y") and n != spares[first][pin])
spares[first][pin] = net
with open(sys.argv[2], "w", encoding="utf-8") as out:
    json.dump(listed, out, indent=1)
print(f"used_spares_fault: {first}/{pin} listed on {net}")
