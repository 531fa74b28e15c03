#!/usr/bin/env python3
# the worst drop of the cell pins in each pixel from a drop estimate's
# voltage file, on a colour scale whose top is the level's share
import argparse
import csv
import struct
import sys
import zlib

PIXEL_UM = 0.54


def colour(fraction):
    # dark blue, cyan, green, yellow, red at 0, 0.25, 0.5, 0.75, 1
    stops = [(0.0, (10, 20, 120)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 30, 20))]
    if fraction > 1.0:
        return (255, 255, 255)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="picture of a static drop over a level")
    parser.add_argument("--voltages", required=True, help="folder with NET.voltage.csv")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--share-pct", type=float, required=True, help="the level's share of the drop, in percent")
    parser.add_argument("--width", type=float, required=True, help="level width in um")
    parser.add_argument("--height", type=float, required=True, help="level height in um")
    parser.add_argument("--scale", type=int, default=3, help="screen pixels a map pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ideal = args.supply if args.net == "VDD" else 0.0
    share = args.supply * args.share_pct / 100
    columns = int(args.width / PIXEL_UM) + 1
    lines = int(args.height / PIXEL_UM) + 1
    worst = [[None] * columns for _ in range(lines)]
    pins = over = 0
    top = (0.0, None)
    path = f"{args.voltages}/{args.net}.voltage.csv"
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[-1].strip() != "Voltage":
            sys.exit(f"ir_map: {path} has no voltage header")
        for number, row in enumerate(reader, 2):
            try:
                inst, x, y, volts = row[0], float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: {path}:{number}: unparsed line {row}")
            drop = abs(ideal - volts)
            pins += 1
            over += drop > share
            if drop > top[0]:
                top = (drop, (inst, x, y))
            i = min(lines - 1, max(0, int(y / PIXEL_UM)))
            j = min(columns - 1, max(0, int(x / PIXEL_UM)))
            if worst[i][j] is None or drop > worst[i][j]:
                worst[i][j] = drop
    if pins == 0:
        sys.exit(f"ir_map: no pin voltages in {path}")

    rows = []
    for i in reversed(range(lines)):
        row = []
        for j in range(columns):
            value = worst[i][j]
            rgb = (128, 128, 128) if value is None else colour(value / share)
            row.extend(rgb * args.scale)
        for _ in range(args.scale):
            rows.append(row)
    write_png(args.out, columns * args.scale, lines * args.scale, rows)
    inst, x, y = top[1]
    print(f"ir_map {args.net}: {pins} pins, worst {1e3 * top[0]:.2f} mV at ({x:.2f}, {y:.2f}) um at {inst}, "
          f"{over} pins over the share of {1e3 * share:.2f} mV")
    print(f"ir_map {args.net}: {PIXEL_UM} um a pixel; blue no drop, cyan a quarter, green half, yellow three "
          f"quarters and red all of the share, white over it, grey no pin; written to {args.out}")


if __name__ == "__main__":
    main()
