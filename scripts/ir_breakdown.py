#!/usr/bin/env python3
# Static drop breakdown by grid level

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="split the worst static drop of a sign-off ir run by grid level")
parser.add_argument("ir", help="folder with NET.voltage.csv and NET.current.csv")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--power-net", default="VDD", help="net whose drop is taken from the supply")
parser.add_argument("--volts", type=float, default=0.7, help="supply of the power check's corner")
parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                    help="strap width on the path (M6=0.288 M7=0.544 M8=1.6)")
parser.add_argument("--cuts", action="append", default=[], metavar="VIA=N",
                    help="cuts in one array on the path (V6=28 V7=147 V8=196)")
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

# Kit resistances as the sign-off check takes them
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
WIDTH = {"M6": 0.288, "M7": 0.544, "M8": 1.6}
CUTS = {"V6": 28, "V7": 147, "V8": 196}
UPPER = ("M6", "M7", "M8", "M9")

# Mesh nodes of one array lie closer than the widest strap (nm)
ARRAY_STEP = 1700


def fail(message):
    print(f"ir_breakdown: {message}")
    print("ir_breakdown: FAIL")
    sys.exit(1)


def override(pairs, table, convert):
    for pair in pairs:
        name, _, value = pair.partition("=")
        if name not in table:
            fail(f"unknown layer or via {name!r}")
        try:
            table[name] = convert(value)
        except ValueError:
            fail(f"unparsed setting {pair!r}")


override(arguments.width, WIDTH, float)
override(arguments.cuts, CUTS, int)


def point(x, y):
    return (round(float(x) * 1000), round(float(y) * 1000))


def read_voltages(path):
    terminals = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or len(header) != 6:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                terminals.append((row[0], row[2], point(row[3], row[4]), float(row[5])))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
    if not terminals:
        fail(f"{path}: no terminals")
    return terminals


def read_currents(path):
    # Keep M6 to M9, above the top's own cells
    edges = defaultdict(list)
    count = 0
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if len(header) != 7 or header[-1] != "Current":
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                current = float(fields[6])
            except ValueError:
                fail(f"{path}:{number}: unparsed current {fields[6]!r}")
            count += 1
            if fields[0] not in UPPER or fields[3] not in UPPER:
                continue
            try:
                first = (fields[0], point(fields[1], fields[2]))
                second = (fields[3], point(fields[4], fields[5]))
            except ValueError:
                fail(f"{path}:{number}: unparsed location")
            edges[first].append((second, current))
            edges[second].append((first, current))
    if count == 0:
        fail(f"{path}: no segments")
    return edges


def wire_drop(layer, start, end, current):
    length = math.dist(start, end) / 1000
    return current * SHEET[layer] * length / WIDTH[layer]


def neighbours(edges, node, layer):
    return [(other, current) for other, current in edges[node] if other[0] == layer]


def via_region(edges, node, layer, upper):
    # Collect the mesh nodes of one via array
    region = {node}
    todo = [node]
    while todo:
        here = todo.pop()
        for other, _ in neighbours(edges, here, layer):
            if other not in region and neighbours(edges, other, upper) and math.dist(other[1], here[1]) < ARRAY_STEP:
                region.add(other)
                todo.append(other)
    return region


def region_current(edges, region, upper):
    return sum(current for node in region for other, current in edges[node] if other[0] == upper)


def follow(edges, start, layer, upper, seen):
    # Walk upstream along the largest current to the next cuts
    path_drop = 0.0
    here = start
    steps = []
    while not neighbours(edges, here, upper):
        options = [(current, other) for other, current in neighbours(edges, here, layer) if other not in seen]
        if not options:
            fail(f"no way up from {layer} at {here[1]}")
        current, other = max(options)
        drop = wire_drop(layer, here[1], other[1], current)
        steps.append((here, other, current, drop))
        path_drop += drop
        seen.add(here)
        here = other
    seen.add(here)
    return here, path_drop, steps


def leave_region(edges, region, layer):
    # Largest current on a strap segment that enters the array from outside
    best = None
    for node in region:
        for other, current in neighbours(edges, node, layer):
            if other not in region and (best is None or current > best[0]):
                best = (current, node, other)
    if best is None:
        fail(f"no {layer} segment enters the array at {next(iter(region))[1]}")
    return best


def um(location):
    return f"({location[0] / 1000:.3f}, {location[1] / 1000:.3f})"


