#!/usr/bin/env python3
"""Copy of a netlist with one instance pin moved to another net.

Makes the broken inputs on which each netlist check is seen to fail.
"""

import argparse
import re
import sys

import netlist
import scan_trace


def flop_behind(design, port):
    """The register that drives a port through buffers and inverters."""
    net = port
    while net in design.drivers:
        instance, pin = design.drivers[net]
        cell, pins = design.instances[instance]
        if scan_trace.FLOP.match(cell):
            return instance
        if not (scan_trace.BUFFER.match(cell) or scan_trace.INVERTER.match(cell)):
            break
        net = pins["A"]
    raise ValueError(f"{port} is not driven by a register through buffers")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance")
    target.add_argument("--flop-behind", metavar="PORT", help="the register that drives PORT")
    target.add_argument("--chain-flop", nargs=3, metavar=("RECORD", "CHAIN", "POSITION"),
                        help="the flop at POSITION (from 0 at scan_in) of a chain in the chain record")
    parser.add_argument("--pin", required=True)
    new = parser.add_mutually_exclusive_group(required=True)
    new.add_argument("--net")
    new.add_argument("--net-of", nargs=2, metavar=("INSTANCE", "PIN"),
                     help="the net on a pin of another instance, or of this one when INSTANCE is '.'")
    new.add_argument("--net-of-chain-flop", nargs=2, metavar=("POSITION", "PIN"),
                     help="the net on a pin of another flop of the same chain")
    arguments = parser.parse_args()

    design = netlist.read(arguments.source)
    if arguments.instance:
        instance = arguments.instance
    elif arguments.flop_behind:
        instance = flop_behind(design, arguments.flop_behind)
    else:
        record_path, chain, position = arguments.chain_flop
        cells = scan_trace.read_record(record_path)[int(chain)]["cells"]
        instance = cells[int(position)]
    if instance not in design.instances:
        raise ValueError(f"no instance {instance}")

    if arguments.net:
        net = arguments.net
    elif arguments.net_of:
        other, other_pin = arguments.net_of
        other = instance if other == "." else other
        net = design.instances[other][1][other_pin]
    else:
        position, other_pin = arguments.net_of_chain_flop
        net = design.instances[cells[int(position)]][1][other_pin]
    old = design.instances[instance][1][arguments.pin]

    with open(arguments.source) as source:
        text = source.read()
    start = text.find(f" {verilog_name(instance)} (")
    if start < 0:
        start = text.find(f" {verilog_name(instance)}(")
    if start < 0:
        raise ValueError(f"{instance} not found in the text")
    end = text.index(";", start)
    statement = text[start:end]
    pattern = re.compile(r"\.%s\(\s*%s\s*\)" % (re.escape(arguments.pin), re.escape(verilog_name(old).strip())))
    changed, count = pattern.subn(f".{arguments.pin}({verilog_name(net).strip()} )", statement)
    if count != 1:
        raise ValueError(f"pin {arguments.pin} of {instance} not found once")
    with open(arguments.copy, "w") as copy:
        copy.write(text[:start] + changed + text[end:])
    print(f"{instance}: {arguments.pin} moved from {old} to {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
