#!/usr/bin/env python3
"""Inputs and job file of one eqcheck run."""

import argparse
import fnmatch
import pathlib
import re
import shutil
import sys


def drop_output_ports(text, top, ports):
    """Turns the named outputs of the top module into plain wires."""
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"equiv_job: no module {top} in the netlist")
    names = [name.strip() for name in module.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_job: {top} has no port {port}")
        if re.search(r"\b(input|output|inout)\b", module.group(1)):
            sys.exit(f"equiv_job: {top} declares its ports in the header, which this script can't edit")
    kept = [name for name in names if name not in ports]
    header = f"module {top}(" + ", ".join(kept) + ");"
    text = text[:module.start()] + header + text[module.end():]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        found = declaration.search(text)
        if not found:
            sys.exit(f"equiv_job: no output declaration of {port}")
        # A netlist that already declares the wire keeps that one.
        has_wire = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", text, re.M)
        replacement = "" if has_wire else found.group(1) + "wire" + found.group(2) + port + ";"
        text = text[:found.start()] + replacement + text[found.end():]
    return text


def drop_cells(text, patterns):
    """Removes instances of cells that have no function, such as taps."""
    types = "|".join(re.escape(pattern).replace(r"\*", r"[\w$]*").replace(r"\?", r"[\w$]")
                     for pattern in patterns)
    instance = re.compile(r"^[ \t]*(?:" + types + r")[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;[ \t]*\n?",
                          re.M | re.S)
    dropped = 0

    def drop(found):
        nonlocal dropped
        # A connected pin means the cell may hold logic, so the run stops.
        if found.group(2).strip():
            sys.exit(f"equiv_job: {found.group(1)} has connected pins and can't be dropped")
        dropped += 1
        return ""

    return instance.sub(drop, text), dropped


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stages", type=pathlib.Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--drop-port", nargs="*", default=[])
    parser.add_argument("--drop-cell", nargs="*", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    # Inputs
    # The checker refuses inputs in its own folder, so they go one level down.
    inputs = args.work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    shutil.copy(args.reference, inputs / "reference.v")
    shutil.copy(f"{args.reference}.boxes", inputs / "reference.v.boxes")
    netlist = args.netlist.read_text()
    if args.drop_port:
        netlist = drop_output_ports(netlist, args.top, args.drop_port)
    if args.drop_cell:
        netlist, dropped = drop_cells(netlist, args.drop_cell)
        print(f"equiv_job: {dropped} instances without connections dropped ({' '.join(args.drop_cell)})")
    (inputs / "netlist.v").write_text(netlist)
    if args.stages:
        shutil.copytree(args.stages, inputs / "stages")

    # Job
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv_job: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.liberty)}",
        "coarse_cells: true",
        "mode: replace",
        # An x of the RTL (a unique case with no match, a read past the end of
        # an array) is a don't-care here, as it is for synthesis.
        "golden_x: dont_care",
        "no_guess: true",
        f"clock: {yaml_list(args.clock)}",
    ]
    # The guard against pulses stays off with two clocks. With it on, the
    # placed netlist ran 13 minutes and ended without an answer.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    if args.stages:
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    (args.work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
