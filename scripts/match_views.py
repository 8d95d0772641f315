#!/usr/bin/env python3
"""Hand-off views against the final layout: GDS cells, LEF pins and size, Liberty pins, SDC reads, pin order."""

import argparse
import csv
import os
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, problems, summary):
        if problems:
            self.failed += 1
            self.lines.append(f"FAIL {name}: {len(problems)} mismatches")
            self.lines.extend(f"  {problem}" for problem in problems[:20])
            if len(problems) > 20:
                self.lines.append(f"  and {len(problems) - 20} more")
        else:
            self.lines.append(f"PASS {name}: {summary}")

    def note(self, text):
        self.lines.append(f"  note: {text}")


# Layout
def read_def(path):
    """Die area, pins {name: (direction, use, {(layer, rect)})} and the masters of every component."""
    units = None
    die = None
    pins = {}
    masters = set()
    part = None
    statement = ""
    with open(path) as file:
        for line in file:
            if part is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?[0-9]+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("COMPONENTS "):
                    part = "components"
                elif line.startswith("PINS "):
                    part = "pins"
                elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    if pins and masters:
                        break
                continue
            if line.startswith("END "):
                part = None
                continue
            if part == "components":
                words = line.split()
                if words and words[0] == "-":
                    masters.add(words[2])
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            name, pin = def_pin(statement)
            pins[name] = pin
            statement = ""
    return units, die, pins, masters


