#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time
from collections import defaultdict

from def_file import statements, unescape
from power_breakdown import NO_UNIT, PORT_UNITS, UNITS, FLOW_NAMES, Failure, Level, read_liberty, read_netlist, read_text

STAGES = [
    ("synthesis", "synth.v", "floorplan.def"),
    ("placement", "placed.def", "placed.def"),
    ("final", "final.def", "final.def"),
]

KINDS = [
    ("registers", "registers"),
    ("logic", "logic"),
    ("gates", "ICG and wrappers"),
    ("repair", "repair"),
    ("hold", "hold"),
    ("spares", "spares"),
    ("clock_tree", "clock tree"),
    ("macros", "macros"),
    ("tap", "tap"),
    ("end_cap", "end cap"),
    ("fill", "fill, decap"),
]
PHYSICAL = ("tap", "end_cap", "fill")
PHYSICAL_LABELS = {"filler": "fill", "tap": "tap", "end cap": "end_cap", "spare": "spares"}

# the flow's own count of cell area leaves out these classes and masters
# (flow::std_cell_area)
PHYSICAL_CLASSES = {"CORE WELLTAP", "ENDCAP", "CORE SPACER", "CORE ENDCAP", "ENDCAP PRE", "ENDCAP POST"}
PHYSICAL_MASTERS = {"TAPCELL_ASAP7_75t_R"} | {f"{size}_ASAP7_75t_{vt}"
                                             for size in ("DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1",
                                                          "FILLER", "FILLERxp5")
                                             for vt in ("R", "L", "SL")}
SITE = "asap7sc7p5t"


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Failure(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            record = {"width": width, "height": height, "class": " ".join(found.group(1).split()) if found else ""}
            if name in masters and masters[name] != record:
                raise Failure(f"{path}: MACRO {name} differs from its earlier definition")
            masters[name] = record
    return masters, sites


def libraries(platform, build, level):
    cells = []
    for vt in ("R", "L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_TT_nldm_2*.lib.gz"))
            if not found:
                raise Failure(f"no TT Liberty of {group} {vt}VT in {platform}/lib/NLDM")
            cells.append(found[0])
        cells.append(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}VT_TT_nldm_220123.lib")
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    macros = []
    for path in sorted(glob.glob(f"{platform}/lef/fakeram*.lef")):
        lefs.append(path)
        macros.append(f"{platform}/lib/NLDM/{os.path.basename(path)[:-4]}.lib")
    partitions = PARTITIONS.get(level, [])
    for partition in partitions:
        lefs.append(os.path.join(build, partition, f"{partition}.lef"))
        macros.append(os.path.join(build, partition, f"{partition}_TT.lib"))
    return [f"{platform}/lef/asap7_tech_1x_201209.lef"] + lefs, cells + macros, partitions


PARTITIONS = {"upf_slice": ["rule_bank", "hdr_pipe"]}


