#!/usr/bin/env python3
"""Share of standard cells in each threshold-voltage flavour of a netlist."""

import argparse
import re
import sys

import netlist

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share, percent")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    design = netlist.read(arguments.netlist)
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    excluded = {"macros": 0, "taps and fill": 0}
    unread = {}
    for name, (cell, _) in design.instances.items():
        if MACRO.match(cell):
            excluded["macros"] += 1
        elif PHYSICAL.match(cell):
            excluded["taps and fill"] += 1
        elif match := CELL.match(cell):
            counts[FLAVOURS[match.group(2)]] += 1
        else:
            unread.setdefault(cell, []).append(name)

    total = sum(counts.values())
    lines = [f"netlist {arguments.netlist}", ""]
    lines.append(f"{'flavour':8s} {'cells':>8s} {'share':>7s}")
    for flavour, count in counts.items():
        share = 100.0 * count / total if total else 0.0
        lines.append(f"{flavour:8s} {count:8d} {share:6.2f}%")
    lines.append(f"{'total':8s} {total:8d}")
    lines.append("")
    lines.append(f"left out: {excluded['macros']} macros, {excluded['taps and fill']} taps and fill cells")

    errors = []
    for cell, names in sorted(unread.items()):
        errors.append(f"{len(names)} cells of {cell} have no readable flavour, first {names[0]}")
    if total == 0:
        errors.append("no standard cells found")
    slvt = 100.0 * counts["SLVT"] / total if total else 0.0
    if slvt > arguments.slvt_limit:
        errors.append(f"SLVT share {slvt:.2f}% is over the limit of {arguments.slvt_limit:g}%")
    lines += [f"error: {error}" for error in errors]
    if errors:
        lines.append(f"FAIL vt_share: SLVT {slvt:.2f}% (limit {arguments.slvt_limit:g}%), {len(errors)} errors")
    else:
        lines.append(f"PASS vt_share: SLVT {slvt:.2f}% (limit {arguments.slvt_limit:g}%)")

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
