#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

NODE = re.compile(r"^(ITermNode|Node)_M(\d)_(\d+)_(\d+)$")
ESTIMATE_COLUMN = re.compile(r"^\s+(VDD|VSS) worst drop ([0-9.]+) mV in column ([0-9.]+) to ([0-9.]+) um$")
ESTIMATE_WORST = re.compile(r"^(PASS|FAIL)\s+\S+ (VDD|VSS) static drop [0-9.]+% \(([0-9.]+) mV\) at \(([0-9.]+), ([0-9.]+)\) um")
NGSPICE_TIMEOUT_S = 900


def fail(message):
    sys.exit(f"ir_split: {message}")


def read_deck(path):
    if not os.path.isfile(path):
        fail(f"no deck at {path}")
    body = []
    with open(path) as handle:
        for line in handle:
            # the deck's own analysis lines are replaced by ngspice's
            if line.upper().startswith((".OPTION", ".OP", ".SAVE", ".END")):
                break
            body.append(line)
    return body


def parse_deck(body, path):
    deck = {"vias": {}, "resistors": [], "sinks": [], "sources": [], "nodes": set()}
    match = re.match(r"^\* Netlist for (\S+) on ", body[0] if body else "")
    if not match:
        fail(f"{path}: no title naming the net")
    deck["net"] = match.group(1)
    sink_name = None
    for number, line in enumerate(body, 1):
        fields = line.split()
        if not fields:
            continue
        if line.startswith("* Sink for "):
            sink_name = fields[3].rsplit("/", 1)[0]
            continue
        if fields[0].startswith("*"):
            continue
        kind = fields[0][0].upper()
        if kind == "R" and len(fields) == 4 and fields[3].startswith("R="):
            first, second = node(fields[1], path, number), node(fields[2], path, number)
            deck["resistors"].append((first, second))
            deck["nodes"].update((fields[1], fields[2]))
            if first[1] != second[1]:
                deck["vias"].setdefault(fields[1], []).append(fields[2])
                deck["vias"].setdefault(fields[2], []).append(fields[1])
        elif kind in "IV" and len(fields) == 5 and "0" in fields[1:3] and fields[1:3] != ["0", "0"] \
                and fields[3].upper() == "DC":
            # a VDD sink draws from its node and a VSS sink feeds it
            name = fields[1] if fields[2] == "0" else fields[2]
            place = node(name, path, number)
            value = number_of(fields[4], path, number)
            if kind == "I":
                deck["sinks"].append((name, place, abs(value), sink_name))
                sink_name = None
            else:
                deck["sources"].append((fields[0], value))
            deck["nodes"].add(name)
        else:
            fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return deck


def node(name, path, number):
    match = NODE.match(name)
    if not match:
        fail(f"{path}:{number}: unparsed node name {name}")
    kind, layer, x, y = match.groups()
    return (kind, int(layer), int(x), int(y))


def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{number}: unparsed value {text}")


def solve(body, path, work):
    stem = os.path.join(work, os.path.splitext(os.path.basename(path))[0])
    circuit, log, result = stem + ".cir", stem + ".ngspice.log", stem + ".op.txt"
    for old in (log, result):
        if os.path.exists(old):
            os.remove(old)
    with open(circuit, "w") as out:
        out.writelines(body)
        if body and not body[-1].endswith("\n"):
            out.write("\n")
        out.write(f".options klu\n.control\nop\nset width=200\nprint all > {result}\n.endc\n.end\n")
    try:
        run = subprocess.run(["ngspice", "-b", circuit], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=NGSPICE_TIMEOUT_S)
    except FileNotFoundError:
        fail("no ngspice on PATH")
    except subprocess.TimeoutExpired:
        fail(f"ngspice failed on {path}: no result within {NGSPICE_TIMEOUT_S} s")
    with open(log, "w") as out:
        out.write(run.stdout)

    # ngspice falls back to gmin and source stepping and then a transient
    # operating point on a grid that is open or cut short, and still exits 0,
    # so every warning and error is taken as a failed solve
    complaints = [line.strip() for line in run.stdout.splitlines()
                  if re.match(r"^\s*(warning|error|fatal)", line, re.IGNORECASE)]
    if run.returncode != 0 or complaints:
        first = complaints[0] if complaints else f"exit status {run.returncode}"
        fail(f"ngspice failed on {path}: {first} (see {log})")
    if not os.path.isfile(result):
        fail(f"ngspice failed on {path}: no operating point written (see {log})")

    voltages, currents = {}, {}
    with open(result) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^(\S+) = (\S+)$", line.strip())
            value = None
            if match:
                try:
                    value = float(match.group(2))
                except ValueError:
                    pass
            if value is None:
                fail(f"{result}:{number}: unparsed line: {line.rstrip()}")
            name = match.group(1)
            if name.endswith("#branch"):
                currents[name[:-len("#branch")]] = value
            else:
                voltages[name] = value
    return voltages, currents, result


