#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

arguments = [argument for argument in sys.argv[1:] if argument != "--units"]
by_unit = "--units" in sys.argv[1:]
if len(arguments) != 2:
    sys.exit("usage: placement_png.py [--units] <routed.json> <out.png>")

with open(arguments[0]) as handle:
    design = json.load(handle)

# cell classes and colours
colours = {
    "network_u": (40, 110, 220),
    "network_v": (200, 30, 30),
    "prefix_select": (40, 160, 60),
    "core": (150, 200, 240),
    "dma": (255, 180, 0),
    "memory": (120, 40, 180),
    "display": (230, 0, 180),
    "trace": (100, 60, 30),
    "host": (0, 170, 170),
    "other": (150, 150, 150),
}
# whole design: top-level instance to class
units = [
    ("u_refine_core", "core"),
    ("u_core_stream_crossings", "core"),
    ("u_dma_engine", "dma"),
    ("u_mem_system", "memory"),
    ("u_display", "display"),
    ("u_trace", "trace"),
    ("u_host_bridge", "host"),
    ("u_register_interconnect", "host"),
    ("u_system_registers", "host"),
]
background = (255, 255, 255)
device_edge = (200, 200, 200)
network = re.compile(r"component_([uv])\.(key|weight|center|stage)\[")
prefix = re.compile(r"component_[uv]\.(prefix|sorted|level|first|reached|total|median|shortfall|winner)")


def classify(name):
    match = network.search(name)
    if match:
        return "network_" + match.group(1)
    if prefix.search(name):
        return "prefix_select"
    if by_unit:
        for instance, group in units:
            if "." + instance + "." in "." + name:
                return group
    return "other"


points = []
for module in design["modules"].values():
    for name, cell in module.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        points.append((int(match.group(1)), int(match.group(2)), classify(name)))

if not points:
    sys.exit("placement_png: no placed cells in the design")

# LFE5U-85F tile grid
columns, rows, scale = 128, 96, 4
width, height = columns * scale, rows * scale
pixels = [[background] * width for _ in range(height)]
for x in range(width):
    pixels[0][x] = pixels[height - 1][x] = device_edge
for y in range(height):
    pixels[y][0] = pixels[y][width - 1] = device_edge

density = {}
for x, y, group in points:
    density.setdefault((x, y), {}).setdefault(group, 0)
    density[(x, y)][group] += 1

for (x, y), groups in density.items():
    group = max(groups, key=groups.get)
    colour = colours[group]
    for dy in range(scale - 1):
        for dx in range(scale - 1):
            if 0 <= y * scale + dy < height and 0 <= x * scale + dx < width:
                pixels[y * scale + dy][x * scale + dx] = colour

raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(arguments[1], "wb") as handle:
    handle.write(png)
print(f"placement_png: {len(points)} cells in {len(density)} tiles")
