#!/usr/bin/env python3
"""BIST register map as JSON, read from the register chapter's map and BIST section."""

import json
import re
import sys


def tables(lines):
    """Yield (first line number, rows) of each simple table, a row a list of cells."""
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[index]):
            index += 1
            continue
        border = lines[index]
        columns = [(match.start(), match.end()) for match in re.finditer("=+", border)]
        start = index
        rows = []
        borders = 1
        index += 1
        while index < len(lines) and borders < 3:
            line = lines[index]
            if line == border:
                borders += 1
            elif line.strip():
                cells = []
                for number, (left, right) in enumerate(columns):
                    end = len(line) if number == len(columns) - 1 else columns[number + 1][0]
                    cells.append(line[left:end].strip())
                rows.append(cells)
            index += 1
        yield start, rows[1:]


def section(lines, title):
    for number in range(len(lines) - 1):
        if lines[number] == title and re.fullmatch(r"-+", lines[number + 1]):
            end = number + 2
            while end < len(lines) - 1 and not re.fullmatch(r"-+", lines[end + 1]):
                end += 1
            return lines[number + 2:end]
    sys.exit(f"register_map: no section {title}")


def map_rows(lines):
    """The map's registers: name, offset, access and reset, a continuation row joined to the one above."""
    rows = []
    for _, table in tables(section(lines, "Map")):
        for offset, name, access, reset in table:
            if offset:
                rows.append({"name": name, "offset": int(offset, 16), "access": access, "reset": reset})
            else:
                rows[-1]["name"] += " " + name
    return rows


def bits(text):
    msb, _, lsb = text.partition(":")
    return int(msb), int(lsb or msb)


def bist_registers(lines):
    """Registers of the BIST section with their fields, from each bold heading and the table after it."""
    body = section(lines, "BIST")
    headings = []
    for number, line in enumerate(body):
        names = re.findall(r"\*\*(\w+)\*\* \((0x[0-9A-F]+)[^)]*?(\w+)\)", line)
        if names:
            count = re.search(r"n = 0 to ([0-9]+)", line)
            headings.append((number, names, int(count.group(1)) + 1 if count else 0))
    registers = []
    table_list = list(tables(body))
    for position, (number, names, repeated) in enumerate(headings):
        end = headings[position + 1][0] if position + 1 < len(headings) else len(body)
        fields = [rows for start, rows in table_list if number < start < end]
        if not fields:
            sys.exit(f"register_map: no field table under {names[0][0]}")
        for name, offset, access in names:
            register = {"name": name, "offset": int(offset, 16), "access": access, "fields": [], "repeated": repeated}
            registers.append(register)
        for field_bits, field_name, description in fields[0]:
            if not field_bits:
                registers[-1]["fields"][-1]["description"] += " " + description
                continue
            owners = [register for register in registers[-len(names):]
                      if len(names) == 1 or register["name"].endswith(field_name.upper())]
            if len(owners) != 1:
                sys.exit(f"register_map: field {field_name} fits no single register of {names}")
            msb, lsb = bits(field_bits)
            owners[0]["fields"].append({"name": field_name, "msb": msb, "lsb": lsb, "description": description})
    return registers


def macro_numbers(lines):
    body = section(lines, "BIST")
    for _, rows in tables(body):
        if rows and rows[0][0].startswith("0 to"):
            macros = []
            for numbers, memories in rows:
                kind, macro = re.fullmatch(r"(.+?) [0-9].* \(``(\w+)``\)", memories).groups()
                first = int(re.search(r"[0-9]+", memories[len(kind):]).group())
                indexes = [int(value) for value in re.findall(r"[0-9]+", numbers)]
                if " to " in numbers:
                    indexes = list(range(indexes[0], indexes[1] + 1))
                for count, index in enumerate(indexes):
                    macros.append({"index": index, "memories": kind, "number": first + count, "macro": macro})
            return macros
    sys.exit("register_map: no macro numbering table in the BIST section")


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        lines = file.read().splitlines()
    in_map = {row["name"].split()[0]: row for row in map_rows(lines)}
    macros = macro_numbers(lines)

    # The BIST section and the map must agree on every register.
    registers = []
    for register in bist_registers(lines):
        name = register["name"]
        mapped = in_map.get(name.replace("_n", "_0") if register["repeated"] else name)
        if not mapped:
            sys.exit(f"register_map: {name} is not in the map")
        if (mapped["offset"], mapped["access"]) != (register["offset"], register["access"]):
            sys.exit(f"register_map: {name} differs between the map and the BIST section")
        entry = {key: register[key] for key in ("access", "fields")}
        entry["reset"] = mapped["reset"]
        if register["repeated"]:
            if register["repeated"] != len(macros):
                sys.exit(f"register_map: {name} repeats {register['repeated']} times for {len(macros)} macros")
            for index in range(register["repeated"]):
                registers.append({"name": name.replace("_n", f"_{index}"),
                                  "offset": f"0x{register['offset'] + 4 * index:04X}", **entry})
        else:
            registers.append({"name": name, "offset": f"0x{register['offset']:04X}", **entry})
    bist_map = {name for name, row in in_map.items() if 0x0100 <= row["offset"] <= 0x03FF}
    missing = bist_map - {register["name"] for register in registers}
    if missing:
        sys.exit(f"register_map: in the map but not in the BIST section: {sorted(missing)}")

    result = {
        "generated": "by scripts/register_map.py from doc/registers.rst (Register map, sections Map and BIST)",
        "block": "fundao_qm",
        "bus": "AXI4-Lite on clk_cfg, 32-bit registers at byte offsets",
        "registers": registers,
        "macros": macros,
    }
    with open(target, "w") as file:
        json.dump(result, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