# components, pins and connections of a DEF, in the form that the netlist
# reader gives
def read_def(path):
    instances = {}
    ports = {}
    rows = []
    placed = []
    units = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for section, statement in statements(path):
        if section == "COMPONENTS":
            found = re.match(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$", statement, re.S)
            if not found:
                raise Failure(f"{path}: unparsed component: {statement[:100]}")
            instances[unescape(found.group(1))] = {"cell": found.group(2), "pins": {}}
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if place:
                placed.append((found.group(2), int(place.group(1)), int(place.group(2)), place.group(3)))
        elif section == "PINS":
            found = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement, re.S)
            if not found:
                raise Failure(f"{path}: unparsed pin: {statement[:100]}")
            if re.search(r"\+\s+SPECIAL\b", found.group(3)):
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(INPUT|OUTPUT|INOUT)\b", found.group(3))
            if not direction:
                raise Failure(f"{path}: pin {found.group(1)} has no direction")
            ports[unescape(found.group(1))] = (direction.group(1).lower(), None, None)
        elif section == "NETS":
            found = re.match(r"^-\s+(\S+)((?:\s*\([^()]*\))*)\s*(\+.*)?$", statement, re.S)
            if not found:
                raise Failure(f"{path}: unparsed net: {statement[:100]}")
            net = unescape(found.group(1))
            pairs = connection.findall(found.group(2))
            if len(pairs) != found.group(2).count("("):
                raise Failure(f"{path}: unparsed connection of net {net}")
            for inst, pin in pairs:
                if inst == "PIN":
                    continue
                name = unescape(inst)
                if name not in instances:
                    raise Failure(f"{path}: net {net} reaches {name}, which is no component")
                instances[name]["pins"].setdefault(pin, []).append(net)
        elif section == "":
            words = statement.split()
            if words[0] == "ROW":
                found = re.match(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?$", statement)
                if not found:
                    raise Failure(f"{path}: unparsed row: {statement[:100]}")
                site, x, y, across, up = found.group(1), int(found.group(2)), int(found.group(3)), \
                    int(found.group(4)), int(found.group(5))
                rows.append((site, x, y, across, up))
            elif words[0] == "UNITS":
                units = int(words[-1])
    if units is None:
        raise Failure(f"{path}: no UNITS")
    return instances, ports, rows, placed, units


class Stage(Level):
    def __init__(self, level, label, netlist_path, rows_path, masters, sites, directions, blocks, partitions):
        self.name = level
        self.label = label
        self.partitions = {cell: None for cell in partitions}
        self.directions = directions
        self.blocks = blocks
        self.masters = masters
        if netlist_path.endswith(".v"):
            self.ports, self.netlist = read_netlist(netlist_path)
            _, _, rows, placed, units = read_def(rows_path)
        else:
            self.netlist, self.ports, rows, placed, units = read_def(netlist_path)
        for name, instance in self.netlist.items():
            if instance["cell"] not in masters:
                raise Failure(f"{netlist_path}: no LEF macro {instance['cell']} for {name}")
        self.instances = {name: {"cell": instance["cell"]} for name, instance in self.netlist.items()}
        self.rows = []
        for site, x, y, across, up in rows:
            if site not in sites:
                raise Failure(f"{rows_path}: row on site {site}, which no LEF defines")
            width, height = sites[site]
            self.rows.append((x / units, y / units, across * width, up * height))
        if not self.rows:
            raise Failure(f"{rows_path}: no rows")
        self.rows_path = rows_path
        # the core holds the rows and the macros beside them
        self.blocks_placed = []
        for cell, x, y, orient in placed:
            master = masters.get(cell)
            if master and master["class"].startswith("BLOCK"):
                width, height = (master["height"], master["width"]) if orient in ("E", "W", "FE", "FW") \
                    else (master["width"], master["height"])
                self.blocks_placed.append((x / units, y / units, width, height))
        self.unit_rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]
        self.port_rules = [(unit, re.compile(pattern)) for unit, pattern in PORT_UNITS[level]]
        self.flow_rules = [(category, kind, re.compile(pattern)) for category, kind, pattern in FLOW_NAMES]

    def area(self, name):
        cell = self.netlist[name]["cell"]
        if cell not in self.masters:
            raise Failure(f"{self.label}: no LEF macro {cell} for {name}")
        master = self.masters[cell]
        return master["width"] * master["height"]

    def kind_of(self, name):
        category = self.category[name]
        label = self.flow_kind.get(name)
        if category == "physical":
            return PHYSICAL_LABELS[label]
        if category in ("memory", "partition"):
            return "macros"
        if category == "clock_tree":
            return "gates" if label == "clock gate" else "clock_tree"
        if category == "inserted":
            return "hold" if label == "hold cell" else "repair"
        if category == "register":
            return "registers"
        if self.wrapper.match(name):
            return "gates"
        return "logic"

    def tabulate(self):
        self.classify()
        # tap, end cap and fill cells have no Liberty view and no signal pins
        for name, instance in self.netlist.items():
            if self.category[name] == "physical" and not instance["pins"]:
                self.directions.setdefault(instance["cell"], {})
            # the DEF names every bit of a bus pin, the Liberty the bus
            pins = self.directions.get(instance["cell"], {})
            for pin in [pin for pin in instance["pins"] if pin not in pins]:
                bus = re.match(r"^(\w+)\[\d+\]$", pin)
                if bus and bus.group(1) in pins:
                    instance["pins"].setdefault(bus.group(1), []).extend(instance["pins"].pop(pin))
        self.connect()
        self.clock_network()
        self.shares()
        wrappers = sorted({name[:-len(".u_macro")] for name, category in self.category.items()
                           if category == "memory" and name.endswith(".u_macro")})
        self.wrapper = re.compile(r"^(%s)\." % "|".join(re.escape(name) for name in wrappers) if wrappers else r"^$^")
        self.table = defaultdict(lambda: defaultdict(float))
        self.flow_table = defaultdict(lambda: [0, 0.0])
        self.cells = 0.0
        self.scan_cells = 0.0
        self.macro_area = 0.0
        for name in self.netlist:
            area = self.area(name)
            kind = self.kind_of(name)
            category = self.category[name]
            if name in self.flow_kind and self.flow_kind[name] != "clock gate":
                self.flow_table[self.flow_kind[name]][0] += 1
                self.flow_table[self.flow_kind[name]][1] += area
            cell = self.netlist[name]["cell"]
            master = self.masters[cell]
            if kind == "macros":
                self.macro_area += area
            elif master["class"] not in PHYSICAL_CLASSES and cell not in PHYSICAL_MASTERS:
                self.cells += area
                self.scan_cells += area
                # a plain flop counts as its scan twin, as the floorplan
                # sizes the rows for the design after the scan swap
                twin = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$", cell)
                if twin:
                    other = self.masters.get(f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}")
                    if other is None:
                        raise Failure(f"no LEF macro for the scan twin of {cell}")
                    self.scan_cells += (other["width"] - master["width"]) * master["height"]
            if category == "physical":
                shares = {NO_UNIT: 1.0}
            elif category in ("logic", "inserted"):
                shares = self.share[name]
            elif category == "clock_tree" and self.flow_kind.get(name) != "clock gate":
                counts = defaultdict(float)
                for sink in self.tree_sinks.get(name, []):
                    counts[self.sink_unit(sink)] += 1
                size = sum(counts.values())
                shares = {unit: count / size for unit, count in counts.items()} if size else {NO_UNIT: 1.0}
            else:
                unit = self.unit_of(name)
                if unit is None:
                    raise Failure(f"{self.label}: {category} {name} matches no unit")
                shares = {unit: 1.0}
            for unit, part in shares.items():
                self.table[unit][kind] += area * part

    def core(self):
        rows = sum(width * height for _, _, width, height in self.rows)
        boxes = self.rows + self.blocks_placed
        left = min(x for x, _, _, _ in boxes)
        bottom = min(y for _, y, _, _ in boxes)
        right = max(x + width for x, _, width, _ in boxes)
        top = max(y + height for _, y, _, height in boxes)
        return rows, (left, bottom, right, top)


