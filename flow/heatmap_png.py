#!/usr/bin/env python3
import struct
import sys
import zlib

if len(sys.argv) != 3:
    sys.exit("usage: heatmap_png.py <heat_congestion_by_coordinate_N.csv> <out.png>")

# router2 writes one row per x, one column per y
with open(sys.argv[1]) as handle:
    grid = [[int(value) for value in line.strip().rstrip(",").split(",") if value != ""] for line in handle if line.strip()]
if not grid or not grid[0]:
    sys.exit("heatmap_png: no congestion figures in " + sys.argv[1])

columns, rows, scale = len(grid), max(len(line) for line in grid), 4
peak = max(max(line) for line in grid) or 1
width, height = columns * scale, rows * scale
pixels = [[(255, 255, 255)] * width for _ in range(height)]

# white to red by overuse, scaled to the worst tile
for x, line in enumerate(grid):
    for y, value in enumerate(line):
        level = min(1.0, value / peak)
        colour = (255, int(255 * (1 - level)), int(255 * (1 - level)))
        for dy in range(scale):
            for dx in range(scale):
                pixels[y * scale + dy][x * scale + dx] = colour

raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as handle:
    handle.write(png)
total = sum(sum(line) for line in grid)
print(f"heatmap_png: {columns} x {rows} tiles, peak {peak}, total {total}")