def breakdown(net):
    voltage_path = os.path.join(arguments.ir, f"{net}.voltage.csv")
    current_path = os.path.join(arguments.ir, f"{net}.current.csv")
    for path in (voltage_path, current_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    print(f"ir_breakdown: reading {net}")
    terminals = read_voltages(voltage_path)
    edges = read_currents(current_path)

    def drop_of(volts):
        return arguments.volts - volts if net == arguments.power_net else volts

    worst = max(terminals, key=lambda terminal: drop_of(terminal[3]))
    print(f"{net}: worst terminal {worst[0]} at {um(worst[2])}, {drop_of(worst[3]) * 1000:.2f} mV, "
          f"{100 * drop_of(worst[3]) / arguments.volts:.3f}%")

    # A hardened block draws its current at one node on each of its M6 pins
    blocks = [terminal for terminal in terminals if ("M6", terminal[2]) in edges]
    if not blocks:
        fail(f"{net}: no block terminal sits on an M6 node")
    for name, _, location, volts in sorted(blocks):
        print(f"{net}:   {name} {drop_of(volts) * 1000:.2f} mV at {um(location)}")
    block = max(blocks, key=lambda terminal: drop_of(terminal[3]))
    total = drop_of(block[3]) * 1000
    print(f"{net}: path from {block[0]}, {total:.2f} mV")
    sink = ("M6", block[2])
    seen = {sink}
    sides = []
    direct = sum(current for _, current in neighbours(edges, sink, "M7"))
    if direct > 0:
        sides.append((direct, 0.0, sink, []))
    for first, current in neighbours(edges, sink, "M6"):
        side_seen = set(seen)
        drop = wire_drop("M6", sink[1], first[1], current)
        via, rest, steps = follow(edges, first, "M6", "M7", side_seen)
        sides.append((current, drop + rest, via, steps))
    if not sides:
        fail(f"{net}: the worst node has no M6 segment")
    sides.sort(key=lambda side: -side[0])
    sink_current = sum(side[0] for side in sides)
    feed_current, pin_drop, via6, _ = sides[0]
    for current, drop, via, _ in sides:
        print(f"{net}:   M6 pin feed from the V6 array at {um(via[1])}: {current * 1000:.3f} mA, "
              f"{drop * 1000:.2f} mV over {abs(via[1][0] - sink[1][0]) / 1000:.3f} um")
    print(f"{net}:   sink on this pin {sink_current * 1000:.3f} mA")

    # V6 array onto the pin
    v6_current = region_current(edges, via_region(edges, via6, "M6", "M7"), "M7")
    v6_drop = v6_current * CUT["V6"] / CUTS["V6"]
    top7 = max((current, other) for other, current in neighbours(edges, via6, "M7"))[1]
    seen = {via6}

    # M7 strap up to the V7 array
    via7, m7_drop, m7_steps = follow(edges, top7, "M7", "M8", seen)
    m7_current = max((step[2] for step in m7_steps), default=0.0)
    region7 = via_region(edges, via7, "M7", "M8")
    v7_current = region_current(edges, region7, "M8")
    v7_drop = v7_current * CUT["V7"] / CUTS["V7"]

    # M8 strap from the V8 array over an M9 strap
    m8_nodes = {other for node in region7 for other, _ in edges[node] if other[0] == "M8"}
    m8_region = set()
    for node in m8_nodes:
        m8_region |= {node} | {other for other, _ in neighbours(edges, node, "M8")
                               if math.dist(other[1], node[1]) < 600}
    current8, inner, outer = leave_region(edges, m8_region, "M8")
    seen = set(m8_region)
    m8_drop = wire_drop("M8", inner[1], outer[1], current8)
    via8, rest, m8_steps = follow(edges, outer, "M8", "M9", seen)
    m8_drop += rest
    region8 = via_region(edges, via8, "M8", "M9")
    v8_current = region_current(edges, region8, "M9")
    v8_drop = v8_current * CUT["V8"] / CUTS["V8"]

    rows = [
        ("V8 array, M9 to M8", v8_current, v8_drop),
        ("M8 strap", current8, m8_drop),
        ("V7 array, M8 to M7", v7_current, v7_drop),
        ("M7 strap", m7_current, m7_drop),
        ("V6 array onto the pin", v6_current, v6_drop),
        ("M6 pin inside the block", feed_current, pin_drop),
    ]
    estimate = sum(row[2] for row in rows) * 1000
    print(f"{net}:   {'level':<26}{'current mA':>12}{'drop mV':>10}{'share':>8}")
    for name, current, drop in rows:
        print(f"{net}:   {name:<26}{current * 1000:>12.3f}{drop * 1000:>10.2f}"
              f"{100 * drop * 1000 / estimate:>7.0f}%")
    print(f"{net}:   {'sum of levels':<26}{'':>12}{estimate:>10.2f}")
    print(f"{net}:   {'solver':<26}{'':>12}{total:>10.2f}")
    print(f"{net}:   per cut: V6 {1e6 * v6_current / CUTS['V6']:.1f} uA, V7 {1e6 * v7_current / CUTS['V7']:.1f} uA, "
          f"V8 {1e6 * v8_current / CUTS['V8']:.1f} uA")
    return total, estimate


results = {net: breakdown(net) for net in arguments.nets}
for net, (total, estimate) in results.items():
    if abs(estimate - total) > 0.25 * total:
        fail(f"{net}: the levels add to {estimate:.2f} mV against the solver's {total:.2f} mV")
print("ir_breakdown: PASS")
