#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_out back to scan_in."""

import argparse
import re
import sys

import netlist

FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")


def read_record(path):
    chains = {}
    current = None
    with open(path) as record:
        for line in record:
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"chain (\d+) length (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(2)), "cells": []}
            elif current is None:
                raise ValueError(f"{path}: line before the first chain: {line}")
            elif line.startswith("lockup "):
                chains[current]["cells"].append(line.split()[1])
            else:
                chains[current]["cells"].append(line.replace("\\", ""))
    return chains


AND2 = re.compile(r"^AND2x")


def from_port(design, net, port):
    """True if the net is the port with its own polarity, through buffers,
    inverter pairs and plain assignments."""
    inversions = 0
    for _ in range(1000):
        if net == port:
            return inversions % 2 == 0
        if net in design.assigns:
            net = design.assigns[net]
            continue
        if net not in design.drivers:
            return False
        instance, pin = design.drivers[net]
        cell, pins = design.instances[instance][0], design.instances[instance][1]
        if pin != "Y":
            return False
        if INVERTER.match(cell):
            inversions += 1
        elif not BUFFER.match(cell):
            return False
        net = pins.get("A")
    return False


def trace(design, chain):
    """Cells from scan_in to scan_out, and the inversions between them."""
    net = f"scan_out[{chain}]"
    cells = []
    inversions = 0
    steps = 0
    while True:
        if net == f"scan_in[{chain}]":
            break
        if net in design.ports and design.ports[net] == "input":
            raise ValueError(f"chain {chain} reaches input port {net}")
        steps += 1
        if steps > 100000:
            raise ValueError(f"chain {chain} loops")
        if net in design.assigns:
            net = design.assigns[net]
            continue
        if net not in design.drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        instance, pin = design.drivers[net]
        cell = design.instances[instance][0]
        pins = design.instances[instance][1]
        if FLOP.match(cell) and pin == "QN":
            if not cell.startswith("SDF"):
                raise ValueError(f"chain {chain} meets plain flop {instance} ({cell})")
            cells.append((instance, "flop"))
            inversions += 1
            net = pins.get("SI")
        elif LATCH.match(cell) and pin == "Q":
            cells.append((instance, "latch"))
            net = pins.get("D")
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            net = pins.get("A")
        elif BUFFER.match(cell) and pin == "Y":
            net = pins.get("A")
        elif AND2.match(cell) and pin == "Y" and from_port(design, pins.get("B"), "scan_en"):
            # The chain's end is gated with scan_en, which the flush holds high.
            net = pins.get("A")
        elif AND2.match(cell) and pin == "Y" and from_port(design, pins.get("A"), "scan_en"):
            net = pins.get("B")
        else:
            raise ValueError(f"chain {chain}: {net} is driven by {instance} ({cell}.{pin})")
        if net is None:
            raise ValueError(f"chain {chain}: {instance} has its scan input open")
    cells.reverse()
    return cells, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("record", help="chain record of the stitch step")
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--header", required=True, help="chain parameters for the testbench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    errors = []
    lines = []
    design = netlist.read(arguments.netlist)
    record = read_record(arguments.record)

    flops = {name for name, (cell, _) in design.instances.items() if FLOP.match(cell)}
    seen = {}
    lengths = []
    polarities = []
    for chain in range(arguments.chains):
        try:
            cells, inversions = trace(design, chain)
        except ValueError as error:
            errors.append(str(error))
            lengths.append(0)
            polarities.append(0)
            continue
        chain_flops = [name for name, kind in cells if kind == "flop"]
        latches = [name for name, kind in cells if kind == "latch"]
        for name in chain_flops:
            if name in seen:
                errors.append(f"flop {name} is on chains {seen[name]} and {chain}")
            seen[name] = chain
        lengths.append(len(chain_flops))
        polarities.append(inversions % 2)
        lines.append(f"chain {chain:2d}  flops {len(chain_flops):5d}  latches {len(latches)}  "
                     f"inversions {inversions:5d}  scan_out {'inverted' if inversions % 2 else 'true'}")

        if chain not in record:
            errors.append(f"chain {chain} is missing from the chain record")
            continue
        expected = record[chain]
        if len(chain_flops) != expected["length"]:
            errors.append(f"chain {chain} has {len(chain_flops)} flops in the netlist, "
                          f"{expected['length']} in the chain record")
        traced = [name for name, _ in cells]
        if traced != expected["cells"]:
            for index, (got, want) in enumerate(zip(traced, expected["cells"])):
                if got != want:
                    break
            else:
                index = min(len(traced), len(expected["cells"]))
            errors.append(f"chain {chain} leaves the recorded order at position {index}")

    extra = sorted(set(record) - set(range(arguments.chains)))
    if extra:
        errors.append(f"chain record has chains {extra} beyond the {arguments.chains} scan ports")
    loose = sorted(flops - set(seen))
    for name in loose[:20]:
        errors.append(f"flop {name} ({design.instances[name][0]}) is on no chain")
    if len(loose) > 20:
        errors.append(f"{len(loose) - 20} more flops are on no chain")

    # The testbench expects the recorded lengths, so that a chain that the
    # netlist cut short or lengthened also fails the flush.
    delays = [record[chain]["length"] if chain in record else lengths[chain]
              for chain in range(arguments.chains)]
    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {arguments.chains};\n")
        header.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, delays)))
        header.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(map(str, polarities)))
        header.write(f"localparam int LONGEST = {max(delays)};\n")

    summary = [f"netlist {arguments.netlist}", f"chain record {arguments.record}",
               f"flops {len(flops)}, on chains {len(seen)}", ""] + lines
    summary += [f"error: {error}" for error in errors]
    summary.append(f"trace errors: {len(errors)}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
