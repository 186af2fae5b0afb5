#!/usr/bin/env python3
"""Draw the global-route congestion report over the die and macros of a DEF, as a small PNG."""
import argparse
import re
import struct
import zlib
from pathlib import Path

MACRO_SIZE = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54)}
BACKGROUND = (16, 16, 24)
CORE = (40, 44, 60)
MACRO = (110, 120, 150)
OVERFLOW = (235, 40, 40)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--um-per-pixel", type=float, default=6.0)
    args = parser.parse_args()

    text = args.def_file.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    scale = args.um_per_pixel
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    pixels = [[CORE for _ in range(width)] for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int(x0 / scale) - grow)
        right = min(width - 1, int(x1 / scale) + grow)
        bottom = max(0, int(y0 / scale) - grow)
        top = min(height - 1, int(y1 / scale) + grow)
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                pixels[height - 1 - y][x] = colour

    macros = 0
    for master, (w, h) in MACRO_SIZE.items():
        for x, y, orient in re.findall(r"-\s+\S+\s+" + master + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
            x, y = int(x) / dbu, int(y) / dbu
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x, y, x + w, y + h, MACRO)
            macros += 1

    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", args.report.read_text())
    for box in boxes:
        x0, y0, x1, y1 = (float(v) for v in box)
        fill(x0, y0, x1, y1, OVERFLOW, grow=2)

    for row in (0, height - 1):
        pixels[row] = [BACKGROUND] * width
    for row in pixels:
        row[0] = row[-1] = BACKGROUND
    if not macros:
        raise SystemExit("congestion_map: no macro found in the DEF")
    write_png(args.png, pixels, width, height)
    print(f"congestion_map: {len(boxes)} overflowed gcells over {macros} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