def write(level, stages, source, out):
    lines = []
    say = lines.append
    units = [unit for unit, _ in UNITS[level]] + [NO_UNIT]
    labels = dict(KINDS)
    width = max(len(unit) for unit in units + ["total (no macros, no tap, end cap, fill)"]) + 2
    say(f"cell area of {level} in {source}, um2 from each master's LEF size")
    say("logic, repair and hold cells count against the units of the loads that they drive, clock buffers "
        "against their sinks'")
    for stage in stages:
        kinds = [key for key, _ in KINDS if any(stage.table[unit][key] for unit in stage.table)]
        say("")
        say(f"{stage.label} ({os.path.basename(stage.source)})")
        say("unit".ljust(width) + "".join(labels[key].rjust(max(11, len(labels[key]) + 2)) for key in kinds)
            + "cells".rjust(10))
        for unit in units:
            row = stage.table.get(unit, {})
            cells = sum(value for key, value in row.items() if key not in PHYSICAL and key != "macros")
            say(unit.ljust(width) + "".join(f"{row.get(key, 0.0):.1f}".rjust(max(11, len(labels[key]) + 2))
                                            for key in kinds) + f"{cells:.1f}".rjust(10))
        sums = {key: sum(stage.table[unit][key] for unit in stage.table) for key in kinds}
        cells = sum(value for key, value in sums.items() if key not in PHYSICAL and key != "macros")
        say("total".ljust(width) + "".join(f"{sums[key]:.1f}".rjust(max(11, len(labels[key]) + 2)) for key in kinds)
            + f"{cells:.1f}".rjust(10))
        say("")
        say("  instances that the flow named, by its names")
        for label, (count, area) in sorted(stage.flow_table.items()):
            say(f"    {label:<34} {count:>7} {area:10.1f} um2")
    say("")
    say("core and utilization: the core box holds the rows and the macros. Utilization is the cells over the area "
        "of the rows, as flow::report_utilization counts them (macros, tap, end cap, decap and fill left out).")
    say("With scan twins every DFFHQNx1-3 counts as its SDFH twin, as flow::scan_cell_area sizes the floorplan; "
        "at synthesis the rows are the floorplan's.")
    say("stage".ljust(12) + "rows from".ljust(16) + "core box um".rjust(22) + "core um2".rjust(11)
        + "rows um2".rjust(10) + "macros um2".rjust(12) + "cells um2".rjust(11) + "utilization".rjust(13)
        + "with scan twins".rjust(17))
    for stage in stages:
        rows, (left, bottom, right, top) = stage.core()
        box = f"{right - left:.3f} x {top - bottom:.3f}"
        say(stage.label.ljust(12) + os.path.basename(stage.rows_path).ljust(16) + box.rjust(22)
            + f"{(right - left) * (top - bottom):.1f}".rjust(11) + f"{rows:.1f}".rjust(10)
            + f"{stage.macro_area:.1f}".rjust(12) + f"{stage.cells:.1f}".rjust(11)
            + f"{100 * stage.cells / rows:.1f}%".rjust(13) + f"{100 * stage.scan_cells / rows:.1f}%".rjust(17))
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", default="rule_bank", choices=sorted(UNITS))
    parser.add_argument("--build", default="build", help="folder that holds every level's build")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                          "platforms", "asap7")))
    parser.add_argument("--out", help="table file, by default LEVEL/area_breakdown.txt in the build")
    arguments = parser.parse_args()
    started = time.time()
    try:
        folder = os.path.join(arguments.build, arguments.level)
        for _, netlist, rows in STAGES:
            for name in (netlist, rows):
                if not os.path.isfile(os.path.join(folder, name)):
                    raise Failure(f"missing input {os.path.join(folder, name)}")
        lefs, liberty, partitions = libraries(arguments.platform, arguments.build, arguments.level)
        masters, sites = read_lefs(lefs)
        if SITE not in sites:
            raise Failure(f"no SITE {SITE} in the LEFs")
        directions, blocks = read_liberty(liberty, set(masters))
        stages = []
        for label, netlist, rows in STAGES:
            stage = Stage(arguments.level, label, os.path.join(folder, netlist), os.path.join(folder, rows),
                          masters, sites, directions, blocks, partitions)
            stage.source = os.path.join(folder, netlist)
            stage.tabulate()
            stages.append(stage)
        out = arguments.out or os.path.join(folder, "area_breakdown.txt")
        write(arguments.level, stages, folder, out)
    except Failure as failure:
        print(f"area_breakdown: {failure}", file=sys.stderr)
        return 1
    print(f"area_breakdown {arguments.level}: table in {out} ({time.time() - started:.0f} s)")
    print("stage".ljust(12) + "cells um2".rjust(11) + "registers".rjust(11) + "logic".rjust(9) + "repair".rjust(9)
          + "hold".rjust(8) + "clock tree".rjust(12) + "macros um2".rjust(12) + "utilization".rjust(13))
    for stage in stages:
        rows, _ = stage.core()
        sums = defaultdict(float)
        for row in stage.table.values():
            for key, value in row.items():
                sums[key] += value
        print(stage.label.ljust(12) + f"{stage.cells:.1f}".rjust(11) + f"{sums['registers']:.1f}".rjust(11)
              + f"{sums['logic']:.1f}".rjust(9) + f"{sums['repair']:.1f}".rjust(9) + f"{sums['hold']:.1f}".rjust(8)
              + f"{sums['clock_tree']:.1f}".rjust(12) + f"{stage.macro_area:.1f}".rjust(12)
              + f"{100 * stage.cells / rows:.1f}%".rjust(13))
    return 0


if __name__ == "__main__":
    sys.exit(main())
