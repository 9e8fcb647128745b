#!/usr/bin/env python3
"""Near-critical setup endpoints of one level by register group, and its clock gates, at two periods."""

import argparse
import fnmatch
import re
import sys

SIGNOFF_RECORDS = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "nearest", "port",
                   "reference", "register", "sdc", "sink", "slack", "width", "worst"}
SETUP_CHECKS = {"setup", "output setup"}
GATE_CELL = "sg13g2_slgcp_1"
GATE_NAME = re.compile(r"(^|[./])u_(gate\w*|\w+_gate)\.u_cell$")


class InputError(Exception):
    pass


class Reading:
    def __init__(self, source, path, period):
        self.source = source
        self.path = path
        self.period = period
        self.ends = {}
        self.gates = {}
        self.gate_cells = None


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise InputError(f"{path} is empty")
    return lines


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"line {line_number} of {path} does not parse: {text!r} is no number")


# Sign-off's timing table: the worst path of each endpoint and check
def read_signoff(path):
    reading = Reading("signoff", path, None)
    lines = read_lines(path)
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in SIGNOFF_RECORDS:
            raise InputError(f"line {line_number} of {path} does not parse: {line[:80]!r}")
        if fields[0] == "clock" and len(fields) >= 3 and fields[1] == "core_clk":
            reading.period = number(fields[2], path, line_number)
        elif fields[0] == "cell" and len(fields) >= 4 and fields[1] == GATE_CELL:
            reading.gate_cells = set(fields[3:])
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise InputError(f"line {line_number} of {path} does not parse: {len(fields)} fields, not 7")
            kind, check, pin, start = fields[1], fields[2], fields[5], fields[6]
            slack = number(fields[4], path, line_number)
            if kind != "max" or check not in SETUP_CHECKS:
                continue
            keep(reading.ends, pin, slack, start)
            if pin.endswith("/GATE"):
                keep(reading.gates, pin[:-len("/GATE")], slack, start)
    if lines[-1] != "end":
        raise InputError(f"{path} ends early: its last line is not 'end'")
    if reading.period is None:
        raise InputError(f"{path} gives no period for core_clk")
    if not reading.ends:
        raise InputError(f"{path} has no setup slack")
    return reading


# The dump of endpoint_report.tcl
def read_dump(path, source):
    reading = Reading(source, path, None)
    lines = read_lines(path)
    counted = None
    ends = 0
    gate_lines = 0
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if counted is not None:
            raise InputError(f"line {line_number} of {path} does not parse: text after the count")
        if fields[0] == "period" and len(fields) == 2:
            reading.period = number(fields[1], path, line_number)
        elif fields[0] == "end" and len(fields) == 4:
            keep(reading.ends, fields[2], number(fields[1], path, line_number), fields[3])
            ends += 1
        elif fields[0] == "gate" and len(fields) == 4:
            slack = None if fields[1] == "none" else number(fields[1], path, line_number)
            reading.gates[fields[2]] = (slack, fields[3])
            gate_lines += 1
        elif fields[0] == "end_count" and len(fields) == 3:
            counted = (int(number(fields[1], path, line_number)), int(number(fields[2], path, line_number)))
        else:
            raise InputError(f"line {line_number} of {path} does not parse: {line[:80]!r}")
    if counted is None:
        raise InputError(f"{path} ends early: no count line")
    if counted != (ends, gate_lines):
        raise InputError(f"{path} counts {counted[0]} endpoints and {counted[1]} gates but lists {ends} and {gate_lines}")
    if reading.period is None:
        raise InputError(f"{path} gives no period")
    if not reading.ends:
        raise InputError(f"{path} has no endpoints")
    return reading


def keep(table, name, slack, start):
    if name not in table or (slack is not None and (table[name][0] is None or slack < table[name][0])):
        table[name] = (slack, start)


