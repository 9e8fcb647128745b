#!/usr/bin/env python3
"""Extracted setup slack against the placement and clock tree estimates, endpoint by endpoint and by class."""

import argparse
import math
import re
import sys

COLUMNS = ["endpoint", "class", "startpoint", "slack_10_fill", "slack_6_place", "slack_7_cts",
           "touch_6_place", "touch_7_cts"]
CLASSES = {
    "sram_read": "SRAM read",
    "sram_write": "SRAM write",
    "gated": "Gated",
    "port": "Port",
    "partition": "Partition pin",
    "register": "Register to register",
}
STAGES = {"6_place": "Placement", "7_cts": "Clock tree"}
TOUCH = re.compile(r"^-$|^[a-z_]+(\.[a-z_]+)?=[0-9]+(,[a-z_]+(\.[a-z_]+)?=[0-9]+)*$")


class InputError(Exception):
    pass


class Table:
    def __init__(self, path):
        self.path = path
        self.meta = {}
        self.rows = []

    @property
    def level(self):
        return self.meta["level"]

    @property
    def layout(self):
        return self.meta.get("layout", self.path)

    @property
    def period(self):
        return float(self.meta["period_ns"])


def slack(text, path, line_number, allow_none):
    if text == "none" and allow_none:
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"line {line_number} of {path} does not parse: {text!r} is no slack")


def read(path):
    table = Table(path)
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    header = None
    for line_number, line in enumerate(lines, 1):
        if line.startswith("# "):
            fields = line[2:].split("\t")
            if len(fields) != 2 or header is not None:
                raise InputError(f"line {line_number} of {path} does not parse: {line[:80]!r}")
            table.meta[fields[0]] = fields[1]
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise InputError(f"line {line_number} of {path} is not the header of an endpoint table")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise InputError(f"line {line_number} of {path} does not parse: {len(fields)} fields, "
                             f"not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["class"] not in CLASSES:
            raise InputError(f"line {line_number} of {path}: unknown class {row['class']!r}")
        row["slack_10_fill"] = slack(row["slack_10_fill"], path, line_number, False)
        for stage in STAGES:
            row[f"slack_{stage}"] = slack(row[f"slack_{stage}"], path, line_number, True)
            if not TOUCH.match(row[f"touch_{stage}"]):
                raise InputError(f"line {line_number} of {path} does not parse: "
                                 f"{row[f'touch_{stage}']!r} is no list of changes")
        table.rows.append(row)
    if header is None:
        raise InputError(f"{path} has no header")
    for key in ("level", "period_ns"):
        if key not in table.meta:
            raise InputError(f"{path} gives no {key}")
    for key, value in table.meta.items():
        if key not in ("level", "layout") and not key.startswith("worst_end_"):
            try:
                float(value)
            except ValueError:
                raise InputError(f"{path}: {key} {value!r} is no number")
    if not table.rows:
        raise InputError(f"{path} has no endpoints")
    return table


def differences(rows, stage, untouched):
    found = []
    for row in rows:
        if row[f"slack_{stage}"] is None:
            continue
        if untouched and row[f"touch_{stage}"] != "-":
            continue
        found.append(row["slack_10_fill"] - row[f"slack_{stage}"])
    return found


# The difference that 95% of the endpoints meet or exceed, by nearest rank
def lower_5(values):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(0.05 * len(ordered)) - 1)]


def ns(value):
    return "--" if value is None else f"{value:+.3f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def class_rows(table, untouched):
    rows = []
    for key, name in list(CLASSES.items()) + [(None, "All")]:
        members = [row for row in table.rows if key is None or row["class"] == key]
        if not members:
            continue
        cells = [name]
        for stage in STAGES:
            found = differences(members, stage, untouched)
            cells += [str(len(found)), ns(sum(found) / len(found) if found else None),
                      ns(min(found) if found else None)]
        rows.append(cells)
    return rows


# Tree slack less placement slack where neither path changed from placement
# on, which leaves the clock tree's own effect
def tree_rows(table):
    rows = []
    for key, name in list(CLASSES.items()) + [(None, "All")]:
        found = [row["slack_7_cts"] - row["slack_6_place"] for row in table.rows
                 if (key is None or row["class"] == key) and row["touch_6_place"] == "-"
                 and row["touch_7_cts"] == "-" and None not in (row["slack_6_place"], row["slack_7_cts"])]
        if found or key is None:
            rows.append([name, str(len(found)), ns(sum(found) / len(found) if found else None),
                         ns(min(found) if found else None), ns(lower_5(found) if found else None)])
    return rows


def worst_rows(table):
    by_name = {row["endpoint"]: row for row in table.rows}
    picks = [("Extracted", min(table.rows, key=lambda row: row["slack_10_fill"])["endpoint"])]
    for stage, name in STAGES.items():
        if f"worst_end_{stage}" in table.meta:
            picks.append((name, table.meta[f"worst_end_{stage}"]))
    rows = []
    for name, endpoint in picks:
        row = by_name.get(endpoint)
        if row is None:
            rows.append([name, f"``{endpoint}``", "--", "--", "--", "--", f"not among the {len(table.rows)}"])
        else:
            rows.append([name, f"``{endpoint}``", CLASSES[row["class"]], ns(row["slack_10_fill"]),
                         ns(row["slack_6_place"]), ns(row["slack_7_cts"]),
                         ", ".join(f"{stage} {row[f'touch_{stage}']}" for stage in STAGES)])
    return rows


