#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG: macros by kind, cells by unit.

usage: layout_picture.py DEF OUT.png [--width PIXELS] [--window X0 Y0 X1 Y1] --lef FILE ... [--markers DRC.rpt]
"""
import argparse
import re
import struct
import zlib

# Macro colours by master
MACRO_COLOURS = {
    "fakeram7_256x256": (40, 80, 160),
    "fakeram7_256x32": (220, 120, 30),
    "fakeregfile_128x64": (40, 150, 70),
    "fakeram7_2048x39": (130, 60, 160),
}

# Cell colours by the first part of the instance name
UNIT_COLOURS = [
    ("u_xbar", (90, 140, 220)),
    ("u_linkmgr", (240, 170, 80)),
    ("g_engine", (220, 70, 70)),
    ("u_harq", (180, 110, 220)),
    ("u_grant", (180, 110, 220)),
    ("u_feedback", (180, 110, 220)),
    ("u_egress", (60, 190, 190)),
    ("u_enqueue", (110, 200, 90)),
    ("u_ingress", (110, 200, 90)),
    ("u_desc", (110, 200, 90)),
    ("u_csr", (150, 150, 150)),
    ("u_mbist", (150, 150, 150)),
]
OTHER_COLOUR = (200, 200, 200)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    comps = []
    in_comps = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    buffer = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_comps = True
            elif line.startswith("END COMPONENTS"):
                in_comps = False
            elif in_comps:
                buffer += " " + line.strip()
                if buffer.rstrip().endswith(";"):
                    match = pattern.search(buffer)
                    if match:
                        name, master, x, y, orient = match.groups()
                        comps.append((name, master, int(x) / units, int(y) / units, orient))
                    buffer = ""
    return die, comps


def colour_of(name):
    name = name.lstrip("\\")
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER_COLOUR


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in microns")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--markers", help="router DRC report; each marker is drawn as a black square")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, comps = read_def(args.def_file)
    if die is None or not comps:
        raise SystemExit("no die area or no placed components in " + args.def_file)

    x0, y0, x1, y1 = args.window if args.window else die
    scale = args.width / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray([255, 255, 255] * width * height)

    def fill(ux0, uy0, ux1, uy1, colour):
        if ux1 < x0 or ux0 > x1 or uy1 < y0 or uy0 > y1:
            return
        px0 = max(0, int((ux0 - x0) * scale))
        px1 = min(width, max(px0 + 1, int((ux1 - x0) * scale)))
        py0 = max(0, int((y1 - uy1) * scale))
        py1 = min(height, max(py0 + 1, int((y1 - uy0) * scale)))
        for py in range(py0, py1):
            start = (py * width + px0) * 3
            pixels[start:start + (px1 - px0) * 3] = bytes(colour) * (px1 - px0)

    missing = set()
    macros = []
    for name, master, x, y, orient in comps:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master in MACRO_COLOURS:
            macros.append((x, y, x + w, y + h, MACRO_COLOURS[master]))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            fill(x, y, x + w, y + h, colour_of(name))
    for box in macros:
        fill(*box)

    # Router markers, 3 pixels wide so that single ones show
    marker_count = 0
    if args.markers:
        half = 1.5 / scale
        with open(args.markers) as report:
            for line in report:
                found = re.search(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)", line)
                if found:
                    mx = (float(found.group(1)) + float(found.group(3))) / 2
                    my = (float(found.group(2)) + float(found.group(4))) / 2
                    fill(mx - half, my - half, mx + half, my + half, (0, 0, 0))
                    marker_count += 1

    # Die edge
    for px in range(width):
        for py in (0, height - 1):
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = b"\x00\x00\x00"
    for py in range(height):
        for px in (0, width - 1):
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = b"\x00\x00\x00"

    write_png(args.png_file, width, height, pixels)
    if missing:
        print("no LEF size for: " + ", ".join(sorted(missing)[:10]))
    print(f"{args.png_file}: {width} x {height} pixels, {len(comps)} components, {len(macros)} macros"
          + (f", {marker_count} markers" if args.markers else ""))


if __name__ == "__main__":
    main()
