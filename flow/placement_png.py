#!/usr/bin/env python3
# Draw a placement dump as a small PNG, one colour per unit, with no imaging package.
import struct
import sys
import zlib

UNITS = [
    ("recovery", (220, 60, 60)),
    ("map", (60, 120, 220)),
    ("demap", (60, 190, 220)),
    ("table", (40, 60, 160)),
    ("link", (60, 180, 60)),
    ("control", (120, 200, 80)),
    ("host", (200, 150, 40)),
    ("clocks", (150, 80, 200)),
    ("framers", (230, 110, 180)),
    ("receive", (250, 230, 60)),
    ("transmit", (200, 200, 120)),
    ("management", (200, 200, 120)),
    ("queues", (40, 170, 150)),
    ("memory", (120, 60, 20)),
]
OTHER = (150, 150, 150)
SCALE = 4


def colour(name):
    lowered = name.lower()
    for key, rgb in UNITS:
        if lowered.startswith(key) or ("." + key) in lowered:
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(dump, png):
    cells = []
    with open(dump) as source:
        for line in source:
            x, y, kind, name = line.split(maxsplit=3)
            cells.append((int(x), int(y), kind, name.strip()))
    if not cells:
        sys.exit("placement dump is empty")
    width = (max(c[0] for c in cells) + 1) * SCALE
    height = (max(c[1] for c in cells) + 1) * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    for x, y, kind, name in cells:
        if kind not in ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL"):
            continue
        rgb = colour(name)
        size = SCALE if kind in ("DP16KD", "EHXPLLL") else SCALE - 1
        for row in range(y * SCALE, y * SCALE + size):
            for column in range(x * SCALE, x * SCALE + size):
                pixels[row][3 * column:3 * column + 3] = rgb
    write_png(png, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
