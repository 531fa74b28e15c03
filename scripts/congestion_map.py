#!/usr/bin/env python3
import re
import struct
import sys
import zlib

# tracks per micron of each routing layer, by direction
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_def(path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(x) / units, float(y) / units, width, height))
    return die, macros


def read_guides(path, die, step):
    columns = int(die[2] / step) + 1
    rows = int(die[3] / step) + 1
    demand = {True: [[0.0] * columns for _ in range(rows)], False: [[0.0] * columns for _ in range(rows)]}
    for line in open(path):
        words = line.split()
        if len(words) != 5 or words[4] not in PITCH:
            continue
        x1, y1, x2, y2 = (float(v) / 1000 for v in words[:4])
        horizontal = words[4] in HORIZONTAL
        # a box one gcell wide holds one wire, which crosses the gcell edges
        # inside it, so the gcells at its two ends count only half
        if horizontal:
            along, across = (x1, x2), (y1, y2)
        else:
            along, across = (y1, y2), (x1, x2)
        gcell = across[1] - across[0]
        start, end = along[0] + gcell / 2, along[1] - gcell / 2
        if end <= start:
            continue
        grid = demand[horizontal]
        for low in range(max(0, int(across[0] / step)), int(across[1] / step) + 1):
            share = (min(across[1], (low + 1) * step) - max(across[0], low * step)) / gcell
            if share <= 0:
                continue
            for high in range(max(0, int(start / step)), int(end / step) + 1):
                part = (min(end, (high + 1) * step) - max(start, high * step)) / step
                if part <= 0:
                    continue
                row, column = (low, high) if horizontal else (high, low)
                if row < rows and column < columns:
                    grid[row][column] += share * part
    return demand


def read_overflow(path):
    boxes = []
    for match in re.finditer(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", open(path).read()):
        boxes.append(tuple(float(v) for v in match.groups()))
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: congestion_map.py DEF GUIDES CONGESTION_REPORT OUT.png LAYERS LEF...")
    def_path, guide_path, report_path, out_path, layers = sys.argv[1:6]
    die, macros = read_def(def_path, sys.argv[6:])
    step = 1.0
    demand = read_guides(guide_path, die, step)
    used = [name for name in PITCH if name in layers.split(",")]
    capacity = {h: sum(step / PITCH[name] for name in used if (name in HORIZONTAL) == h) for h in (True, False)}
    scale = 4
    width = int(die[2] / step) * scale
    height = int(die[3] / step) * scale
    pixels = bytearray(width * height * 3)
    for y in range(height):
        row = int((die[3] - (y + 0.5) / scale * step) / step)
        for x in range(width):
            column = int((x + 0.5) / scale)
            share = max(demand[h][row][column] / capacity[h] for h in (True, False) if capacity[h])
            # blue at no demand, through green and yellow, to red at full use
            level = min(share, 1.0)
            red = int(255 * min(1.0, 2 * level))
            green = int(255 * min(1.0, 2 * (1 - level)) * min(1.0, 4 * level + 0.2))
            blue = int(160 * max(0.0, 1 - 4 * level))
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes((red, green, blue))
    def draw_box(box, colour):
        x1, y1, x2, y2 = (int(v / step * scale) for v in box)
        for x in range(max(0, x1), min(width, x2 + 1)):
            for y in (y1, y2):
                if 0 <= y < height:
                    pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = colour
        for y in range(max(0, y1), min(height, y2 + 1)):
            for x in (x1, x2):
                if 0 <= x < width:
                    pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = colour
    for x, y, w, h in macros:
        draw_box((x, y, x + w, y + h), bytes((255, 255, 255)))
    for box in read_overflow(report_path):
        grown = (box[0] - 1.5, box[1] - 1.5, box[2] + 1.5, box[3] + 1.5)
        draw_box(grown, bytes((255, 0, 255)))
        draw_box(tuple(v + d for v, d in zip(grown, (-0.25, -0.25, 0.25, 0.25))), bytes((255, 0, 255)))
    write_png(out_path, pixels, width, height)
    print(f"{out_path}: {width} x {height}, {len(macros)} macros, "
          f"{len(read_overflow(report_path))} overflowing gcells")


main()
