"""Draws the placed cells of a database as a PNG, coloured by unit, with macros in grey.

Run as: openroad -exit -no_init -python scripts/layout_picture.py DATABASE.odb OUTPUT.png [WIDTH]
"""

import struct
import sys
import zlib

import odb
from openroad import Design, Tech

UNITS = [
    ("u_mixer_halfband1", (230, 85, 13)),
    ("u_halfband2", (253, 141, 60)),
    ("u_halfband3", (253, 190, 133)),
    ("u_overlap_buffer", (117, 107, 177)),
    ("u_fft", (49, 130, 189)),
    ("u_pilot_extractor", (49, 163, 84)),
    ("u_config_link", (161, 217, 155)),
    ("u_tracker", (222, 45, 38)),
    ("u_output_unit", (252, 146, 114)),
]
BACKGROUND = (255, 255, 255)
CORE = (240, 240, 240)
MACRO = (90, 90, 90)
OTHER = (189, 189, 189)


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database, output = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for row in range(max(0, y0), min(height, y1)):
            start = (row * width + max(0, x0)) * 3
            stop = (row * width + min(width, x1)) * 3
            pixels[start:stop] = bytes(colour) * ((stop - start) // 3)

    fill(block.getCoreArea(), CORE)
    macros = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
            continue
        fill(inst.getBBox(), unit_colour(inst.getName()))
    for inst in macros:
        fill(inst.getBBox(), MACRO)
    write_png(output, width, height, pixels)
    print(f"layout picture: {output}, {width} x {height} pixels, {len(macros)} macros")


main()
