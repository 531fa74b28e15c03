#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time
from collections import Counter, defaultdict, deque

from area_breakdown import PARTITIONS
from def_file import statements, unescape
from power_breakdown import Failure, read_text

CLOCK_NET = "clk"

# buffers and inverters pass the clock on from their one input, a clock gate
# from CLK to GCLK, and every other cell on a clock net is a sink
BUFFERS = re.compile(r"^(BUF|INV|CKINV)")
GATES = re.compile(r"^ICG")
GATE_INPUT = "CLK"
GATE_OUTPUT = "GCLK"
SINK_KINDS = [
    ("flip-flop", re.compile(r"^(SDF|DFF)")),
    ("latch", re.compile(r"^(DHL|DLL)")),
    ("memory", re.compile(r"^fakeram")),
]

# the LEFs of the memories and partitions mark no pin USE CLOCK, so their
# clock pin goes by name
BLOCK_CLOCK_PINS = {"clk"}

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# macros of the LEFs with their size and the direction, use and centre of
# each pin's shapes
def read_macros(paths):
    macros = {}
    shape = re.compile(r"^\s*(?:RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", re.M)
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Failure(f"{path}: MACRO {name} has no SIZE")
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin, block in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
                use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
                values = [float(value) for points in shape.findall(block) for value in points.split()]
                centre = None
                if values:
                    xs, ys = values[0::2], values[1::2]
                    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
                pins[pin] = {"direction": direction.group(1) if direction else None,
                             "use": use.group(1) if use else "SIGNAL", "centre": centre}
            record = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins,
                      "class": " ".join(found.group(1).split()) if found else "", "source": path}
            if name in macros and (macros[name]["width"], macros[name]["height"], macros[name]["pins"]) != \
                    (record["width"], record["height"], record["pins"]):
                raise Failure(f"{path}: MACRO {name} differs from its definition in {macros[name]['source']}")
            macros[name] = record
    return macros


def read_layout(path):
    units = None
    cells = {}
    ports = {}
    nets = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for section, statement in statements(path):
        if section == "COMPONENTS":
            found = re.match(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$", statement, re.S)
            if not found:
                raise Failure(f"{path}: unparsed component: {statement[:100]}")
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              found.group(3) or "")
            cells[unescape(found.group(1))] = {
                "master": found.group(2),
                "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None}
        elif section == "PINS":
            found = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement, re.S)
            if not found:
                raise Failure(f"{path}: unparsed pin: {statement[:100]}")
            if re.search(r"\+\s+SPECIAL\b", found.group(3)):
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)\b", found.group(3))
            if not direction:
                raise Failure(f"{path}: pin {found.group(1)} has no direction")
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(3))
            ports[unescape(found.group(1))] = {
                "direction": direction.group(1),
                "place": (int(place.group(1)), int(place.group(2))) if place else None}
        elif section == "NETS":
            found = re.match(r"^-\s+(\S+)((?:\s*\([^()]*\))*)\s*(\+.*)?$", statement, re.S)
            if not found:
                raise Failure(f"{path}: unparsed net: {statement[:100]}")
            net = unescape(found.group(1))
            pairs = connection.findall(found.group(2))
            if len(pairs) != found.group(2).count("("):
                raise Failure(f"{path}: unparsed connection of net {net}")
            if net in nets:
                raise Failure(f"{path}: net {net} is defined twice")
            nets[net] = [(None if cell == "PIN" else unescape(cell), pin) for cell, pin in pairs]
        elif section == "":
            words = statement.split()
            if words[0] == "UNITS":
                units = int(words[-1])
    if units is None:
        raise Failure(f"{path}: no UNITS")
    return units, cells, ports, nets


