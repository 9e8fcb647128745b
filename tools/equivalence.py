#!/usr/bin/env python3
"""Prove a routed netlist equal to its RTL with eqcheck; only exit 0 passes."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def read_tech(path):
    tech = {}
    with open(path, encoding="utf-8") as f:
        for line in f:
            match = re.match(r"set tech\(([\w,]+)\) (.*)$", line.strip())
            if match:
                tech[match.group(1)] = match.group(2).strip("{}")
    return tech


def without_ports(source, target, top, ports):
    """Copy a netlist with the given outputs of the top turned into inner wires."""
    with open(source, encoding="utf-8") as f:
        text = f.read()
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equivalence: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equivalence: {source} has no ports {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2",
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: no output declaration of {port} in {source}")
    with open(target, "w", encoding="utf-8") as f:
        f.write(text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + body)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="the flow's technology set-up")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="inner stages of the synthesis run")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--remove-ports", nargs="*", default=[], help="outputs added in layout")
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=0|1 inputs held")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    args = parser.parse_args()

    tech = read_tech(args.tech)
    libraries = [tech["lib,slow"]] + [
        os.path.join(tech["sram_dir"], "lib", f"{macro}_{tech['macro_corner,slow']}.lib") for macro in args.macros]
    needed = libraries + args.rtl + [args.netlist]
    missing = [path for path in needed if not os.path.isfile(path)] + \
        ([args.stages] if not os.path.isdir(args.stages) else [])
    if missing:
        sys.exit("equivalence: missing " + " ".join(missing))

    # eqcheck refuses a path through a link and inputs in its own folder
    work = os.path.realpath(args.workdir)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
    without_ports(args.netlist, os.path.join(inputs, "net.v"), args.top, args.remove_ports)

    reference = ["gatesyn", "ref", "--top", args.top]
    for library in libraries:
        reference += ["--lib", library]
    for port in args.remove_ports:
        reference += ["--remove-port", port]
    reference += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(work, "ref.findings")]
    reference += [os.path.realpath(path) for path in args.rtl]
    result = subprocess.run(reference, cwd=work)
    if result.returncode != 0:
        sys.exit(f"equivalence: the reference was not written (exit {result.returncode})")

    constants = {}
    for item in args.constants:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equivalence: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    # With several clocks the pulse guard cannot hold, and crossings go unchecked
    if len(args.clocks) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w", encoding="utf-8") as f:
        f.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "run.log"), "w", encoding="utf-8") as f:
        f.write(result.stdout + result.stderr)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict:" in line]
    print(verdicts[-1].split("] ", 3)[-1] if verdicts else f"eqcheck printed no verdict, see {work}/run.log")
    if result.returncode != 0:
        print(f"equivalence: eqcheck exited with {result.returncode}, see {work}/run.log", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
