#!/usr/bin/env python3
"""The flow's corner extractions against sign-off's timing: the slack of the paths
that sign-off reports, timed again on the flow's SPEF of the same corner, with the
constraints as sign-off read them."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_", "typ": "typ_", "fast": "fast_"}


def reported_paths(report):
    """(endpoint pin, startpoint, slack) of each path in a sign-off timing report."""
    paths = []
    last_pin = None
    open_path = False
    start = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            open_path = True
            last_pin = None
            start = line.split()[1]
        match = re.match(r"^\s+(?:[-\d.]+\s+){1,5}[v^]\s+(\S+)\s+\(", line)
        if match:
            last_pin = match.group(1)
        if open_path and re.search(r"data arrival time\s*$", line) and last_pin:
            paths.append([last_pin, start, None])
            open_path = False
        match = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and paths and paths[-1][2] is None:
            paths[-1][2] = float(match.group(1))
    return [(pin, start, slack) for pin, start, slack in paths if slack is not None]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run's folder of the level")
    parser.add_argument("--spef", required=True, help="the flow's extraction without the corner and suffix")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--timer", required=True, help="command of the timer, the one that sign-off runs")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--bound", type=float, default=0.010)
    parser.add_argument("--cell-lib-dir", type=Path, help="folder of the cell Liberty that sign-off reads, "
                        "for a second session that differs from sign-off's in the parasitics alone")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    rows = []
    faults = []
    for corner, prefix in CORNERS.items():
        folders = sorted((args.signoff / "timing" / args.mode).glob(prefix + "*"))
        if len(folders) != 1:
            faults.append(f"no single sign-off timing folder for {corner} in {args.signoff}")
            continue
        endpoints = []
        for kind, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            report = folders[0] / name
            if not report.is_file():
                faults.append(f"no {report}")
                continue
            found = reported_paths(report)
            if not found:
                faults.append(f"no path read from {report}")
            endpoints += [(kind, pin, start, slack) for pin, start, slack in found]
        if not endpoints:
            continue
        listing = args.work / f"{args.level}.{corner}.endpoints"
        listing.write_text("".join(f"{kind} {pin} {start}\n" for kind, pin, start, _ in endpoints))
        log = args.work / f"{args.level}.{corner}.log"
        effective = folders[0] / "effective.sdc"
        if not effective.is_file():
            faults.append(f"no {effective}")
            continue
        sessions = {"flow": ""}
        if args.cell_lib_dir:
            cell_lib = args.cell_lib_dir / f"sg13g2_stdcell_{folders[0].name}.lib"
            if not cell_lib.is_file():
                faults.append(f"no {cell_lib}")
                continue
            sessions["cells"] = str(cell_lib)
        slacks = {}
        for session, cell_lib in sessions.items():
            log = args.work / f"{args.level}.{corner}.{session}.log"
            environment = dict(os.environ, FLOW_CORNER=corner, CHECK_SPEF=f"{args.spef}.{corner}.spef",
                               CHECK_ENDPOINTS=str(listing), CHECK_SDC=str(effective.resolve()),
                               CHECK_CELL_LIB=cell_lib)
            with log.open("w") as output:
                run = subprocess.run(shlex.split(args.timer) + ["scripts/checks/endpoint_slack.tcl"],
                                     env=environment, stdout=output, stderr=subprocess.STDOUT)
            if run.returncode != 0:
                faults.append(f"the {corner} {session} session failed, see {log}")
                continue
            for line in log.read_text().splitlines():
                words = line.split()
                if len(words) == 4 and words[0] == "SLACK":
                    slacks[(session, words[1], words[2])] = None if words[3] == "none" else float(words[3])
        for kind, pin, start, slack in endpoints:
            timed = [slacks.get((session, kind, pin)) for session in sessions]
            if None in timed:
                faults.append(f"{corner} {kind} {pin}: not timed in every session")
                continue
            rows.append((corner, kind, pin, slack, *timed))

    both = bool(args.cell_lib_dir)
    print(f"{'corner':6} {'check':5} {'sign-off':>9} {'flow':>9} {'diff':>8}" +
          (f" {'cells':>9} {'diff':>8}" if both else "") + "  endpoint")
    for row in rows:
        corner, kind, pin, slack, flow = row[:5]
        extra = f" {row[5]:9.4f} {row[5] - slack:+8.4f}" if both else ""
        print(f"{corner:6} {kind:5} {slack:9.4f} {flow:9.4f} {flow - slack:+8.4f}{extra}  {pin}")
    # The bound holds for the session on sign-off's own cell Liberty, where
    # only the parasitics can differ; the flow's own session is reported
    judged = 5 if both else 4
    worst = max(rows, key=lambda row: abs(row[judged] - row[3]), default=None)
    flow_worst = max(rows, key=lambda row: abs(row[4] - row[3]), default=None)
    if worst and abs(worst[judged] - worst[3]) > args.bound:
        faults.append(f"{worst[0]} {worst[1]} {worst[2]} differs by {worst[judged] - worst[3]:+.4f} ns")
    for fault in faults:
        print(f"  fault: {fault}")
    if worst:
        summary = (f"{len(rows)} paths at slow, typ and fast; on the same cell Liberty largest difference "
                   f"{worst[judged] - worst[3]:+.4f} ns ({worst[0]} {worst[1]} {worst[2]}); with the flow's "
                   f"{flow_worst[4] - flow_worst[3]:+.4f} ns ({flow_worst[0]} {flow_worst[1]} {flow_worst[2]})")
    else:
        summary = "no paths"
    verdict = "FAIL" if faults or not rows else "PASS"
    print(f"{verdict}  rc-agreement {args.level}: {summary}, bound {args.bound} ns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