class Tree:
    def __init__(self, path, macros, partitions):
        self.path = path
        self.macros = macros
        self.partitions = partitions
        self.units, self.cells, self.ports, self.nets = read_layout(path)
        self.pin_net = {}
        for net, ends in self.nets.items():
            for cell, pin in ends:
                if cell is None:
                    if pin not in self.ports:
                        raise Failure(f"{path}: net {net} reaches port {pin}, which PINS does not hold")
                    continue
                if cell not in self.cells:
                    raise Failure(f"{path}: net {net} reaches {cell}, which is no component")
                if (cell, pin) in self.pin_net:
                    raise Failure(f"{path}: pin {cell}/{pin} is on nets {self.pin_net[(cell, pin)]} and {net}")
                self.pin_net[(cell, pin)] = net

    def master(self, cell, net):
        name = self.cells[cell]["master"]
        if name not in self.macros:
            raise Failure(f"{self.path}: clock net {net} reaches {cell}, whose master {name} no LEF defines")
        return self.macros[name]

    def pin(self, cell, pin, net):
        master = self.master(cell, net)
        if pin not in master["pins"]:
            raise Failure(f"{self.path}: clock net {net} reaches pin {pin} of {cell}, which its master "
                          f"{self.cells[cell]['master']} does not have")
        return master["pins"][pin]

    # drivers and loads of a net, port pins included
    def ends(self, net):
        drivers = []
        loads = []
        for cell, pin in self.nets[net]:
            if cell is None:
                direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin]["direction"])
                label = f"port {pin}"
            else:
                direction = self.pin(cell, pin, net)["direction"]
                label = f"{cell}/{pin}"
            if direction == "OUTPUT":
                drivers.append((cell, pin))
            elif direction == "INPUT":
                loads.append((cell, pin))
            else:
                raise Failure(f"{self.path}: clock net {net} reaches {label}, which is no input or output")
        return drivers, loads

    def driver(self, net):
        drivers, loads = self.ends(net)
        if len(drivers) != 1:
            names = ", ".join("port " + pin if cell is None else f"{cell}/{pin}" for cell, pin in drivers)
            raise Failure(f"{self.path}: clock net {net} has {len(drivers)} drivers" + (f": {names}" if names else ""))
        return drivers[0], loads

    def signal_pins(self, cell, net, direction):
        return [pin for pin, record in self.master(cell, net)["pins"].items()
                if record["direction"] == direction and record["use"] not in ("POWER", "GROUND")]

    # the role of a cell that a clock net reaches on a pin, and the pin that
    # passes the clock on
    def role(self, cell, pin, net):
        self.pin(cell, pin, net)
        name = self.cells[cell]["master"]
        if name in self.partitions:
            return "partition", None
        if BUFFERS.match(name):
            inputs = self.signal_pins(cell, net, "INPUT")
            outputs = self.signal_pins(cell, net, "OUTPUT")
            if len(inputs) != 1 or len(outputs) != 1:
                raise Failure(f"{self.path}: {cell} ({name}) on clock net {net} has {len(inputs)} inputs "
                              f"and {len(outputs)} outputs, one of each expected of a buffer")
            return "buffer", outputs[0]
        if GATES.match(name):
            if pin != GATE_INPUT:
                raise Failure(f"{self.path}: clock net {net} reaches clock gate {cell} on {pin}, not {GATE_INPUT}")
            self.pin(cell, GATE_OUTPUT, net)
            return "gate", GATE_OUTPUT
        for kind, pattern in SINK_KINDS:
            if pattern.match(name):
                return kind, None
        return "other", None

    def position(self, cell, pin):
        if cell is None:
            place = self.ports[pin]["place"]
            if place is None:
                raise Failure(f"{self.path}: port {pin} on a clock net is not placed")
            return place[0] / self.units, place[1] / self.units
        place = self.cells[cell]["place"]
        if place is None:
            raise Failure(f"{self.path}: {cell} on a clock net is not placed")
        x, y, orientation = place
        if orientation not in ORIENTATIONS:
            raise Failure(f"{self.path}: {cell} has orientation {orientation}")
        master = self.macros[self.cells[cell]["master"]]
        centre = master["pins"][pin]["centre"]
        if centre is None:
            raise Failure(f"{master['source']}: pin {pin} of {self.cells[cell]['master']} has no shape")
        width, height = master["width"], master["height"]
        across, up = centre
        across, up = {"N": (across, up), "S": (width - across, height - up), "FN": (width - across, up),
                      "FS": (across, height - up), "E": (up, width - across), "W": (height - up, across),
                      "FE": (height - up, width - across), "FW": (up, across)}[orientation]
        return x / self.units + across, y / self.units + up

    def walk(self):
        if CLOCK_NET not in self.nets:
            raise Failure(f"{self.path}: no net {CLOCK_NET}")
        (cell, pin), loads = self.driver(CLOCK_NET)
        if cell is not None:
            raise Failure(f"{self.path}: net {CLOCK_NET} is driven by {cell}/{pin}, not by a port")
        self.level = {}
        self.parent = {}
        self.kind = {}
        self.inverted = {}
        self.net_driver = {CLOCK_NET: None}
        self.net_loads = {CLOCK_NET: loads}
        self.net_level = {CLOCK_NET: 0}
        self.sinks = []
        reached = set()
        pending = deque([(CLOCK_NET, None, 0, False)])
        while pending:
            net, source, level, inverted = pending.popleft()
            loads = self.net_loads[net]
            for cell, pin in loads:
                reached.add((cell, pin))
                if cell is None:
                    self.sinks.append({"cell": None, "pin": pin, "kind": "output port", "driver": source,
                                       "depth": level, "inverted": inverted})
                    continue
                kind, output = self.role(cell, pin, net)
                if kind not in ("buffer", "gate"):
                    self.sinks.append({"cell": cell, "pin": pin, "kind": kind, "driver": source,
                                       "depth": level, "inverted": inverted})
                    continue
                if cell in self.level:
                    raise Failure(f"{self.path}: clock loop, {cell} is reached again from net {net}")
                self.level[cell] = level + 1
                self.parent[cell] = source
                self.kind[cell] = kind
                flips = kind == "buffer" and self.cells[cell]["master"].startswith(("INV", "CKINV"))
                self.inverted[cell] = inverted != flips
                driven = self.pin_net.get((cell, output))
                if driven is None:
                    raise Failure(f"{self.path}: clock {kind} {cell} drives no net")
                if driven in self.net_level:
                    raise Failure(f"{self.path}: clock loop, {cell} drives net {driven} a second time")
                self.net_loads[driven] = self.driver(driven)[1]
                self.net_driver[driven] = cell
                self.net_level[driven] = level + 1
                pending.append((driven, cell, level + 1, self.inverted[cell]))
        self.check_reach(reached)
        for net, loads in self.net_loads.items():
            if not loads:
                raise Failure(f"{self.path}: clock net {net} reaches no load")

    # every clock pin of the layout must hang on the tree of clk
    def check_reach(self, reached):
        missed = []
        for (cell, pin), net in self.pin_net.items():
            name = self.cells[cell]["master"]
            if name not in self.macros:
                raise Failure(f"{self.path}: no LEF macro {name} for {cell}")
            macro = self.macros[name]
            record = macro["pins"].get(pin)
            if record is None:
                raise Failure(f"{self.path}: pin {pin} of {cell} is no pin of {name}")
            clock = record["use"] == "CLOCK" or (macro["class"].startswith("BLOCK") and pin in BLOCK_CLOCK_PINS)
            if clock and (cell, pin) not in reached:
                missed.append((cell, pin))
        if not missed:
            return
        cell, pin = min(missed)
        lead = f"{len(missed)} clock pins lie off the tree of {CLOCK_NET}, among them {cell}/{pin}"
        net = self.pin_net[(cell, pin)]
        nets = []
        drivers = []
        while net not in nets:
            found = self.net_driver_of(net)
            if len(found) != 1:
                raise Failure(f"{self.path}: {lead}, on net {net} with {len(found)} drivers")
            driver = found[0]
            if driver.startswith("port "):
                raise Failure(f"{self.path}: {lead}, on net {net} from {driver}")
            name = self.cells[driver]["master"]
            if BUFFERS.match(name):
                inputs = self.signal_pins(driver, net, "INPUT")
            elif GATES.match(name):
                inputs = [GATE_INPUT]
            else:
                raise Failure(f"{self.path}: {lead}, on net {net} driven by {driver} ({name})")
            nets.append(net)
            drivers.append(driver)
            net = self.pin_net.get((driver, inputs[0])) if len(inputs) == 1 else None
            if net is None:
                raise Failure(f"{self.path}: {lead}, behind {driver}, whose input is open")

        # the trace runs against the clock, so the loop reads backwards
        start = nets.index(net)
        loop = list(zip(drivers[start:], nets[start:]))[::-1]
        raise Failure(f"{self.path}: {lead}, behind a clock loop: "
                      + ", ".join(f"{driver} drives {item}" for driver, item in loop)
                      + f", which feeds {loop[0][0]}")

    def net_driver_of(self, net):
        drivers = []
        for cell, pin in self.nets[net]:
            if cell is None:
                if self.ports[pin]["direction"] == "INPUT":
                    drivers.append(f"port {pin}")
            elif self.pin(cell, pin, net)["direction"] == "OUTPUT":
                drivers.append(cell)
        return drivers


