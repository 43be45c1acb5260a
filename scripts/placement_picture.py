#!/usr/bin/env python3
"""Placement picture

Draws a placed DEF as a PNG: macros as filled blocks, standard cells as
dots coloured by the unit that they belong to, and the pins on the edge.
"""

import re
import struct
import sys
import zlib

UNIT_COLOURS = {
    "tok_in": (230, 25, 75),
    "parser": (245, 130, 48),
    "name_hash": (255, 200, 25),
    "dict": (60, 180, 75),
    "value_delay": (170, 110, 40),
    "dict_sort": (0, 130, 200),
    "serializer": (145, 30, 180),
    "var_out": (240, 50, 230),
    "shredder": (70, 240, 240),
    "col_out": (0, 128, 128),
    "apb_regs": (128, 128, 0),
}
OTHER = (150, 150, 150)
MACRO = (40, 40, 60)
BACKGROUND = (255, 255, 255)
PIN = (200, 0, 0)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section)
    pins = []
    if "\nPINS" in text:
        pin_section = text[text.index("\nPINS"):text.index("END PINS")]
        pins = [(int(x), int(y)) for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin_section)]
    return units, die, components, pins


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: placement_picture.py PLACED.def OUT.png MACRO.lef...")
    units, die, components, pins = read_def(sys.argv[1])
    sizes = macro_sizes(sys.argv[3:])
    scale = 600.0 / max(die[2] - die[0], die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def plot(x, y, colour):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[row][column] = colour

    # Draw the standard cells by unit
    print("picture: drawing %d components" % len(components))
    for name, master, x, y, _ in components:
        if master in sizes:
            continue
        unit = name.split(".")[0].lstrip("\\")
        plot(int(x), int(y), UNIT_COLOURS.get(unit, OTHER))

    # Draw the macros over them
    for name, master, x, y, orientation in components:
        if master not in sizes:
            continue
        macro_width, macro_height = sizes[master]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            macro_width, macro_height = macro_height, macro_width
        left, bottom = int(x), int(y)
        right = left + int(macro_width * units)
        top = bottom + int(macro_height * units)
        for row in range(height - 1 - int((top - die[1]) * scale), height - int((bottom - die[1]) * scale)):
            for column in range(int((left - die[0]) * scale), int((right - die[0]) * scale) + 1):
                if 0 <= row < height and 0 <= column < width:
                    edge = column in (int((left - die[0]) * scale), int((right - die[0]) * scale))
                    pixels[row][column] = BACKGROUND if edge else MACRO

    # Mark the pins
    for x, y in pins:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                plot(x + dx / scale, y + dy / scale, PIN)

    write_png(sys.argv[2], width, height, pixels)
    print("picture: wrote %s (%d x %d)" % (sys.argv[2], width, height))


if __name__ == "__main__":
    main()
