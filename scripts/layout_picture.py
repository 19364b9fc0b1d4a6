#!/usr/bin/env python3
# Layout picture with the placed cells coloured by unit

import struct
import sys
import zlib

COLOURS = {
    "u_ingress": (230, 159, 0),
    "u_config": (240, 228, 66),
    "u_covariance": (86, 180, 233),
    "u_tracker": (0, 158, 115),
    "u_resolver": (213, 94, 0),
    "u_egress": (204, 121, 167),
    "u_mbist": (120, 120, 120),
    "u_bus": (255, 255, 255),
}
OTHER = (170, 170, 170)
MACRO = (60, 60, 90)
BACKGROUND = (20, 20, 28)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, width=900):
    lines = [line.split() for line in open(boxes_path)]
    die = next((list(map(float, line[1:5])) for line in lines if line[0] == "die"), None)
    if die is None:
        sys.exit("PICTURE FAIL: no die line")
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    counts = {}
    for line in lines:
        if line[0] == "macro":
            fill(list(map(float, line[2:6])), MACRO)
    for line in lines:
        if line[0] == "cell":
            unit = line[1].split(".")[0]
            colour = COLOURS.get(unit, OTHER)
            counts[unit if unit in COLOURS else "other"] = counts.get(unit if unit in COLOURS else "other", 0) + 1
            fill(list(map(float, line[2:6])), colour)
    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {width} x {height}, cells by unit {dict(sorted(counts.items()))}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