def spread(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs), max(ys) - min(ys)


def table(rows, left=1):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(value.ljust(widths[column]) if column < left else value.rjust(widths[column])
                      for column, value in enumerate(row)).rstrip() for row in rows]


def histogram(depths):
    counts = Counter(depths)
    return " ".join(f"{depth}:{counts[depth]}" for depth in sorted(counts))


def report(tree, level_name, source):
    lines = []
    say = lines.append
    buffers = [cell for cell, kind in tree.kind.items() if kind == "buffer"]
    gates = [cell for cell, kind in tree.kind.items() if kind == "gate"]
    top = max(tree.level.values(), default=0)

    # nets by the level of their driver
    nets = defaultdict(list)
    for net, level in tree.net_level.items():
        width, height = spread([tree.position(cell, pin) for cell, pin in tree.nets[net]])
        nets[level].append((len(tree.net_loads[net]), width + height))

    say(f"clock tree of {level_name} from port net {CLOCK_NET}, {source}")
    say(f"Level 0 is the net {CLOCK_NET}, and a cell is one level below the cell that drives its clock net. "
        "The nets of a level are those that its buffers and gates drive.")
    say("Diameter and wire are half-perimeters of the bounding box of a net's pins (centres of the LEF pin shapes), "
        "not routed lengths.")
    if tree.partitions:
        say("A partition counts as one sink. The tree inside it is in its own report.")
    say("")
    rows = [("level", "buffers", "gates", "sinks", "nets", "fanout mean", "fanout max", "diameter mean um",
             "diameter max um", "half-perimeter wire um")]
    sink_levels = Counter(sink["depth"] + 1 for sink in tree.sinks)
    for level in range(0, max(top, max(sink_levels, default=0)) + 1):
        cells = [cell for cell, value in tree.level.items() if value == level]
        driven = nets.get(level, [])
        fanouts = [fanout for fanout, _ in driven]
        sizes = [size for _, size in driven]
        rows.append((f"{level}", f"{sum(1 for cell in cells if tree.kind[cell] == 'buffer')}",
                     f"{sum(1 for cell in cells if tree.kind[cell] == 'gate')}", f"{sink_levels[level]}",
                     f"{len(driven)}",
                     f"{sum(fanouts) / len(fanouts):.1f}" if driven else "-", f"{max(fanouts)}" if driven else "-",
                     f"{sum(sizes) / len(sizes):.1f}" if driven else "-", f"{max(sizes):.1f}" if driven else "-",
                     f"{sum(sizes):.1f}" if driven else "-"))
    total = [size for driven in nets.values() for _, size in driven]
    rows.append(("total", f"{len(buffers)}", f"{len(gates)}", f"{len(tree.sinks)}", f"{len(total)}", "", "", "",
                 "", f"{sum(total):.1f}"))
    lines.extend(table(rows))

    say("")
    say("buffers and inverters by master and level")
    masters = sorted({tree.cells[cell]["master"] for cell in buffers})
    levels = list(range(1, top + 1))
    rows = [("master",) + tuple(f"{level}" for level in levels) + ("total",)]
    for master in masters:
        counts = Counter(tree.level[cell] for cell in buffers if tree.cells[cell]["master"] == master)
        rows.append((master,) + tuple(f"{counts[level]}" if counts[level] else "." for level in levels)
                    + (f"{sum(counts.values())}",))
    lines.extend(table(rows))

    say("")
    say("sinks by kind and pin")
    rows = [("kind", "pin", "sinks", "on the inverted clock")]
    groups = Counter((sink["kind"], sink["pin"] if sink["cell"] else "-") for sink in tree.sinks)
    inverted = Counter((sink["kind"], sink["pin"] if sink["cell"] else "-") for sink in tree.sinks
                       if sink["inverted"])
    for kind, pin in sorted(groups):
        rows.append((kind, pin, f"{groups[(kind, pin)]}", f"{inverted[(kind, pin)]}"))
    lines.extend(table(rows, left=2))

    # sinks behind each gate, and the depth of every sink in cells from the
    # port with the gates counted
    behind = defaultdict(list)
    for sink in tree.sinks:
        cell = sink["driver"]
        while cell is not None:
            if tree.kind[cell] == "gate":
                behind[cell].append(sink)
            cell = tree.parent[cell]
    say("")
    say("clock gates, at the cell origin, with the sinks behind them by depth (cells from the port, gates counted) "
        "and the bounding box of those sinks")
    rows = [("gate", "x um", "y um", "level", "fanout", "sinks", "depth:sinks", "sink box um")]
    for gate in sorted(gates):
        x, y, _ = tree.cells[gate]["place"]
        sinks = behind[gate]
        output = tree.pin_net[(gate, GATE_OUTPUT)]
        box = "-"
        if sinks:
            width, height = spread([tree.position(sink["cell"], sink["pin"]) for sink in sinks])
            box = f"{width:.1f} x {height:.1f}"
        rows.append((gate, f"{x / tree.units:.3f}", f"{y / tree.units:.3f}", f"{tree.level[gate]}",
                     f"{len(tree.net_loads[output])}", f"{len(sinks)}",
                     histogram(sink["depth"] for sink in sinks) or "-", box))
    if not gates:
        rows.append(("none",) + ("",) * 7)
    lines.extend(table(rows))

    leaves = {sink["driver"] for sink in tree.sinks if sink["driver"] and tree.kind[sink["driver"]] == "buffer"}
    feeding = {tree.parent[gate] for gate in gates if tree.parent[gate] and tree.kind[tree.parent[gate]] == "buffer"}
    depths = [sink["depth"] for sink in tree.sinks]
    say("")
    say(f"sinks by depth  {histogram(depths)}")
    summary = (f"summary  {len(tree.sinks)} sinks, {len(buffers)} clock buffers, {len(gates)} clock gates, "
               f"{len(leaves)} leaf buffers (and {len(feeding - leaves)} that drive clock gates only), "
               f"max level {top}, path depth "
               + (f"{min(depths)} to {max(depths)}" if depths else "-"))
    say(summary)
    return "\n".join(lines) + "\n", summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", default="rule_bank")
    parser.add_argument("--build", default="build", help="folder that holds every level's build")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                          "platforms", "asap7")))
    parser.add_argument("--out", help="report file, by default LEVEL/clock_tree.txt in the build")
    arguments = parser.parse_args()
    started = time.time()
    path = os.path.join(arguments.build, arguments.level, f"{arguments.stage}.def")
    try:
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
        lefs = [f"{arguments.platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += sorted(glob.glob(f"{arguments.platform}/lef/fakeram*.lef"))
        partitions = PARTITIONS.get(arguments.level, [])
        lefs += [os.path.join(arguments.build, partition, f"{partition}.lef") for partition in partitions]
        macros = read_macros(lefs)
        for partition in partitions:
            if partition not in macros:
                raise Failure(f"no LEF macro {partition} in {arguments.build}/{partition}/{partition}.lef")
        tree = Tree(path, macros, set(partitions))
        tree.walk()
        text, summary = report(tree, arguments.level, path)
    except Failure as failure:
        print(f"clock_tree: {failure}", file=sys.stderr)
        return 1
    out = arguments.out or os.path.join(arguments.build, arguments.level, "clock_tree.txt")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"clock_tree {arguments.level}: report in {out} ({time.time() - started:.0f} s)")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
