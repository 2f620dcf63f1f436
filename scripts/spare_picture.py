#!/usr/bin/env python3
"""Vicosa-CBR picture of where the spare cells sit, from a placed or routed DEF.

    spare_picture.py DEF OUT.png LEF...

Draws the core at 640 pixels across: standard cells as a grey density
map, macros in dark grey, the writers' capture registers (cap_*) in green,
the ECO taps (eco_tap_*) in blue and each spare cell (spare_*) as a red
mark. The LEF files give the cell sizes. A DEF without spare cells, a
component whose cell no LEF gives, or a line of the COMPONENTS section that
cannot be read stops the script with exit 1. The PNG is written with zlib
alone.
"""

import re
import struct
import sys
import zlib

WIDTH = 640


class PictureError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    cells = []
    in_components = False
    pending = ""
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                statement, pending = pending.strip(), ""
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if not match:
                    if "+ PLACED" in statement or "+ FIXED" in statement:
                        raise PictureError(f"{path}: cannot read '{statement[:120]}'")
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    raise PictureError(f"{path}: no LEF gives the size of {master} ({name})")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height))
    if units is None or die is None:
        raise PictureError(f"{path}: no UNITS or DIEAREA")
    return [d / units for d in die], cells


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) < 4:
        raise PictureError(__doc__)
    sizes = lef_sizes(argv[3:])
    (x0, y0, x1, y1), cells = read_def(argv[1], sizes)
    scale = WIDTH / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    density = [0.0] * (WIDTH * height)
    pixels = bytearray([255] * (WIDTH * height * 3))

    def box(x, y, w, h):
        left = max(0, int((x - x0) * scale))
        right = min(WIDTH - 1, int((x + w - x0) * scale))
        top = max(0, height - 1 - int((y + h - y0) * scale))
        bottom = min(height - 1, height - 1 - int((y - y0) * scale))
        return left, right, top, bottom

    def fill(x, y, w, h, colour, grow=0):
        left, right, top, bottom = box(x, y, w, h)
        for row in range(max(0, top - grow), min(height - 1, bottom + grow) + 1):
            for col in range(max(0, left - grow), min(WIDTH - 1, right + grow) + 1):
                at = (row * WIDTH + col) * 3
                pixels[at:at + 3] = bytes(colour)

    marks = {"spare": [], "cap": [], "tap": []}
    for name, master, x, y, w, h in cells:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if w * h > 100:
            continue
        left, right, top, bottom = box(x, y, w, h)
        share = w * h * scale * scale
        density[top * WIDTH + left] += share
        leaf = name.split("/")[-1]
        if name.startswith("spare_"):
            marks["spare"].append((x, y, w, h))
        elif leaf.startswith("cap_") and name.startswith("u_writer"):
            marks["cap"].append((x, y, w, h))
        elif name.startswith("eco_tap_"):
            marks["tap"].append((x, y, w, h))
    if not marks["spare"]:
        raise PictureError(f"{argv[1]}: no spare_* cell")
    for index, value in enumerate(density):
        if value > 0:
            shade = 255 - int(150 * min(1.0, value))
            pixels[index * 3:index * 3 + 3] = bytes((shade, shade, shade))
    for name, master, x, y, w, h in cells:
        if w * h > 100:
            fill(x, y, w, h, (90, 90, 90))
    for x, y, w, h in marks["cap"]:
        fill(x, y, w, h, (40, 160, 40))
    for x, y, w, h in marks["tap"]:
        fill(x, y, w, h, (30, 60, 220), grow=2)
    for x, y, w, h in marks["spare"]:
        fill(x, y, w, h, (220, 20, 20), grow=1)
    write_png(argv[2], pixels, WIDTH, height)
    print(f"{argv[2]}: {len(marks['spare'])} spare cells, {len(marks['cap'])} capture registers, "
          f"{len(marks['tap'])} ECO taps, {WIDTH} x {height} pixels")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except PictureError as error:
        print(f"spare_picture: {error}", file=sys.stderr)
        sys.exit(1)
