#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

CATEGORIES = [
    ("clock_tree", "clock tree"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("logic", "combinational"),
    ("memory_clock", "memory clock pins"),
    ("memory_other", "memory other"),
    ("memory_locked", "memory locked"),
    ("inserted", "repair, hold and port buffers"),
    ("physical", "spares, fill and tap"),
    ("partition", "partitions"),
]

NO_UNIT = "no unit"

# units by instance name, first match wins
UNITS = {
    "rule_bank": [
        ("lookup and compare", r"^u_lookup\.|^u_(k0|k1|t|a0|a1)\.(u_macro$|u_gate\.)"),
        ("update and refill", r"^u_update\.|^u_(c|m)\.(u_macro$|u_gate\.)"),
        ("sweep", r"^u_sweep\."),
        ("request/response registers and clear",
         r"^(req_\w+|rsp_\w+|time_q|clear_\w+|even|ready|rst_q|sweep_limit_q)[\[$]|^u_gate_(request|response)\."),
    ],
    "hdr_pipe": [
        ("parse", r"^u_parse\."),
        ("edit", r"^u_back\.u_edit\.|^u_dly\d\.u_macro$"),
        ("hash and request", r"^u_request\."),
        ("result queue", r"^u_back\.u_queue\."),
        ("resolve/result", r"^u_back\.u_(resolve|result)\."),
        ("input/output", r"^u_input\.|^u_back\.u_output\.|^(rst_q|rst_port_q|even_cycle)\$"),
        ("registers (configuration)", r"^u_regs\."),
    ],
    "upf_slice": [
        ("crossbar and arbiters", r"^g_arbiter\[|^u_return\."),
        ("configuration", r"^(bank_ready|sweep_due|sweep_limit|xbar_error)[\[$]"),
        ("reset", r"^u_reset_sync\.|^(rst|rst_top|rst_hdr_pipe|rst_bank)[\[$]"),
        ("timestamp", r"^(ts_q|meter_time_q)[\[$]"),
        ("partitions", r"^u_(bank\d|hdr_pipe)$"),
    ],
}

# units of the loads that are ports or partition pins, by port name
PORT_UNITS = {
    "rule_bank": [
        ("request/response registers and clear", r"^(rsp_\w+|ready)$"),
        ("sweep", r"^sweep_due$"),
    ],
    "hdr_pipe": [
        ("input/output", r"^(hin_ready|hout_\w+)$"),
        ("hash and request", r"^req_\w+$"),
        ("resolve/result", r"^upd_\w+$"),
        ("registers (configuration)", r"^sweep_limit$"),
    ],
    "upf_slice": [
        ("crossbar and arbiters", r"^u_bank\d/req_\w+$|^u_hdr_pipe/rsp_\w+$"),
        ("reset", r"^u_(bank\d|hdr_pipe)/rst$"),
        ("timestamp", r"^u_bank\d/meter_time$"),
        ("configuration", r"^u_bank\d/sweep_limit$|^u_hdr_pipe/(bank_ready|sweep_due|xbar_error)$"),
    ],
}

# instances that the flow adds, by the names that its steps give them
FLOW_NAMES = [
    ("physical", "filler", r"^FILLER_\d+_\d+$"),
    ("physical", "tap", r"^TAP_TAPCELL_ROW_[\d_]+$"),
    ("physical", "end cap", r"^PHY_EDGE_ROW_\d+_(\d+_)?(Left|Right)_\d+$"),
    ("physical", "spare", r"^spare_\w+$"),
    ("clock_tree", "clock buffer", r"^clkbuf_\w+$"),
    ("clock_tree", "clock delay buffer", r"^(pipe|bank)_clock_delay\d+$"),
    ("inserted", "hold cell", r"^hold\d+$"),
    ("inserted", "repair buffer", r"^(rebuffer|load_slew|wire|max_length)\d+$"),
    ("inserted", "port buffer", r"^(input|port_buffer)\d+$"),
    ("inserted", "timestamp delay cell", r"^timestamp_delay\d+$"),
    ("inserted", "scan chain end", r"^scan_end_\d+$"),
    ("logic", "synthesized gate", r"^_\d+_$"),
    ("logic", "gate restructured by repair", r"^remap\d+$"),
    ("logic", "tie cell of a constant register", r"^.*\$_[A-Z0-9_]+_\d+$"),
]

CLOCK_SLEW_PS = 20.0
TOLERANCE = 0.01


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# sign-off power run: its Liberty files

def power_libraries(signoff_dir):
    text = read_text(os.path.join(signoff_dir, "power", "power.tcl"))
    found = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    if not found:
        raise Failure("power/power.tcl: no list of Liberty files")
    return re.findall(r'"([^"]+)"', found.group(1))


def block_end(text, start):
    depth = 0
    for brace in re.compile(r"[{}]").finditer(text, text.index("{", start)):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise Failure("unbalanced Liberty group")


def read_liberty(paths, wanted):
    directions = {}
    blocks = {}
    header = re.compile(r'^\s*(cell|pin|bus|direction)\s*(?:\(\s*"?([^")]*)"?\s*\)|:\s*"?(\w+)"?\s*;)', re.M)
    for path in paths:
        text = read_text(path)
        cell = pin = None
        for match in header.finditer(text):
            kind, name, value = match.groups()
            if kind == "cell":
                cell = name.strip()
                directions[cell] = {}
                if cell in wanted:
                    blocks[cell] = text[match.start():block_end(text, match.start())]
            elif kind in ("pin", "bus") and cell is not None:
                pin = name.strip()
                directions[cell].setdefault(pin, None)
            elif kind == "direction" and cell is not None and pin is not None:
                if directions[cell].get(pin) is None:
                    directions[cell][pin] = value
    return directions, blocks


def groups(text, keyword):
    found = []
    for match in re.finditer(r'\b%s\s*\(([^)]*)\)\s*\{' % keyword, text):
        found.append((match.group(1).strip().strip('"'), text[match.start():block_end(text, match.start())]))
    return found


def table_value(text, slew):
    values = re.search(r'values\s*\(([^)]*)\)', text)
    if not values:
        raise Failure("Liberty power table without values")
    numbers = [float(number) for number in re.findall(r'[-+0-9.eE]+', values.group(1).replace("\\", " "))]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', text)
    if not index or len(numbers) == 1:
        return numbers[0]
    points = [float(number) for number in index.group(1).split(",")]
    if len(points) != len(numbers):
        raise Failure("Liberty power table of more than one dimension on an input pin")
    if slew <= points[0]:
        return numbers[0]
    for left in range(len(points) - 1):
        if points[left] <= slew <= points[left + 1]:
            share = (slew - points[left]) / (points[left + 1] - points[left])
            return numbers[left] + share * (numbers[left + 1] - numbers[left])
    return numbers[-1]


def clock_pin_energy(block, pin_name, slew):
    for name, pin in groups(block, "pin"):
        if name != pin_name:
            continue
        entries = []
        for _, power in groups(pin, "internal_power"):
            when = re.search(r'when\s*:\s*"([^"]*)"', power)
            energies = []
            for edge in ("rise_power", "fall_power"):
                tables = groups(power, edge)
                energies.append(table_value(tables[0][1], slew) if tables else 0.0)
            entries.append((when.group(1) if when else None, sum(energies) / 2.0))
        if not entries:
            raise Failure(f"no internal power on pin {pin_name}")
        return entries
    raise Failure(f"no pin {pin_name} in Liberty cell")


def probability(expression, duty):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*+()&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_term():
        value = product_term()
        while peek() in ("+", "|"):
            take()
            other = product_term()
            value = value + other - value * other
        return value

    def product_term():
        value = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value *= factor()
        return value

    def factor():
        token = take()
        if token == "!":
            return 1.0 - factor()
        if token == "(":
            value = sum_term()
            if take() != ")":
                raise Failure(f"unbalanced when condition {expression}")
            result = value
        else:
            if token not in duty:
                raise Failure(f"no activity for pin {token} of when condition {expression}")
            result = duty[token]
        while peek() == "'":
            take()
            result = 1.0 - result
        return result

    value = sum_term()
    if position != len(tokens):
        raise Failure(f"unparsed when condition {expression}")
    return value


# sign-off inputs

def read_activity(path):
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    trailer = [
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
        "foreach object $objects {",
        "set name [string map {\\\\ {} / .} [get_full_name $object]]",
        "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
        "}",
    ]
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = entry.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.strip() and line.strip() not in trailer:
            raise Failure(f"{path}:{number}: unparsed line: {line[:120]}")
    return activity


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line[:120]}")
        if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path}:{number}: unparsed line: {line[:120]}")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    return instances


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index].strip())
            start = index + 1
    parts.append(text[start:].strip())
    return [part for part in parts if part]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    ports = {}
    instances = {}
    module_count = 0
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            module_count += 1
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(%s)$" % identifier, statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            if kind != "wire":
                ports[net_name(name)] = (kind, int(high) if high else None, int(low) if low else None)
            continue
        instance = re.match(r"^(%s)\s+(%s)\s*\((.*)\)$" % (identifier, identifier), statement, re.S)
        if not instance:
            raise Failure(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = instance.groups()
        pins = {}
        for connection in split_top(body):
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin:
                raise Failure(f"{path}: unparsed connection of {name}: {connection[:80]}")
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [net_name(bit) for bit in split_top(value[1:-1])]
            elif value:
                nets = [net_name(value)]
            else:
                nets = []
            pins[pin.group(1)] = nets
        instances[net_name(name)] = {"cell": cell, "pins": pins}
    if module_count != 1:
        raise Failure(f"{path}: {module_count} modules, one expected")
    return ports, instances


# breakdown of one level

class Level:
    def __init__(self, arguments):
        self.name = arguments.level
        self.signoff_dir = arguments.signoff_dir
        self.report = json.loads(read_text(os.path.join(self.signoff_dir, "report.json")))
        if self.report.get("top") != self.name:
            raise Failure(f"report.json is of {self.report.get('top')}, not {self.name}")
        with open(arguments.limits, "rb") as handle:
            self.locked = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        self.partitions = {}
        for item in arguments.partition or []:
            cell, folder = item.split("=", 1)
            report = json.loads(read_text(os.path.join(folder, "report.json")))
            self.partitions[cell] = report["figures"]["power_mw"]
        self.instances = read_instances(os.path.join(self.signoff_dir, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(self.signoff_dir, "activity", "activity.tcl"))
        self.ports, self.netlist = read_netlist(os.path.join(self.signoff_dir, "layout", "final.v"))
        cells = {record["cell"] for record in self.instances.values()}
        self.directions, self.blocks = read_liberty(power_libraries(self.signoff_dir), cells)
        self.unit_rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[self.name]]
        self.port_rules = [(unit, re.compile(pattern)) for unit, pattern in PORT_UNITS[self.name]]
        self.flow_rules = [(category, kind, re.compile(pattern)) for category, kind, pattern in FLOW_NAMES]
        self.clock_rate, _ = self.rate("clk")

    def rate(self, key):
        if key not in self.activity:
            raise Failure(f"no activity for {key}")
        return self.activity[key]

    def kind(self, cell):
        if not hasattr(self, "kind_cache"):
            self.kind_cache = {}
        if cell not in self.kind_cache:
            self.kind_cache[cell] = self.find_kind(cell)
        return self.kind_cache[cell]

    def find_kind(self, cell):
        block = self.blocks.get(cell, "")
        if cell in self.partitions:
            return "partition"
        if re.search(r"\bmemory\s*\(", block):
            return "memory"
        if re.search(r"\bclock_gating_integrated_cell\s*:", block):
            return "gate"
        if re.search(r"\bff\s*\(", block):
            return "register"
        if re.search(r"\blatch\s*\(", block):
            raise Failure(f"latch cell {cell} has no category")
        return "cell"

    def unit_of(self, name):
        for unit, rule in self.unit_rules:
            if rule.search(name):
                return unit
        return None

    def port_unit(self, name):
        for unit, rule in self.port_rules:
            if rule.search(name):
                return unit
        return None

    def classify(self):
        self.category = {}
        self.flow_kind = {}
        self.kinds = {}
        unknown = []
        for name, record in self.instances.items():
            kind = self.kind(record["cell"])
            self.kinds[name] = kind
            flow = next(((category, label) for category, label, rule in self.flow_rules if rule.match(name)), None)
            if flow:
                category, label = flow
                if category == "physical":
                    pass
                elif kind in ("register", "gate", "memory") or (category == "logic" and kind != "cell"):
                    raise Failure(f"{name} ({record['cell']}) does not fit the flow's name {label}")
                self.category[name] = category
                self.flow_kind[name] = label
            elif kind == "register":
                self.category[name] = "register"
            elif kind == "gate":
                self.category[name] = "clock_tree"
                self.flow_kind[name] = "clock gate"
            elif kind == "memory":
                self.category[name] = "memory"
            elif kind == "partition":
                self.category[name] = "partition"
            else:
                unknown.append(f"{name} ({record['cell']})")
        if unknown:
            raise Failure(f"{len(unknown)} instances of no known kind: " + ", ".join(unknown[:20]))
        missing = [name for name in self.netlist if name not in self.instances]
        if missing:
            raise Failure(f"{len(missing)} netlist instances without power: " + ", ".join(missing[:20]))

    # nets, drivers and loads
    def connect(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, instance in self.netlist.items():
            pins = self.directions.get(instance["cell"])
            if pins is None:
                raise Failure(f"no Liberty cell {instance['cell']} for {name}")
            for pin, nets in instance["pins"].items():
                direction = pins.get(pin)
                if direction not in ("input", "output", "inout"):
                    raise Failure(f"no direction for pin {pin} of {instance['cell']}")
                for net in nets:
                    if re.match(r"^\d+'[bh]", net):
                        continue
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, (kind, high, low) in self.ports.items():
            bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if kind == "output":
                    self.loads[bit].append((None, port))
                else:
                    self.drivers[bit] = (None, port)

    def clock_network(self):
        clock_ports = [port for port in self.ports if port == "clk"]
        if not clock_ports:
            raise Failure("no clk port")
        self.gate_of = {}
        self.tree_sinks = defaultdict(list)
        self.on_clock = set()
        stray = []
        pending = [("clk", None, [])]
        while pending:
            net, gate, path = pending.pop()
            for inst, pin in self.loads.get(net, []):
                if inst is None:
                    stray.append(f"port {pin}")
                    continue
                kind = self.kinds[inst]
                category = self.category[inst]
                if category == "clock_tree" and kind == "cell":
                    self.on_clock.add(inst)
                    outputs = [nets for output, nets in self.netlist[inst]["pins"].items()
                               if self.directions[self.netlist[inst]["cell"]][output] == "output"]
                    for nets in outputs:
                        pending.append((nets[0], gate, path + [inst]))
                elif kind == "gate" and pin == "CLK":
                    self.on_clock.add(inst)
                    self.gate_of[inst] = gate
                    for buffer in path:
                        self.tree_sinks[buffer].append(inst)
                    pending.append((self.netlist[inst]["pins"]["GCLK"][0], inst, []))
                elif kind in ("register", "memory", "partition"):
                    self.gate_of[inst] = gate
                    for buffer in path:
                        self.tree_sinks[buffer].append(inst)
                else:
                    stray.append(f"{inst}/{pin}")
        if stray:
            raise Failure(f"{len(stray)} clock loads that are no buffer, gate or clock pin: " + ", ".join(stray[:10]))
        off = [name for name, category in self.category.items()
               if category == "clock_tree" and name in self.netlist and name not in self.on_clock]
        if off:
            raise Failure(f"clock tree cells off the clock network: {', '.join(off[:10])}")

    # unit shares of logic by the loads it drives
    def shares(self):
        self.share = {}
        self.loops = 0
        sys.setrecursionlimit(1000000)
        visiting = set()

        def load_share(inst, pin):
            if inst is None:
                unit = self.port_unit(pin)
                return {unit or NO_UNIT: 1.0}
            category = self.category[inst]
            if category == "partition":
                unit = self.port_unit(f"{inst}/{pin}")
                return {unit or NO_UNIT: 1.0}
            if category in ("logic", "inserted"):
                return cell_share(inst)
            if category == "physical":
                return {NO_UNIT: 1.0}
            unit = self.unit_of(inst)
            return {unit or NO_UNIT: 1.0}

        def cell_share(inst):
            if inst in self.share:
                return self.share[inst]
            if inst in visiting:
                self.loops += 1
                return {NO_UNIT: 1.0}
            visiting.add(inst)
            total = defaultdict(float)
            count = 0
            instance = self.netlist[inst]
            for pin, nets in instance["pins"].items():
                if self.directions[instance["cell"]][pin] != "output":
                    continue
                for net in nets:
                    for load in self.loads.get(net, []):
                        for unit, part in load_share(*load).items():
                            total[unit] += part
                        count += 1
            visiting.discard(inst)
            result = {unit: part / count for unit, part in total.items()} if count else {NO_UNIT: 1.0}
            self.share[inst] = result
            return result

        for name, category in self.category.items():
            if category in ("logic", "inserted") and name in self.netlist:
                cell_share(name)
            elif category in ("logic", "inserted"):
                raise Failure(f"{name} has power but is not in the netlist")

    def register_clock_power(self, name):
        cell = self.instances[name]["cell"]
        pin = "CLK"
        key = f"{name}.{pin}"
        rate, _ = self.rate(key)
        duty = {}
        for other in self.directions[cell]:
            if f"{name}.{other}" in self.activity:
                duty[other] = self.activity[f"{name}.{other}"][1]
        # cells whose data pins never settle still list the pin, at duty 0
        for other in self.directions[cell]:
            duty.setdefault(other, 0.0)
        energy = 0.0
        for when, value in self.energies(cell, pin):
            energy += value * (probability(when, duty) if when else 1.0)
        return energy * 1e-15 * rate

    def energies(self, cell, pin):
        if not hasattr(self, "energy_cache"):
            self.energy_cache = {}
        if (cell, pin) not in self.energy_cache:
            if cell not in self.blocks:
                raise Failure(f"no Liberty block for {cell}")
            self.energy_cache[(cell, pin)] = clock_pin_energy(self.blocks[cell], pin, CLOCK_SLEW_PS)
        return self.energy_cache[(cell, pin)]

    def memory_clock_power(self, name):
        cell = self.instances[name]["cell"]
        energy = sum(value for _, value in self.energies(cell, "clk"))
        # the macro's Liberty is in pF, so its energies are pJ
        rate, _ = self.rate(f"{name}.clk")
        return energy * 1e-12 * rate

    def breakdown(self):
        table = defaultdict(lambda: defaultdict(float))
        self.register_counts = defaultdict(int)
        self.gated_clock = defaultdict(float)
        self.gate_clock = defaultdict(float)
        self.all_clock = defaultdict(float)
        self.unmapped = defaultdict(lambda: [0, 0.0])
        self.memories = []
        self.gates = []
        self.idle_check = [0.0, 0.0, 0]
        self.enable_registers = defaultdict(lambda: [0, 0.0])
        self.ungated_groups = defaultdict(lambda: [0, 0.0])
        flow_counts = defaultdict(lambda: [0, 0.0])

        def add(unit_shares, category, watts, name):
            for unit, part in unit_shares.items():
                table[unit][category] += watts * part * 1e3
                if unit == NO_UNIT:
                    label = self.flow_kind.get(name, self.category[name])
                    self.unmapped[label][0] += part
                    self.unmapped[label][1] += watts * part * 1e3

        for name, record in self.instances.items():
            category = self.category[name]
            total = record["total"]
            if name in self.flow_kind and self.flow_kind[name] != "clock gate":
                flow_counts[self.flow_kind[name]][0] += 1
                flow_counts[self.flow_kind[name]][1] += total * 1e3
            if category == "physical":
                add({NO_UNIT: 1.0}, "physical", total, name)
            elif category == "partition":
                unit = self.unit_of(name)
                table[unit]["partition"] += self.partitions[record["cell"]]
            elif category == "register":
                unit = self.unit_of(name)
                if unit is None:
                    raise Failure(f"register {name} matches no unit")
                clock = self.register_clock_power(name)
                table[unit]["register_clock"] += clock * 1e3
                table[unit]["register_data"] += (total - clock) * 1e3
                self.register_counts[unit] += 1
                self.all_clock[unit] += clock * 1e3
                gate = self.gate_of.get(name)
                if gate is not None:
                    self.gated_clock[unit] += clock * 1e3
                    self.gate_clock[gate] += clock * 1e3
                else:
                    group = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
                    self.ungated_groups[(unit, group)][0] += 1
                    self.ungated_groups[(unit, group)][1] += clock * 1e3
                    if re.search(r"\$_S?DFFE_", name):
                        self.enable_registers[unit][0] += 1
                        self.enable_registers[unit][1] += clock * 1e3
                data = [self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in ("D", "QN", "SI")]
                if not any(data):
                    self.idle_check[0] += clock
                    self.idle_check[1] += record["internal"]
                    self.idle_check[2] += 1
            elif category == "memory":
                unit = self.unit_of(name)
                if unit is None:
                    raise Failure(f"memory {name} matches no unit")
                clock = self.memory_clock_power(name)
                locked = self.locked.get(record["cell"])
                if locked is None:
                    raise Failure(f"no locked power for {record['cell']} in the limits")
                table[unit]["memory_clock"] += clock * 1e3
                table[unit]["memory_other"] += (total - clock) * 1e3
                table[unit]["memory_locked"] += locked
                clock_rate, _ = self.rate(f"{name}.clk")
                _, enable = self.rate(f"{name}.ce_in")
                self.memories.append((name, unit, record["cell"], clock_rate / 2.0, enable, clock * 1e3))
            elif category == "clock_tree":
                if self.flow_kind.get(name) == "clock gate":
                    unit = self.unit_of(name)
                    if unit is None:
                        raise Failure(f"clock gate {name} matches no unit")
                    add({unit: 1.0}, "clock_tree", total, name)
                    clock_rate, _ = self.rate(f"{name}.CLK")
                    gated_rate, _ = self.rate(f"{name}.GCLK")
                    _, enable = self.rate(f"{name}.ENA")
                    sinks = sum(1 for sink, gate in self.gate_of.items() if gate == name)
                    self.gates.append((name, unit, sinks, gated_rate / clock_rate if clock_rate else 0.0, enable,
                                       total * 1e3))
                else:
                    counts = defaultdict(float)
                    for sink in self.tree_sinks.get(name, []):
                        counts[self.sink_unit(sink)] += 1
                    size = sum(counts.values())
                    add({unit: count / size for unit, count in counts.items()} if size else {NO_UNIT: 1.0},
                        "clock_tree", total, name)
            else:
                add(self.share[name], category, total, name)
        self.table = table
        self.flow_counts = flow_counts

    def sink_unit(self, sink):
        return self.unit_of(sink) or NO_UNIT

    def summary(self):
        figures = self.report["figures"]
        tsv = sum(record["total"] for record in self.instances.values()) * 1e3
        locked = sum(row["memory_locked"] for row in self.table.values())
        partitions = sum(row["partition"] for row in self.table.values())
        total = sum(sum(row.values()) for row in self.table.values())
        checks = []

        def check(label, ours, theirs):
            ok = abs(ours - theirs) <= TOLERANCE * max(abs(theirs), 1e-9)
            checks.append((label, ours, theirs, ok))

        check("instances.tsv against internal + switching + leakage", tsv,
              figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"])
        check("breakdown total against power_mw", total, figures["power_mw"])
        check("instances.tsv + locked memory power + partitions against power_mw",
              tsv + locked + partitions, figures["power_mw"])
        memory = sum(row["memory_clock"] + row["memory_other"] + row["memory_locked"] + row["partition"]
                     for row in self.table.values())
        check("memories (and partitions) against macro_power_mw", memory, figures["macro_power_mw"])
        if self.name == "upf_slice":
            notes = " ".join(self.report["checks"]["power"].get("notes", []))
            for cell, power in self.partitions.items():
                stated = re.search(r"each %s counts with the ([\d.]+) mW of its own run" % cell, notes)
                if not stated:
                    raise Failure(f"report.json states no figure for {cell}")
                check(f"{cell} own run against the top's note", power, float(stated.group(1)))
        return tsv, locked, partitions, total, checks

    def write(self, out):
        units = [unit for unit, _ in UNITS[self.name]] + [NO_UNIT]
        for unit in self.table:
            if unit not in units:
                raise Failure(f"unit {unit} is not listed for {self.name}")
        columns = [key for key, _ in CATEGORIES if any(self.table[unit][key] for unit in self.table)]
        labels = dict(CATEGORIES)
        lines = []
        say = lines.append
        figures = self.report["figures"]
        tsv, locked, partitions, total, checks = self.summary()
        say(f"power breakdown of {self.name}, sign-off {self.report.get('name')} in {self.signoff_dir}")
        say(f"power at TT on the workload, mW; clock pin energy at {CLOCK_SLEW_PS:.0f} ps input slew")
        say("")
        width = max(len(unit) for unit in units) + 2
        say("unit".ljust(width) + "".join(labels[key].rjust(max(12, len(labels[key]) + 2)) for key in columns)
            + "total".rjust(10))
        for unit in units:
            row = self.table.get(unit, {})
            say(unit.ljust(width) + "".join(f"{row.get(key, 0.0) + 0.0:.3f}".replace("-0.000", "0.000").rjust(max(12, len(labels[key]) + 2))
                                            for key in columns)
                + f"{sum(row.values()):.3f}".rjust(10))
        sums = {key: sum(self.table[unit][key] for unit in self.table) for key in columns}
        say("total".ljust(width) + "".join(f"{sums[key]:.3f}".rjust(max(12, len(labels[key]) + 2)) for key in columns)
            + f"{total:.3f}".rjust(10))
        say("")
        say("against the sign-off report")
        for label, ours, theirs, ok in checks:
            say(f"  {'agrees' if ok else 'DIFFERS'}  {label}: {ours:.3f} against {theirs:.3f} mW")
        say(f"  report: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
            f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f} mW")
        if self.idle_check[2]:
            say(f"  {self.idle_check[2]} registers with no data toggle: clock pin power from Liberty "
                f"{self.idle_check[0] * 1e3:.4f} mW, their whole internal power {self.idle_check[1] * 1e3:.4f} mW")
        say("")
        say("registers per unit")
        say("unit".ljust(width) + "registers".rjust(11) + "clock pins mW".rjust(15) + "behind a gate".rjust(15)
            + "enable, no gate".rjust(17) + "its clock mW".rjust(14))
        for unit in units[:-1]:
            count = self.register_counts.get(unit, 0)
            if not count:
                say(unit.ljust(width) + "0".rjust(11))
                continue
            clock = self.all_clock[unit]
            enabled = self.enable_registers.get(unit, [0, 0.0])
            say(unit.ljust(width) + f"{count}".rjust(11) + f"{clock:.3f}".rjust(15)
                + f"{100 * self.gated_clock[unit] / clock:.1f}%".rjust(15)
                + f"{enabled[0]}".rjust(17) + f"{enabled[1]:.3f}".rjust(14))
        say("")
        say("clock gates: open duty is the GCLK toggle rate over the clock's")
        say("gate".ljust(52) + "unit".ljust(width) + "registers".rjust(10) + "open".rjust(8) + "enable".rjust(8)
            + "mW".rjust(8) + "clock pins mW".rjust(15))
        for name, unit, sinks, open_duty, enable, power in sorted(self.gates):
            say(name.ljust(52) + unit.ljust(width) + f"{sinks}".rjust(10) + f"{open_duty:.3f}".rjust(8)
                + f"{enable:.3f}".rjust(8) + f"{power:.4f}".rjust(8) + f"{self.gate_clock[name]:.3f}".rjust(15))
        if self.memories:
            cycles = figures.get("workload_ns")
            if cycles is None:
                cycles = self.report["checks"]["power"]["figures"]["workload_ns"]["value"]
            seconds = cycles * 1e-9
            say("")
            # a gated memory is clocked only in its accessed cycles, so both
            # counts are taken against the cycles of the level's own clock
            clock_rate, _ = self.rate("clk")
            total = clock_rate / 2.0 * seconds
            say("memories: cycles clocked and accessed (ce_in high) on the workload of "
                f"{total:.0f} cycles")
            say("memory".ljust(18) + "unit".ljust(width) + "clocked".rjust(10) + "accessed".rjust(10)
                + "share".rjust(8) + "clock pin mW".rjust(14) + "without access".rjust(16))
            for name, unit, cell, frequency, enable, clock in sorted(self.memories):
                clocked = frequency * seconds
                accessed = total * enable
                idle = max(clock * (clocked - accessed) / clocked, 0.0) if clocked > 0 else 0.0
                say(name.ljust(18) + unit.ljust(width) + f"{clocked:.0f}".rjust(10)
                    + f"{accessed:.0f}".rjust(10) + f"{enable:.3f}".rjust(8) + f"{clock:.3f}".rjust(14)
                    + f"{idle:.3f}".rjust(16))
        say("")
        say("largest ungated register groups by clock pin power")
        ranked = sorted(self.ungated_groups.items(), key=lambda item: -item[1][1])[:12]
        for (unit, group), (count, clock) in ranked:
            say(f"  {group:<48} {unit:<{width}} {count:>6} registers {clock:8.3f} mW")
        say("")
        say("instances that the flow added, by name")
        for label, (count, power) in sorted(self.flow_counts.items()):
            say(f"  {label:<30} {count:>7} {power:10.3f} mW")
        say("")
        say("mapped to no unit")
        for label, (count, power) in sorted(self.unmapped.items()):
            if count < 0.05:
                continue
            say(f"  {label:<30} {count:>9.1f} instances {power:10.4f} mW")
        if self.loops:
            say(f"  {self.loops} combinational loops were cut")
        out_text = "\n".join(lines) + "\n"
        if out:
            with open(out, "w") as handle:
                handle.write(out_text)
        sys.stdout.write(out_text)
        return all(ok for _, _, _, ok in checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--partition", action="append", help="CELL=SIGNOFF_DIR of a hardened partition")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.limits):
            raise Failure(f"missing input {arguments.limits}")
        level = Level(arguments)
        level.classify()
        level.connect()
        level.clock_network()
        level.shares()
        level.breakdown()
        ok = level.write(arguments.out)
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    if not ok:
        print("power_breakdown: the breakdown differs from the sign-off report by more than 1%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