def tables_document(tables):
    lines = ["Stage estimates by endpoint class", "=================================", "",
             "Each table takes the worst setup endpoints of a finished layout on its",
             "extraction at maximum RC (slow corner, functional mode) and compares their",
             "slack with that of the same endpoints at the placement stage (ideal clocks)",
             "and the clock tree stage (propagated clocks), each on its own estimates.",
             "A difference is the extracted slack less the stage's, so a negative one",
             "means that the stage saw the endpoint better than it ended. An endpoint is",
             "untouched at a stage when every cell of its final path was there with the",
             "same size, no cell of the stage's own path to it was taken out later, and no",
             "cell was added to or taken from the nets that either path drives. The 95%",
             "column gives the difference that 95% of the endpoints meet or exceed.", ""]
    header = ["Class", "Ends at placement", "Mean (ns)", "Worst (ns)", "Ends at tree", "Mean (ns)", "Worst (ns)"]
    for table in tables:
        title = f"{table.level} at {table.period:.2f} ns"
        lines += [title, "-" * len(title), ""]
        figures = [f"extracted WNS {float(table.meta['wns_10_fill']):.3f} ns"] if "wns_10_fill" in table.meta else []
        for stage, name in STAGES.items():
            if f"wns_{stage}" in table.meta:
                wns = float(table.meta[f"wns_{stage}"])
                text = f"{name.lower()} {wns:.3f} ns"
                if "wns_10_fill" in table.meta:
                    text += f" (gap {float(table.meta['wns_10_fill']) - wns:+.3f} ns"
                    if f"margin_{stage}" in table.meta:
                        text += f", margin {float(table.meta[f'margin_{stage}']):.2f} ns"
                    text += ")"
                figures.append(text)
        lines += [f"{len(table.rows)} endpoints, {', '.join(figures)}.", ""]
        lines += ["All endpoints:", ""] + list_table(header, class_rows(table, False)) + [""]
        lines += ["Untouched endpoints:", ""] + list_table(header, class_rows(table, True)) + [""]
        lines += ["Tree slack less placement slack, endpoints untouched at both stages:", ""]
        lines += list_table(["Class", "Ends", "Mean (ns)", "Worst (ns)", "95% (ns)"], tree_rows(table)) + [""]
        lines += ["Worst endpoint of each stage:", ""]
        lines += list_table(["WNS of", "Endpoint", "Class", "Extracted (ns)", "Placement (ns)", "Tree (ns)",
                             "Changes after"], worst_rows(table)) + [""]
    return "\n".join(lines) + "\n"


def margins_document(tables):
    lines = ["Stage margins from untouched endpoints", "======================================", "",
             "The differences of the untouched endpoints of every layout, pooled by level",
             "and stage. A layout read at several periods counts once, at the first",
             "period given, since its differences hardly move with the period. The 95%",
             "column gives the difference that 95% of the endpoints meet or exceed, so a",
             "stage margin of its size, sign turned, covers them.", ""]
    first_tables = []
    for table in tables:
        if (table.level, table.layout) not in [(other.level, other.layout) for other in first_tables]:
            first_tables.append(table)
    rows = []
    for level in sorted({table.level for table in tables}):
        own = [table for table in first_tables if table.level == level]
        for stage, name in STAGES.items():
            found = []
            for table in own:
                found += differences(table.rows, stage, True)
            margins = sorted({table.meta[f"margin_{stage}"] for table in own if f"margin_{stage}" in table.meta})
            margin = ", ".join(f"{float(value):.2f}" for value in margins) or "--"
            if found:
                rows.append([level, name, str(len(own)), str(len(found)), ns(sum(found) / len(found)),
                             ns(min(found)), ns(lower_5(found)), margin])
            else:
                rows.append([level, name, str(len(own)), "0", "--", "--", "--", margin])
    lines += list_table(["Level", "Stage", "Layouts", "Endpoints", "Mean (ns)", "Worst (ns)", "95% (ns)",
                         "Margin now (ns)"], rows)
    lines += ["", "Tables read:", ""]
    for table in tables:
        used = any(table is other for other in first_tables)
        lines.append(f"- ``{table.path}`` ({table.level}, {table.period:.2f} ns, layout ``{table.layout}``"
                     + ("" if used else ", counted at another period") + ")")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="endpoint tables of the stage_endpoints session")
    parser.add_argument("--classes", required=True, help="rst file of the class tables")
    parser.add_argument("--margins", help="rst file of the margins over all tables given")
    args = parser.parse_args()

    try:
        tables = [read(path) for path in args.tables]
    except InputError as error:
        print(f"FAIL  classes: {error}")
        return 1
    with open(args.classes, "w", encoding="utf-8") as handle:
        handle.write(tables_document(tables))
    if args.margins:
        with open(args.margins, "w", encoding="utf-8") as handle:
            handle.write(margins_document(tables))
    for table in tables:
        for stage, name in STAGES.items():
            found = differences(table.rows, stage, True)
            print(f"{table.level} {table.period:.2f} ns {name.lower()}: {len(found)} of {len(table.rows)} "
                  f"endpoints untouched, difference mean {ns(sum(found) / len(found) if found else None)} "
                  f"worst {ns(min(found) if found else None)} ns")
    print(f"PASS  classes: {len(tables)} tables, {args.classes}" + (f", {args.margins}" if args.margins else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
