#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="spare cells of a level, with those of its partitions in its own coordinates")
parser.add_argument("--build", default="build")
parser.add_argument("--partition", action="append", default=[], help="a partition design placed in the level")
parser.add_argument("--lef", action="append", required=True, help="a cell LEF, for the spares' sizes")
parser.add_argument("level")
parser.add_argument("out")
args = parser.parse_args()

# DEF orientations as (xx, xy, yx, yy) of the matrix that turns a cell
ORIENTS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
NAMES = {matrix: name for name, matrix in ORIENTS.items()}

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
    re.M,
)

# a spare gate is used once a fix has wired its output Y to a net, and a
# spare flop once its D has left the low tie net of its cluster
USED = re.compile(r"\(\s*(spare_\S+)\s+Y\s*\)")
NET = re.compile(r"^\s*-\s+(\S+)(.*?)(?=^\s*-\s|\Z)", re.M | re.S)
TIED_DATA = re.compile(r"\(\s*(spare_\S+)\s+D\s*\)")


def fail(message):
    sys.exit(f"spare_list: {message}")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or components")
    components = [
        (name, master, int(x), int(y), orient) for name, master, x, y, orient in COMPONENT.findall(section.group(1))
    ]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail(f"{path} has no nets")
    used = set(USED.findall(nets.group(1)))
    tied = set()
    for name, body in NET.findall(nets.group(1)):
        if name.startswith("spare_") and name.endswith("_lo"):
            tied.update(TIED_DATA.findall(body))
    flops = {component[0] for component in components if component[0].startswith("spare_") and component[1] in FLOPS}
    used |= flops - tied
    return int(units.group(1)), tuple(int(value) for value in die.groups()), components, used


def cell_sizes(paths):
    sizes = {}
    flops = set()
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\n(?:(?!^END).*\n)*?\s*SIZE (\S+) BY (\S+) ;", text, re.M):
            sizes[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S):
            if re.search(r"^\s*USE CLOCK ;", body, re.M):
                flops.add(name)
    return sizes, flops


def multiply(a, b):
    return (
        a[0] * b[0] + a[1] * b[2],
        a[0] * b[1] + a[1] * b[3],
        a[2] * b[0] + a[3] * b[2],
        a[2] * b[1] + a[3] * b[3],
    )


def box_in_parent(box, orient, location, size):
    """A box of a block's own coordinates placed at location with orient; the
    block's lower left is its origin, as in its abstract."""
    matrix = ORIENTS[orient]
    corners = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    turned = [(matrix[0] * x + matrix[1] * y, matrix[2] * x + matrix[3] * y) for x, y in corners]
    outline = [(matrix[0] * x + matrix[1] * y, matrix[2] * x + matrix[3] * y) for x in (0, size[0]) for y in (0, size[1])]
    shift_x = location[0] - min(x for x, _ in outline)
    shift_y = location[1] - min(y for _, y in outline)
    return (min(x for x, _ in turned) + shift_x, min(y for _, y in turned) + shift_y)


sizes, FLOPS = cell_sizes(args.lef)
units, die, components, used = read_def(f"{args.build}/{args.level}/final.def")
rows = []
for name, master, x, y, orient in components:
    if name.startswith("spare_"):
        rows.append((args.level, name, master, x / units, y / units, orient, name in used))
if not rows:
    fail(f"{args.level} has no spare cells")

# each partition's spares, turned and moved as the level places the partition
partition_spares = {}
for part in args.partition:
    part_units, part_die, part_components, part_used = read_def(f"{args.build}/{part}/final.def")
    spares = [component for component in part_components if component[0].startswith("spare_")]
    if not spares:
        fail(f"{part} has no spare cells")
    partition_spares[part] = (part_units, part_die, spares, part_used)
placed = 0
for instance, master, x, y, orient in components:
    if master not in partition_spares:
        continue
    placed += 1
    part_units, part_die, spares, part_used = partition_spares[master]
    block_size = ((part_die[2] - part_die[0]) / part_units, (part_die[3] - part_die[1]) / part_units)
    for name, cell, cell_x, cell_y, cell_orient in spares:
        if cell not in sizes:
            fail(f"no size for {cell} in the LEFs given")
        width, height = sizes[cell]
        if ORIENTS[cell_orient][1] != 0:
            width, height = height, width
        left = (cell_x - part_die[0]) / part_units
        bottom = (cell_y - part_die[1]) / part_units
        corner = box_in_parent((left, bottom, left + width, bottom + height), orient, (x / units, y / units), block_size)
        turned = NAMES[multiply(ORIENTS[orient], ORIENTS[cell_orient])]
        rows.append((master, f"{instance}/{name}", cell, corner[0], corner[1], turned, name in part_used))
if args.partition and placed == 0:
    fail(f"{args.level} places none of {' '.join(args.partition)}")

with open(args.out, "w") as out:
    out.write(f"# spare cells of {args.level}, written by scripts/spare_list.py from the final layouts\n")
    out.write("# location is the lower-left corner of the placed cell, in um from the die's lower-left corner\n")
    out.write("# state is used where a fix has wired the output Y to a net and free where Y is open,\n")
    out.write("# and for a flop used where D has left its cluster's low tie net\n")
    out.write("# (tie cells have no Y and are always free)\n")
    out.write(f"# {'level':<10} {'instance':<40} {'type':<22} {'x':>10} {'y':>10}  orient  state\n")
    for level, name, cell, x, y, orient, is_used in rows:
        out.write(f"{level:<12} {name:<40} {cell:<22} {x:10.3f} {y:10.3f}  {orient:<6}  {'used' if is_used else 'free'}\n")
used_count = sum(1 for row in rows if row[-1])
print(f"spare_list: {len(rows)} spare cells of {args.level}, {used_count} used, in {args.out}")
