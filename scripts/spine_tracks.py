#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from def_file import statements, unescape
from power_breakdown import Failure, read_text

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ROUTE_START = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def read_tech(path):
    text = read_text(path)
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if direction and width:
            layers[name] = {"direction": direction.group(1), "width": float(width.group(1))}
    vias = set(re.findall(r"^VIA\s+(\S+)", text, re.M))
    for layer in LAYERS:
        if layer not in layers:
            raise Failure(f"{path}: no direction or width for {layer}")
    return layers, vias


# route segments of a net's or special net's wiring, as (layer, width, points)
def route_parts(text, vias, special, where):
    parts = []
    for chunk in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(|\)|[^\s()]+", chunk)
        if not tokens:
            raise Failure(f"{where}: empty route part")
        layer = tokens[0]
        position = 1
        width = None
        if special:
            width = int(tokens[1])
            position = 2
        points = []
        previous = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                    raise Failure(f"{where}: unparsed point {' '.join(values)}")
                point = tuple(previous[index] if values[index] == "*" else int(values[index]) for index in (0, 1))
                points.append(point)
                previous = point
                position = end + 1
            elif token == "RECT":
                end = tokens.index(")", position)
                position = end + 1
            elif token == "+" and position + 2 <= len(tokens) and tokens[position + 1] in ("SHAPE", "MASK", "STYLE"):
                position += 3
            elif token == "TAPER":
                position += 1
            elif token == "TAPERRULE":
                position += 2
            elif token == "VIRTUAL":
                parts.append((layer, width, points))
                points = []
                position += 1
            elif token in vias:
                position += 1
            else:
                raise Failure(f"{where}: unparsed route token {token}")
        parts.append((layer, width, points))
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/upf_slice/final.def")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                          "platforms", "asap7")))
    parser.add_argument("--partition-lef", default=None, help="LEF of the bank, by default beside the top's build")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        layers, vias = read_tech(os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef"))
        build = os.path.dirname(os.path.dirname(os.path.abspath(arguments.def_file)))
        bank_lef = arguments.partition_lef or os.path.join(build, "rule_bank", "rule_bank.lef")
        size = re.search(r"^MACRO\s+rule_bank\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;",
                         read_text(bank_lef), re.M | re.S)
        if not size:
            raise Failure(f"{bank_lef}: no SIZE of rule_bank")
        bank_width, bank_height = float(size.group(1)), float(size.group(2))
        table = measure(arguments.def_file, layers, vias, bank_width, bank_height)
    except Failure as failure:
        print(f"spine_tracks: {failure}", file=sys.stderr)
        return 1
    out = arguments.out or os.path.join(os.path.dirname(arguments.def_file), "spine_tracks.txt")
    with open(out, "w") as handle:
        handle.write(table)
    sys.stdout.write(table)
    return 0


def measure(path, layers, vias, bank_width, bank_height):
    units = None
    tracks = defaultdict(list)
    banks = []
    obstructions = defaultdict(list)
    straps = defaultdict(list)
    nets = []
    vias = set(vias)
    for section, statement in statements(path):
        if section == "VIAS":
            vias.add(statement.split()[1])
        elif section == "":
            words = statement.split()
            if words[0] == "UNITS":
                units = int(words[-1])
            elif words[0] == "TRACKS":
                found = re.match(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                                 r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+(\S+)$", statement)
                if not found:
                    raise Failure(f"{path}: unparsed tracks: {statement[:80]}")
                axis, start, count, step, layer = found.groups()
                tracks[(layer, axis)].extend(int(start) + index * int(step) for index in range(int(count)))
        elif section == "COMPONENTS":
            found = re.match(r"^-\s+(\S+)\s+rule_bank\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             statement)
            if found:
                banks.append((unescape(found.group(1)), int(found.group(2)), int(found.group(3))))
        elif section == "BLOCKAGES":
            found = re.match(r"^-\s+LAYER\s+(\S+)(?:\s+\+\s+\w+(?:\s+\S+)?)*\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$", statement)
            if found:
                x1, y1, x2, y2 = (int(value) for value in found.groups()[1:])
                obstructions[found.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif not re.match(r"^-\s+PLACEMENT\b", statement):
                raise Failure(f"{path}: unparsed blockage: {statement[:80]}")
        elif section == "SPECIALNETS":
            start = ROUTE_START.search(statement)
            if not start:
                continue
            for layer, width, points in route_parts(statement[start.end():], vias, True, path):
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = width // 2
                    straps[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                          max(y1, y2) + half))
        elif section == "NETS":
            name = unescape(statement.split()[1])
            start = ROUTE_START.search(statement)
            if not start:
                continue
            segments = []
            for layer, _, points in route_parts(statement[start.end():], vias, False, f"{path}: net {name}"):
                segments.extend((layer, a, b) for a, b in zip(points, points[1:]))
            nets.append((name, segments))
    if units is None:
        raise Failure(f"{path}: no UNITS")
    if len(banks) != 4:
        raise Failure(f"{path}: {len(banks)} rule_bank instances, four expected")

    # the spine lies between the bank columns, from the lower row's foot to
    # the upper row's top
    width = round(bank_width * units)
    height = round(bank_height * units)
    middle = sum(x for _, x, _ in banks) / 4 + width / 2
    west = max(x + width for _, x, _ in banks if x + width / 2 < middle)
    east = min(x for _, x, _ in banks if x + width / 2 > middle)
    foot = min(y for _, _, y in banks)
    top = max(y + height for _, _, y in banks)
    if east <= west:
        raise Failure(f"{path}: no spine between the bank columns")
    length = top - foot

    lines = []
    say = lines.append
    say(f"spine of {os.path.basename(path)}: x {west / units:.3f} to {east / units:.3f} um, "
        f"{(east - west) / units:.3f} um wide, y {foot / units:.3f} to {top / units:.3f} um "
        f"({length / units:.3f} um long)")
    say("a track along the spine is lost where obstructions or supply straps cover it over half the spine's length")
    say("wires at a cut: distinct wire positions on the layer crossing a horizontal line, every 1 um up the spine")
    say("")
    header = ("layer", "direction", "tracks", "obstructed", "straps", "free", "nets along", "wires at cut",
              "peak use", "west edge", "east edge", "foot")
    say("".join(value.rjust(13) if index else value.ljust(7) for index, value in enumerate(header)))
    crossing_all = set()
    for layer in LAYERS:
        direction = layers[layer]["direction"]
        half = round(layers[layer]["width"] * units / 2)
        vertical = direction == "VERTICAL"
        if vertical:
            along = sorted({x for x in tracks[(layer, "X")] if x - half >= west and x + half <= east})
        else:
            along = []
        lost = {"obstructed": 0, "straps": 0}
        for x in along:
            for kind, rects in (("obstructed", obstructions[layer]), ("straps", straps[layer])):
                spans = sorted((max(y1, foot), min(y2, top)) for x1, y1, x2, y2 in rects
                               if x1 < x + half and x2 > x - half and y1 < top and y2 > foot)
                covered = 0
                reach = foot
                for low, high in spans:
                    if high > reach:
                        covered += high - max(low, reach)
                        reach = high
                if covered * 2 >= length:
                    lost[kind] += 1
                    break
        free = len(along) - lost["obstructed"] - lost["straps"]
        inside = set()
        crossings = {"west": set(), "east": set(), "foot": set()}
        cuts = defaultdict(set)
        for name, segments in nets:
            for wire_layer, (x1, y1), (x2, y2) in segments:
                if wire_layer != layer:
                    continue
                low_x, high_x, low_y, high_y = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
                if low_y == high_y and foot <= low_y <= top:
                    if low_x < west < high_x:
                        crossings["west"].add(name)
                    if low_x < east < high_x:
                        crossings["east"].add(name)
                if low_x == high_x and west < low_x < east and low_y < foot < high_y:
                    crossings["foot"].add(name)
                along_wire = (low_x == high_x) if vertical else (low_y == high_y)
                if not along_wire or (low_x, low_y) == (high_x, high_y):
                    continue
                if vertical and west <= low_x <= east and high_y > foot and low_y < top:
                    inside.add(name)
                    for cut in range(max(low_y, foot) // units + 1, min(high_y, top) // units + 1):
                        if low_y < cut * units < high_y:
                            cuts[cut].add(low_x)
                elif not vertical and foot <= low_y <= top and high_x > west and low_x < east:
                    inside.add(name)
        for names in crossings.values():
            crossing_all |= names
        peak = max((len(positions) for positions in cuts.values()), default=0)
        use = f"{100 * peak / free:.0f}%" if vertical and free else "-"
        row = (layer, direction.lower(), f"{len(along)}" if vertical else "-", f"{lost['obstructed']}",
               f"{lost['straps']}", f"{free}" if vertical else "-", f"{len(inside)}",
               f"{peak}" if vertical else "-", use, f"{len(crossings['west'])}", f"{len(crossings['east'])}",
               f"{len(crossings['foot'])}")
        say("".join(value.rjust(13) if index else value.ljust(7) for index, value in enumerate(row)))
    say("")
    say(f"{len(crossing_all)} nets cross the spine's edges (west, east or foot) on M2 to M7")
    say("horizontal layers run across the spine, so they have no tracks along it; their nets along are the nets "
        "with a horizontal wire inside it")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
