#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="a faulty copy of a routed netlist, as a test case describes it")
parser.add_argument("case")
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
statement = re.compile(r"^ (\w+) (\\\S+ |\w+) *\((.*?)\);\n", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances():
    for match in statement.finditer(text):
        pins = {pin.group(1): pin for pin in connection.finditer(match.group(3))}
        yield match, pins


def pin_span(match, pin):
    return match.start(3) + pin.start(2), match.start(3) + pin.end(2)


drivers = {}


def driver(net):
    if not drivers:
        for match, pins in instances():
            for name in ("Y", "QN"):
                if name in pins:
                    drivers[pins[name].group(2).strip()] = (match, pins)
    return drivers.get(net, (None, None))


# driving register, back through buffers and inverters
def source_register(net):
    path = [net]
    while True:
        match, pins = driver(net)
        if match is None:
            return None, path
        cell = match.group(1)
        if "QN" in pins:
            return match.group(2).strip(), path
        if not re.match(r"(BUF|INV|CKINV|HB)", cell):
            return None, path
        net = pins["A"].group(2).strip()
        path.append(net)


edits = []
words = []
for line in open(args.case):
    line = line.split("#")[0].split()
    if line and line[0] != "level":
        words.append(line)
if len(words) != 1:
    sys.exit(f"netlist_edit: {args.case} must hold exactly one edit")
operation, *operands = words[0]

# the PIN nets of the Nth and Mth instances of a cell pattern, exchanged
if operation == "swap":
    pattern, pin, first, second = operands
    chosen = [(match, pins) for match, pins in instances() if fnmatch.fnmatch(match.group(1), pattern)]
    a, b = chosen[int(first)], chosen[int(second)]
    net_a, net_b = a[1][pin].group(2), b[1][pin].group(2)
    edits.append((*pin_span(a[0], a[1][pin]), net_b))
    edits.append((*pin_span(b[0], b[1][pin]), net_a))
    print(f"netlist_edit: {a[0].group(2).strip()}.{pin} now {net_b.strip()}, {b[0].group(2).strip()}.{pin} now {net_a.strip()}")

# one input pin of an instance moved to the net that drives another pin
elif operation == "rewire":
    instance, pin, source_instance, source_pin = operands
    found = {match.group(2).strip(): (match, pins) for match, pins in instances()
             if match.group(2).strip() in (instance, source_instance)}
    if instance not in found or source_instance not in found:
        sys.exit(f"netlist_edit: {instance} or {source_instance} is not in the netlist")
    match, pins = found[instance]
    net = found[source_instance][1][source_pin].group(2)
    edits.append((*pin_span(match, pins[pin]), net))
    print(f"netlist_edit: {instance}.{pin} now {net.strip()}, from {source_instance}.{source_pin}")

# a register without reset, by tying off the reset input of the gate at its D
elif operation == "drop-reset":
    register, pin, value = operands
    flops = [(match, pins) for match, pins in instances() if register in match.group(2) and "D" in pins]
    if len(flops) != 1:
        sys.exit(f"netlist_edit: {len(flops)} registers match {register}")
    # hold buffers may stand between the gate and the register
    gate, gate_pins = driver(flops[0][1]["D"].group(2).strip())
    while gate is not None and re.match(r"(BUF|HB)", gate.group(1)):
        gate, gate_pins = driver(gate_pins["A"].group(2).strip())
    if gate is None or pin not in gate_pins:
        sys.exit(f"netlist_edit: the D input of {register} has no gate with pin {pin}")
    net = gate_pins[pin].group(2).strip()
    source, path = source_register(net)
    if source is None or "rst" not in source:
        sys.exit(f"netlist_edit: {gate.group(2).strip()}.{pin} comes from {source}, not a reset register")
    edits.append((*pin_span(gate, gate_pins[pin]), value))
    print(f"netlist_edit: {gate.group(2).strip()}.{pin} (from {source} through {' '.join(path)}) tied to {value}")

# one more register stage on output pins of an instance
elif operation == "delay":
    instance, *outputs = operands
    found = [(match, pins) for match, pins in instances() if match.group(2).strip() == instance]
    if len(found) != 1:
        sys.exit(f"netlist_edit: no instance {instance}")
    match, pins = found[0]
    clock = pins["clk"].group(2).strip()
    added = []
    for output in outputs:
        nets = [net.strip() for net in pins[output].group(2).strip("{} \n").split(",")]
        early = []
        for net in nets:
            name = f"{net}_early"
            early.append(name)
            added.append(f" wire {name};\n wire {net}_late_n;\n")
            added.append(f" DFFHQNx1_ASAP7_75t_R {net}_late (.CLK({clock}),\n    .D({name}),\n    .QN({net}_late_n));\n")
            added.append(f" INVx1_ASAP7_75t_R {net}_late_inv (.A({net}_late_n),\n    .Y({net}));\n")
        edits.append((*pin_span(match, pins[output]), "{" + ", ".join(early) + "}"))
    # declared ahead of every use, just after the port list
    header = text.index(");\n", text.index("module")) + 3
    edits.append((header, header, "".join(added)))
    print(f"netlist_edit: {instance} {' '.join(outputs)} one cycle later")

else:
    sys.exit(f"netlist_edit: unknown edit {operation}")

for start, stop, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[stop:]
open(args.out, "w").write(text)