def parse_estimate(path):
    columns, estimate, worst = [], {}, {}
    if not os.path.isfile(path):
        fail(f"no estimate log at {path}")
    with open(path) as handle:
        for line in handle:
            match = ESTIMATE_COLUMN.match(line.rstrip("\n"))
            if match:
                span = (float(match.group(3)), float(match.group(4)))
                if span not in columns:
                    columns.append(span)
                estimate.setdefault(match.group(1), {})[span] = float(match.group(2))
            match = ESTIMATE_WORST.match(line)
            if match:
                worst[match.group(2)] = (float(match.group(3)), float(match.group(4)), float(match.group(5)))
    return columns, estimate, worst


def nearest(candidates, x, y, prefer):
    preferred = [c for c in candidates if prefer(c)] or candidates
    return min(preferred, key=lambda c: (c[2] - x) ** 2 + (c[3] - y) ** 2, default=None)


def name_of(place):
    return f"{place[0]}_M{place[1]}_{place[2]}_{place[3]}"


def main():
    parser = argparse.ArgumentParser(description="static drop of a rail's grid split by layer")
    parser.add_argument("deck", help="the rail's SPICE deck from write_pg_spice")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--estimate-log", help="log of the drop estimate, for its columns and worst pin")
    parser.add_argument("--column", action="append", default=[], metavar="X0:X1",
                        help="a column of rows in um, in place of the estimate's")
    parser.add_argument("--work", help="folder for the circuit and ngspice's files (the deck's own by default)")
    args = parser.parse_args()

    body = read_deck(args.deck)

    columns, estimate, estimate_worst = [], {}, {}
    if args.estimate_log:
        columns, estimate, estimate_worst = parse_estimate(args.estimate_log)
    if args.column:
        columns = []
        for text in args.column:
            try:
                x0, x1 = (float(part) for part in text.split(":"))
            except ValueError:
                fail(f"column {text} is not X0:X1")
            columns.append((x0, x1))
    if not columns:
        fail("no columns, from the estimate's log or given")

    # ngspice reads the deck before it is parsed here, so that a fault in the
    # deck is reported as ngspice finds it
    voltages, currents, result = solve(body, args.deck, args.work or os.path.dirname(os.path.abspath(args.deck)))
    deck = parse_deck(body, args.deck)
    net = deck["net"]
    estimate = estimate.get(net, {})
    estimate_worst = estimate_worst.get(net)
    for name in deck["nodes"]:
        if name.lower() not in voltages:
            fail(f"{result}: no voltage for node {name}")
    voltages = {name: voltages[name.lower()] for name in deck["nodes"]}
    if not deck["sources"] or not deck["sinks"]:
        fail(f"{args.deck}: {len(deck['sources'])} sources and {len(deck['sinks'])} sinks")
    ideals = {value for _, value in deck["sources"]}
    if len(ideals) != 1:
        fail(f"{args.deck}: sources at {len(ideals)} voltages")
    ideal = ideals.pop()
    drop = {name: abs(ideal - volts) for name, volts in voltages.items()}
    places = {}
    for name in deck["nodes"]:
        kind, layer, x, y = NODE.match(name).groups()
        places[name] = (kind, int(layer), int(x), int(y))

    # currents in the deck and at its sources
    cell_sinks = [sink for sink in deck["sinks"] if sink[1][0] == "ITermNode"]
    sink_amps = sum(sink[2] for sink in deck["sinks"])
    cell_amps = sum(sink[2] for sink in cell_sinks)
    source_amps = abs(sum(currents.get(name.lower(), 0.0) for name, _ in deck["sources"]))
    print(f"ir_split {net}: {args.deck}, {len(deck['resistors'])} resistors, {len(deck['sinks'])} sinks, "
          f"{len(deck['sources'])} sources at {ideal:.3f} V, solved by ngspice into {result}")
    print(f"ir_split {net}: sinks {1e3 * sink_amps:.2f} mA ({1e3 * cell_amps:.2f} mA at {len(cell_sinks)} cell pins, "
          f"{1e3 * (sink_amps - cell_amps):.2f} mA at memory pins), sources {1e3 * source_amps:.2f} mA")
    if abs(source_amps - sink_amps) > 1e-3 * sink_amps:
        fail(f"{net}: the sources carry {1e3 * source_amps:.3f} mA against {1e3 * sink_amps:.3f} mA of sinks")

    # worst cell pin, and the solve against the estimate's own
    worst = max(cell_sinks, key=lambda sink: drop[sink[0]])
    pin_name, pin, _, instance = worst
    pin_x, pin_y = pin[2], pin[3]
    pin_drop = drop[pin_name]
    print(f"ir_split {net}: worst pin {1e3 * pin_drop:.3f} mV ({100 * pin_drop / args.supply:.2f}% of {args.supply} V) "
          f"at ({pin_x / 1e3:.3f}, {pin_y / 1e3:.3f}) um, {instance}")
    if estimate_worst:
        estimate_mv, estimate_x, estimate_y = estimate_worst
        agrees = abs(estimate_mv - 1e3 * pin_drop) <= max(0.02, 0.01 * estimate_mv)
        print(f"ir_split {net}: the estimate's worst {estimate_mv:.2f} mV at ({estimate_x:.2f}, {estimate_y:.2f}) um, "
              f"{'agrees' if agrees else 'DIFFERS'}")
        if not agrees:
            fail(f"{net}: the solve's worst pin differs from the estimate's by more than 1%")

    # path from the pin up to the M6 strap
    by_layer = {}
    for name, place in places.items():
        if place[0] == "Node":
            by_layer.setdefault(place[1], []).append(place)
    vias = deck["vias"]

    def via_partner(place, layer):
        partners = [places[other] for other in vias.get(name_of(place), []) if places[other][1] == layer]
        if not partners:
            fail(f"{net}: no via from {name_of(place)} to M{layer}")
        return partners[0]

    landing = [p for p in by_layer.get(1, []) if any(places[o][1] == 2 for o in vias.get(name_of(p), []))]
    m1 = nearest(landing, pin_x, pin_y, lambda p: p[3] == pin_y)
    m3 = nearest(by_layer.get(3, []), pin_x, pin_y, lambda p: p[3] == pin_y)
    if m1 is None or m3 is None:
        fail(f"{net}: no V1 landing or no M3 node in the deck")
    m2_rail = via_partner(m1, 2)
    m2_stack = via_partner(m3, 2)
    m4 = via_partner(m3, 4)
    m5 = via_partner(m4, 5)
    m6 = nearest(by_layer.get(6, []), m5[2], m5[3], lambda p: p[2] == m5[2])
    if m6 is None:
        fail(f"{net}: no M6 node in the deck")

    path = [
        ("M6 strap over the M5 strap", m6),
        ("M5 strap at the via stack", m5),
        ("M4 at the via stack", m4),
        ("M3 at the via stack", m3),
        ("M2 rail at the via stack", m2_stack),
        ("M2 rail at the nearest V1", m2_rail),
        ("M1 rail at the nearest V1", m1),
        (f"cell pin of {instance}", pin),
    ]
    print()
    print(f"{net} drop at the worst pin and at the nodes above it")
    print(f"  {'node':<34} {'x um':>8} {'y um':>8} {'drop mV':>9}")
    print(f"  {'M6 pins (sources)':<34} {'':>8} {'':>8} {0.0:9.3f}")
    for label, place in path:
        print(f"  {label:<34} {place[2] / 1e3:8.3f} {place[3] / 1e3:8.3f} {1e3 * drop[name_of(place)]:9.3f}")

    steps = [
        ("M6 from its pins to the crossing", None, m6),
        ("V5 and M5 along the strap", m6, m5),
        ("V4, M5 to M4", m5, m4),
        ("V3, M4 to M3", m4, m3),
        ("V2, M3 to M2", m3, m2_stack),
        ("M2 rail to the nearest V1", m2_stack, m2_rail),
        ("V1, M2 to M1", m2_rail, m1),
        ("M1 rail into the cell", m1, pin),
    ]
    print()
    print(f"{net} drop at the worst pin by step")
    print(f"  {'step':<34} {'mV':>9} {'share':>7}")
    total = 0.0
    for label, upper, lower in steps:
        part = drop[name_of(lower)] - (drop[name_of(upper)] if upper else 0.0)
        total += part
        print(f"  {label:<34} {1e3 * part:9.3f} {100 * part / pin_drop:6.1f}%")
    print(f"  {'total':<34} {1e3 * total:9.3f} {100 * total / pin_drop:6.1f}%")

    # each column of rows: cell current, straps and via stacks
    print()
    print(f"{net} columns of rows")
    print(f"  {'column um':<18} {'sinks':>6} {'cells mA':>9} {'M5 straps':>10} {'V2 stacks':>10} "
          f"{'worst mV':>9} {'estimate mV':>12}")

    def inside(x, span):
        return span[0] * 1e3 - 1 <= x <= span[1] * 1e3 + 1

    for span in columns:
        sinks = [sink for sink in cell_sinks if inside(sink[1][2], span)]
        straps = {p[2] for p in by_layer.get(5, []) if inside(p[2], span)}
        stacks = sum(1 for first, second in deck["resistors"]
                     if {first[1], second[1]} == {2, 3} and inside(first[2], span))
        worst_mv = 1e3 * max((drop[sink[0]] for sink in sinks), default=0.0)
        shown = f"{estimate[span]:12.2f}" if span in estimate else f"{'':>12}"
        print(f"  {span[0]:7.2f} to {span[1]:7.2f} {len(sinks):6d} {1e3 * sum(s[2] for s in sinks):9.3f} "
              f"{len(straps):10d} {stacks:10d} {worst_mv:9.3f} {shown}")


if __name__ == "__main__":
    main()