def def_pin(statement):
    words = statement.replace("(", " ").replace(")", " ").split()
    name = words[1]
    direction = use = None
    shapes = set()
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" or word == ";":
            index += 1
            continue
        if word == "DIRECTION":
            direction = words[index + 1]
            index += 2
        elif word == "USE":
            use = words[index + 1]
            index += 2
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [int(value) for value in words[index + 2:index + 6]]
            pending.append((layer, numbers))
            index += 6
        elif word in ("FIXED", "PLACED", "FIRM", "COVER"):
            x, y = int(words[index + 1]), int(words[index + 2])
            turn = ORIENTATIONS[words[index + 3]]
            for layer, (x0, y0, x1, y1) in pending:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                shapes.add((layer, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
            pending = []
            index += 4
        elif word in ("NET", "SPECIAL", "PORT"):
            index += 2 if word == "NET" else 1
        else:
            raise ValueError(f"pin {name}: no reading of '{word}' in the DEF")
    if pending:
        raise ValueError(f"pin {name}: shapes without a placement in the DEF")
    return name, (direction, use, shapes)


# Views
def read_lef(path, units):
    """Size in database units and pins {name: (direction, use, {(layer, rect)})} of the one macro."""
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = [None, None, set()]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name][0] = words[1]
            elif name and words[0] == "USE":
                pins[name][1] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                rect = tuple(round(float(value) * units) for value in words[1:5])
                pins[name][2].add((layer, rect))
    return size, {key: tuple(value) for key, value in pins.items()}


def read_netlist_ports(path):
    """Ports {name: direction} of the top module, buses in bits."""
    ports = {}
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("module fundao_qm"):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(?:\[([0-9]+):([0-9]+)\])?\s*([^;]+);", line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in (part.strip() for part in names.split(",")):
                    if msb is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule|[A-Za-z_][\w$]* +\S+ *\()", line):
                break
    return ports


def read_liberty_pins(path):
    """Cell name and pins {name: direction} of a timing model; supply pins are left out."""
    cells = []
    pins = {}
    current = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cells.append(match.group(1))
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if match and current:
                pins[current] = match.group(1)
                current = None
    return cells, pins


# Checks
def check_gds(report, gds, masters, allowed_empty):
    try:
        import klayout.db as db
    except ImportError as error:
        report.check("gds", [f"can't read the GDS: {error}"], "")
        return
    layout = db.Layout()
    layout.read(gds)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["fundao_qm"]:
        problems.append(f"top cells {tops}, not fundao_qm alone")
    empty = []
    for master in sorted(masters):
        cell = layout.cell(master)
        if cell is None:
            problems.append(f"{master} is placed in the DEF and has no cell in the GDS")
        elif cell.bbox().empty():
            if allowed_empty and re.fullmatch(allowed_empty, master):
                empty.append(master)
            else:
                problems.append(f"{master} is empty in the GDS")
    report.check("gds", problems, f"top cell fundao_qm; all {len(masters)} masters of the DEF have a cell, "
                                  f"{len(masters) - len(empty)} with shapes")
    if empty:
        report.note(f"empty in the GDS, as the flow allows ({allowed_empty}), the kit having no layout of them: "
                    + ", ".join(empty))


def check_lef(report, units, die, def_pins, size, lef_pins):
    problems = []
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        problems.append(f"LEF size {size} against the DEF's die {die_size} (database units)")
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            problems.append(f"{name} is in the DEF and not in the LEF")
            continue
        if name not in def_pins:
            problems.append(f"{name} is in the LEF and not in the DEF")
            continue
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if (def_direction, def_use) != (lef_direction, lef_use):
            problems.append(f"{name}: {lef_direction} {lef_use} in the LEF, {def_direction} {def_use} in the DEF")
        offset = {(layer, (x0 + die[0], y0 + die[1], x1 + die[0], y1 + die[1])) for layer, (x0, y0, x1, y1) in lef_shapes}
        if offset != def_shapes:
            only_lef = sorted(offset - def_shapes)[:2]
            only_def = sorted(def_shapes - offset)[:2]
            problems.append(f"{name}: shapes differ, LEF alone {only_lef}, DEF alone {only_def}")
    shapes = sum(len(pin[2]) for pin in lef_pins.values())
    report.check("lef", problems, f"size {die_size[0] / units} x {die_size[1] / units} um as the DEF's die; "
                                  f"{len(lef_pins)} pins with {shapes} shapes equal to the DEF's")


def check_liberty(report, path, ports):
    cells, pins = read_liberty_pins(path)
    problems = []
    if cells != ["fundao_qm"]:
        problems.append(f"cells {cells}, not fundao_qm alone")
    for name in sorted(set(ports) | set(pins)):
        if name not in pins:
            problems.append(f"port {name} of the netlist is not a pin of the model")
        elif name not in ports:
            problems.append(f"pin {name} of the model is not a port of the netlist")
        elif pins[name] != ports[name]:
            problems.append(f"{name}: {pins[name]} in the model, {ports[name]} in the netlist")
    report.check(f"liberty {os.path.basename(path)}", problems,
                 f"{len(pins)} pins, names and directions as the netlist's ports")


def check_sdc(report, path, log_path):
    problems = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            code = line.split("#", 1)[0]
            if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|-reference_pin|\[\s*file\b", code):
                problems.append(f"line {number} needs another file or the sign-off's helper: {line.strip()}")
            if re.search(r"(^|[\s{\"])/[\w.]", code):
                problems.append(f"line {number} names an absolute path: {line.strip()}")
    if not os.path.exists(log_path):
        problems.append(f"no reading log {log_path}")
    else:
        with open(log_path) as file:
            lines = file.read().splitlines()
        try:
            start = next(index for index, line in enumerate(lines) if line.startswith("reading constraints"))
            end = next(index for index, line in enumerate(lines) if line == "constraints read")
        except StopIteration:
            start = end = None
            problems.append("the netlist session did not finish reading it: "
                            + "; ".join(line for line in lines if "ERROR" in line or "Error" in line)[:300])
        if start is not None:
            for line in lines[start + 1:end]:
                if re.search(r"WARNING|ERROR|Warning|Error", line):
                    problems.append(line)
        status = [line for line in lines if line.startswith("exit status")]
        if status != ["exit status 0"]:
            problems.append(f"reader ended with {status or 'no status'}")
    report.check(f"sdc {os.path.basename(path)}", problems,
                 "read on the final netlist without a warning; names no other file")


def check_pins(report, path, size, units, lef_pins):
    rows = []
    with open(path) as file:
        for row in csv.DictReader(file):
            rows.append(row)
    problems = []
    signal = {name: pin for name, pin in lef_pins.items() if pin[1] == "SIGNAL"}
    listed = {}
    for row in rows:
        rect = tuple(round(float(row[key]) * units) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        listed.setdefault(row["port"], set()).add((row["layer"], rect))
        pin = signal.get(row["port"])
        if pin and row["direction"].upper() != pin[0]:
            problems.append(f"{row['port']}: {row['direction']} in the pin order, {pin[0]} in the LEF")
        edge = {"west": rect[0] == 0, "east": rect[2] == size[0],
                "south": rect[1] == 0, "north": rect[3] == size[1]}.get(row["edge"])
        if not edge:
            problems.append(f"{row['port']}: listed on the {row['edge']} edge, LEF shape at {rect}")
    for name in sorted(set(signal) | set(listed)):
        if name not in listed:
            problems.append(f"{name} is a pin of the LEF and missing from the pin order")
        elif name not in signal:
            problems.append(f"{name} is in the pin order and not a signal pin of the LEF")
        elif listed[name] != signal[name][2]:
            problems.append(f"{name}: {sorted(listed[name])} in the pin order, {sorted(signal[name][2])} in the LEF")
    for edge, axis in (("west", "y0_um"), ("east", "y0_um"), ("south", "x0_um"), ("north", "x0_um")):
        along = [(int(row["index"]), float(row[axis])) for row in rows if row["edge"] == edge]
        if [position for _, position in sorted(along)] != sorted(position for _, position in along):
            problems.append(f"{edge} edge: the index does not follow the position")
    report.check("pins", problems, f"{len(rows)} ports on their edges, layers and positions as in the LEF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-empty", default="")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    units, die, def_pins, masters = read_def(arguments.def_file)
    if not (units and die and def_pins and masters):
        sys.exit(f"match_views: no units, die area, pins or components in {arguments.def_file}")
    check_gds(report, arguments.gds, masters, arguments.gds_empty)
    size, lef_pins = read_lef(arguments.lef, units)
    check_lef(report, units, die, def_pins, size, lef_pins)
    ports = read_netlist_ports(arguments.netlist)
    if not ports:
        report.check("netlist", [f"no ports of fundao_qm in {arguments.netlist}"], "")
    if not arguments.liberty:
        report.check("liberty", ["no timing model given"], "")
    for path in arguments.liberty:
        check_liberty(report, path, ports)
    if not arguments.sdc:
        report.check("sdc", ["no constraints given"], "")
    for path in arguments.sdc:
        log = os.path.join(os.path.dirname(path), "work", "read_" + os.path.basename(path)[:-4] + ".log")
        check_sdc(report, path, log)
    check_pins(report, arguments.pins, size, units, lef_pins)

    verdict = "FAIL" if report.failed else "PASS"
    report.lines.append(f"{verdict} match_views: {report.failed} of the checks above failed")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