# Flat names carry the partition instance: a partition's endpoint takes the
# worst of its instances, and the top keeps the rest
def level_view(reading, level, pattern):
    view = Reading(reading.source, reading.path, reading.period)
    for table, target in ((reading.ends, view.ends), (reading.gates, view.gates)):
        for name, (slack, start) in table.items():
            head, _, rest = name.partition("/")
            inside = rest != "" and fnmatch.fnmatchcase(head, pattern)
            if level == "ldc_top" and not inside:
                keep(target, name, slack, start)
            elif level != "ldc_top" and inside:
                keep(target, rest, slack, start)
    return view


def group_name(name, pattern):
    folded = re.sub(r"\[\d+\]", "[]", name)
    if "/" not in name:
        return f"{folded} (port)"
    instance, _, pin = folded.rpartition("/")
    head, _, rest = instance.partition("/")
    if rest and fnmatch.fnmatchcase(head, pattern):
        instance = f"{pattern}/{rest}"
    instance = re.sub(r"\$_[A-Za-z0-9_]*$", "", instance)
    return instance if pin == "D" else f"{instance}/{pin}"


def slack_text(value):
    return "--" if value is None else f"{value:.3f}"


def lowest(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="sign-off's sta.tsv, one a period")
    parser.add_argument("--flow", action="append", default=[], help="the level's session dump, one a period")
    parser.add_argument("--flat", action="append", default=[], help="the flat session dump, one a period")
    parser.add_argument("--limit", type=float, default=0.75)
    parser.add_argument("--gate-margin", type=float, required=True)
    parser.add_argument("--partition-pattern", default="u_cam*")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    name = f"groups {args.level}"
    try:
        if not args.signoff or not args.flow or not args.flat:
            raise InputError("sign-off, flow and flat readings are all needed")
        readings = [read_signoff(path) for path in args.signoff]
        readings += [read_dump(path, "flow") for path in args.flow]
        readings += [level_view(read_dump(path, "flat"), args.level, args.partition_pattern) for path in args.flat]
        text, summary = report(args, readings)
    except InputError as error:
        print(f"FAIL  {name}: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(f".. Generated by scripts/endpoint_groups.py (make {args.level}-groups); do not edit.\n\n")
        handle.write(text)
    print(f"PASS  {name}: {summary}, table in {args.output}")
    return 0


def report(args, readings):
    by_key = {}
    for reading in readings:
        key = (reading.source, round(reading.period, 3))
        if key in by_key:
            raise InputError(f"two {reading.source} readings at {reading.period:g} ns: {by_key[key].path} and {reading.path}")
        by_key[key] = reading
    periods = sorted({period for source, period in by_key if source == "flow"}, reverse=True)
    if len(periods) != 2:
        raise InputError(f"the flow's readings give {len(periods)} periods, not two")
    base, target = periods
    for source in ("signoff", "flow", "flat"):
        if (source, base) not in by_key:
            raise InputError(f"no {source} reading at {base:g} ns")
    for source in ("flow", "flat"):
        if (source, target) not in by_key:
            raise InputError(f"no {source} reading at {target:g} ns")
    for (source, period), reading in by_key.items():
        if period not in periods:
            raise InputError(f"{reading.path} is at {period:g} ns, neither {base:g} nor {target:g} ns")
        if source == "flat" and not reading.ends:
            raise InputError(f"{reading.path} has no endpoint of {args.level}")
    base_readings = [by_key[(source, base)] for source in ("signoff", "flow", "flat")]
    target_readings = [reading for (source, period), reading in sorted(by_key.items()) if period == target]

    # Endpoints under the limit at the slower grade on any reading
    scope = set()
    for reading in base_readings:
        scope.update(pin for pin, (slack, _) in reading.ends.items() if slack is not None and slack < args.limit)
    groups = {}
    for pin in scope:
        groups.setdefault(group_name(pin, args.partition_pattern), []).append(pin)

    def worst(reading, pins):
        return lowest(reading.ends.get(pin, (None, None))[0] for pin in pins)

    rows = []
    for group, pins in groups.items():
        at_base = [worst(reading, pins) for reading in base_readings]
        at_target = lowest(worst(reading, pins) for reading in target_readings)
        rows.append((at_target if at_target is not None else float("inf"), group, len(pins), at_base, at_target))
    rows.sort()
    table = [[f"``{group}``", str(count)] + [slack_text(value) for value in at_base]
             + [slack_text(lowest(at_base)), slack_text(at_target)]
             for _, group, count, at_base, at_target in rows]
    target_sources = " and ".join(reading.source.replace("signoff", "sign-off") for reading in target_readings)

    # Clock gates, from the flow's session and sign-off
    flow_base = by_key[("flow", base)]
    flow_target = by_key[("flow", target)]
    signoff_base = by_key[("signoff", base)]
    signoff_target = by_key.get(("signoff", target))
    gates = set(flow_base.gates) | set(flow_target.gates)
    if set(flow_base.gates) != set(flow_target.gates):
        raise InputError(f"the flow's readings list different gates at {base:g} and {target:g} ns")
    if signoff_base.gate_cells is not None and signoff_base.gate_cells != gates:
        missing = sorted(gates ^ signoff_base.gate_cells)[:3]
        raise InputError(f"sign-off's {GATE_CELL} instances differ from the flow's, for example {', '.join(missing)}")
    unnamed = sorted(gate for gate in gates if not GATE_NAME.search(gate))
    bound = base - target + args.gate_margin
    gate_rows = []
    for gate in gates:
        values = [signoff_base.gates.get(gate, (None, None))[0], flow_base.gates[gate][0]]
        at_base = lowest(values)
        timed = [flow_target.gates[gate][0]]
        if signoff_target is not None:
            timed.append(signoff_target.gates.get(gate, (None, None))[0])
        short = at_base is not None and at_base < bound
        start = flow_base.gates[gate][1]
        gate_rows.append((not short, at_base if at_base is not None else float("inf"), gate, start, values,
                          lowest(timed), short))
    gate_rows.sort()
    gate_table = [[f"``{gate}``", f"``{start}``" if start != "-" else "none"] + [slack_text(value) for value in values]
                  + [slack_text(at_target), "short" if short else ""]
                  for _, _, gate, start, values, at_target, short in gate_rows]
    shorts = sum(1 for row in gate_rows if row[6])

    lines = [f"{len(scope)} endpoints of {args.level} are under {args.limit:.2f} ns of setup slack at {base:g} ns on at "
             f"least one reading, in {len(groups)} groups. Slack is in ns, at the slow corner in the functional mode, "
             f"and the last column is the lowest of {target_sources} at {target:g} ns. A dash marks an endpoint "
             f"group that the reading does not time or reports above its dump limit.", ""]
    lines += list_table(f"{args.level}, setup endpoints by group", [40, 8, 9, 9, 9, 9, 9],
                        ["Group", "Endpoints", f"Sign-off {base:g} ns", f"Flow {base:g} ns", f"Flat {base:g} ns",
                         f"Lowest {base:g} ns", f"Lowest {target:g} ns"], table)
    lines += ["", f"{len(gates)} clock gates ({GATE_CELL}). A gate whose lowest enable slack at {base:g} ns is under "
              f"{bound:.2f} ns ({base - target:.2f} ns of period and {args.gate_margin:.2f} ns of tree stage margin) "
              f"is short at {target:g} ns. {shorts} are, and they come first.", ""]
    if unnamed:
        lines += [f"Gates outside the usual names: {', '.join(unnamed)}.", ""]
    lines += list_table(f"{args.level}, clock gate enables", [36, 30, 8, 8, 8, 8],
                        ["Gate", "Enable from", f"Sign-off {base:g} ns", f"Flow {base:g} ns",
                         f"Flow {target:g} ns" if signoff_target is None else f"Lowest {target:g} ns", "At "
                         f"{target:g} ns"], gate_table)
    worst_base = lowest(lowest(slack for slack, _ in reading.ends.values()) for reading in base_readings)
    worst_target = lowest(lowest(slack for slack, _ in reading.ends.values()) for reading in target_readings)
    summary = (f"{len(scope)} endpoints in {len(groups)} groups under {args.limit:.2f} ns at {base:g} ns, worst "
               f"{worst_base:.3f} ns there and {worst_target:.3f} ns at {target:g} ns, {shorts} of {len(gates)} gates short")
    return "\n".join(lines) + "\n", summary


if __name__ == "__main__":
    sys.exit(main())
