# Routed clock wires of the launch paths

import argparse
import collections
import heapq
import math
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="routed wires of the clock stages and the merged stage table")
parser.add_argument("--top-db", required=True, help="routed database of encap_table")
parser.add_argument("--slice-db", required=True, help="routed database of encap_slice")
parser.add_argument("--slice-master", default="encap_slice")
parser.add_argument("--timing", required=True, help="stage table from scripts/clock_stages.tcl")
parser.add_argument("--registers", required=True, help="every clock path of one slice and the top")
parser.add_argument("--slice-pins", required=True, help="arrivals on each slice's clock pin net")
parser.add_argument("--run", required=True, help="run and build named in the tables")
parser.add_argument("--wires", required=True, help="wire table to write")
parser.add_argument("--stages", required=True, help="merged stage table to write")
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

# Rate a wire only from this length on, so that short hops give no figure
RATE_MIN_UM = 20.0
# A route may end this far outside a pin shape, in database units
PIN_REACH = 200


def fail(message):
    print(f"clock_wires: FAIL {message}")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"can't read {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path} has columns {header}, not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


# Read both databases
for path in (arguments.top_db, arguments.slice_db):
    if not os.path.isfile(path):
        fail(f"missing {path}")
print(f"clock_wires: reading {arguments.top_db}")
top_database = odb.dbDatabase.create()
odb.read_db(top_database, arguments.top_db)
top_block = top_database.getChip().getBlock()
print(f"clock_wires: reading {arguments.slice_db}")
slice_database = odb.dbDatabase.create()
odb.read_db(slice_database, arguments.slice_db)
slice_block = slice_database.getChip().getBlock()
if slice_block.getName() != arguments.slice_master:
    fail(f"{arguments.slice_db} holds {slice_block.getName()}, not {arguments.slice_master}")
units = top_block.getDbUnitsPerMicron()
if slice_block.getDbUnitsPerMicron() != units:
    fail("the two databases differ in units")

# The top reads the slice as the abstract from its LEF
master = top_database.findMaster(arguments.slice_master)
if master is None or not master.isBlock():
    fail(f"{arguments.top_db} has no block master {arguments.slice_master}")
slices = {inst.getName(): inst for inst in top_block.getInsts() if inst.getMaster().getName() == arguments.slice_master}
print(f"clock_wires: {len(slices)} instances of the {arguments.slice_master} abstract, "
      f"{master.getWidth() / units:.2f} x {master.getHeight() / units:.2f} um")


# Look up instances by their names without escapes, as timing prints them
def instance_index(block):
    return {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}


instances = {"top": instance_index(top_block), "slice": instance_index(slice_block)}


def split_pin(name):
    """Level, slice instance, instance and pin of a pin name from timing."""
    match = re.match(r"(u_slice\d+)/(.*)", name)
    if match:
        level, prefix, rest = "slice", match.group(1), match.group(2)
        if prefix not in slices:
            fail(f"no slice instance {prefix} for {name}")
    else:
        level, prefix, rest = "top", None, name
    if "/" not in rest:
        return level, prefix, None, rest
    instance, pin = rest.rsplit("/", 1)
    return level, prefix, instance, pin


def terminal(name):
    """The database terminal of a pin: its level, slice, net and shapes in its own block's coordinates."""
    level, prefix, instance, pin = split_pin(name)
    block = top_block if level == "top" else slice_block
    boxes = []
    if instance is None:
        term = block.findBTerm(pin)
        if term is None:
            fail(f"no port {pin} in {block.getName()}")
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        net = term.getNet()
    else:
        inst = instances[level].get(instance)
        if inst is None:
            fail(f"no instance {instance} in {block.getName()}")
        term = inst.findITerm(pin)
        if term is None:
            fail(f"no pin {pin} on {instance}")
        transform = inst.getTransform()
        for mpin in term.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                boxes.append(transformed(transform, box))
        net = term.getNet()
    if net is None:
        fail(f"{name} is on no net")
    if not boxes:
        fail(f"{name} has no pin shape")
    return {"name": name, "level": level, "slice": prefix, "block": block, "net": net, "boxes": boxes}


def moved(transform, layer, x0, y0, x1, y1):
    low = odb.Point(x0, y0)
    high = odb.Point(x1, y1)
    transform.apply(low)
    transform.apply(high)
    return (layer, min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def transformed(transform, box):
    return moved(transform, box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def in_top(box, prefix):
    """A box of the slice moved into the top's coordinates."""
    if prefix is None:
        return box
    return moved(slices[prefix].getTransform(), *box)


def centre(boxes):
    x0 = min(box[1] for box in boxes)
    y0 = min(box[2] for box in boxes)
    x1 = max(box[3] for box in boxes)
    y1 = max(box[4] for box in boxes)
    return (x0 + x1) / 2, (y0 + y1) / 2


# Decode a net's routed wire into segments and vias
wire_cache = {}


def wire_graph(net):
    key = (net.getBlock().getName(), net.getName())
    if key in wire_cache:
        return wire_cache[key]
    wire = net.getWire()
    if wire is None:
        fail(f"net {net.getName()} of {net.getBlock().getName()} has no wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    vias = []
    points = {}
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = points.get(decoder.getJunctionValue(), (None, None))[0]
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            here = (point[0], point[1])
            if last is not None and here != last:
                segments.append((layer, last, here))
            last = here
            points[decoder.getJunctionId()] = (here, layer)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            new = decoder.getLayer().getName()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            if last is None:
                fail(f"net {net.getName()} has a via with no point before it")
            vias.append((last, top if new == bottom else bottom, new))
            layer = new
            points[decoder.getJunctionId()] = (last, layer)
    if not segments and not vias:
        fail(f"net {net.getName()} of {net.getBlock().getName()} has an empty wire")

    # Split each segment at every node on it, then join nodes by segments and vias
    nodes = set()
    for layer, start, end in segments:
        nodes.add((start[0], start[1], layer))
        nodes.add((end[0], end[1], layer))
    for point, below, above in vias:
        nodes.add((point[0], point[1], below))
        nodes.add((point[0], point[1], above))
    by_layer = collections.defaultdict(list)
    for node in nodes:
        by_layer[node[2]].append(node)
    edges = collections.defaultdict(list)
    totals = collections.Counter()
    for layer, start, end in segments:
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        totals[layer] += (x1 - x0) + (y1 - y0)
        on = sorted(node for node in by_layer[layer] if x0 <= node[0] <= x1 and y0 <= node[1] <= y1
                    and (x0 == x1 or y0 == y1))
        for first, second in zip(on, on[1:]):
            length = abs(second[0] - first[0]) + abs(second[1] - first[1])
            edges[first].append((second, length, layer))
            edges[second].append((first, length, layer))
    for point, below, above in vias:
        first = (point[0], point[1], below)
        second = (point[0], point[1], above)
        edges[first].append((second, 0, "via"))
        edges[second].append((first, 0, "via"))
    graph = {"nodes": nodes, "edges": edges, "totals": totals}
    wire_cache[key] = graph
    return graph


reached = []


def touching(graph, boxes):
    """Nodes of a wire on a pin's shapes, or the nearest within reach."""
    found = [node for node in graph["nodes"]
             if any(node[2] == layer and x0 <= node[0] <= x1 and y0 <= node[1] <= y1
                    for layer, x0, y0, x1, y1 in boxes)]
    if found:
        return found
    nearest = None
    for node in graph["nodes"]:
        for layer, x0, y0, x1, y1 in boxes:
            gap = max(x0 - node[0], 0, node[0] - x1) + max(y0 - node[1], 0, node[1] - y1)
            if nearest is None or gap < nearest[0]:
                nearest = (gap, node)
    if nearest is not None and nearest[0] <= PIN_REACH:
        reached.append(nearest[0])
        return [nearest[1]]
    return []


def route(graph, sources, targets, net_name):
    """Length by layer and vias along the shortest routed path between two pins."""
    if not sources or not targets:
        fail(f"net {net_name} has no wire at one of its pins")
    goal = set(targets)
    queue = [(0, node) for node in sources]
    heapq.heapify(queue)
    best = {node: 0 for node in sources}
    back = {}
    while queue:
        length, node = heapq.heappop(queue)
        if node in goal:
            layers = collections.Counter()
            vias = 0
            while node in back:
                node, step, layer = back[node]
                if layer == "via":
                    vias += 1
                else:
                    layers[layer] += step
            return layers, vias
        if length > best.get(node, math.inf):
            continue
        for other, step, layer in graph["edges"][node]:
            if length + step < best.get(other, math.inf):
                best[other] = length + step
                back[other] = (node, step, layer)
                heapq.heappush(queue, (length + step, other))
    fail(f"net {net_name} has no routed path between its driver and the load")


def load_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + \
        sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def wire_between(driver_name, load_name):
    """Routed wire from a driver pin to a load pin, through the slice's edge if it crosses it."""
    driver = terminal(driver_name)
    load = terminal(load_name)
    pieces = []
    if driver["level"] == load["level"] and driver["slice"] == load["slice"]:
        if driver["net"].getId() != load["net"].getId():
            fail(f"{driver_name} and {load_name} are on different nets")
        pieces.append((driver["net"], driver["boxes"], load["boxes"]))
    elif driver["level"] == "top" and load["level"] == "slice":
        edge = None
        for iterm in driver["net"].getITerms():
            if iterm.getInst().getName() == load["slice"]:
                edge = iterm
        if edge is None:
            fail(f"net {driver['net'].getName()} of {driver_name} does not reach {load['slice']}")
        pin = edge.getMTerm().getName()
        inner = slice_block.findBTerm(pin)
        if inner is None or inner.getNet() is None:
            fail(f"{arguments.slice_master} has no net at its pin {pin}")
        if inner.getNet().getId() != load["net"].getId():
            fail(f"{load_name} is not on the net of the slice pin {pin}")
        outer_boxes = [transformed(edge.getInst().getTransform(), box)
                       for mpin in edge.getMTerm().getMPins() for box in mpin.getGeometry()
                       if box.getTechLayer() is not None]
        inner_boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for bpin in inner.getBPins() for box in bpin.getBoxes()]

        # The abstract's pin and the slice's own pin must coincide in the top
        if sorted(outer_boxes) != sorted(in_top(box, load["slice"]) for box in inner_boxes):
            fail(f"pin {pin} of {load['slice']} differs between the abstract and {arguments.slice_db}")
        pieces.append((driver["net"], driver["boxes"], outer_boxes))
        pieces.append((inner.getNet(), inner_boxes, load["boxes"]))
    else:
        fail(f"path steps from {driver_name} to {load_name} across levels the wrong way")
    layers = collections.Counter()
    totals = collections.Counter()
    vias = 0
    names = []
    lengths = []
    loads = 0
    for net, sources, targets in pieces:
        graph = wire_graph(net)
        found, count = route(graph, touching(graph, sources), touching(graph, targets), net.getName())
        layers.update(found)
        totals.update(graph["totals"])
        vias += count
        level = "top" if net.getBlock().getName() == top_block.getName() else arguments.slice_master
        names.append(f"{level}:{net.getName()}")
        lengths.append(f"{sum(found.values()) / units:.3f}")
        loads = max(loads, load_count(net))
    start = centre([in_top(box, driver["slice"]) for box in driver["boxes"]])
    end = centre([in_top(box, load["slice"]) for box in load["boxes"]])
    dx = abs(end[0] - start[0]) / units
    dy = abs(end[1] - start[1]) / units
    return {
        "nets": " ".join(names),
        "pieces": " ".join(lengths),
        "loads": loads,
        "layers": {layer: length / units for layer, length in layers.items()},
        "routed": sum(layers.values()) / units,
        "net_total": sum(totals.values()) / units,
        "net_layers": {layer: length / units for layer, length in totals.items()},
        "vias": vias,
        "manhattan": dx + dy,
        "straight": math.hypot(dx, dy),
    }


def layer_text(layers):
    shown = [f"{layer} {length:.1f}" for layer, length in sorted(layers.items(), key=lambda item: int(item[0][1:]))
             if length >= 0.05]
    return " ".join(shown) or "-"


# Read the stage tables
timing_columns = ["sink", "stage", "instance", "cell", "input", "output", "driver", "input_slew", "output_slew",
                  "fanout", "load_ff", "wire_load_ff", "wire_ps", "cell_ps", "arrival_ps", "wire_nominal_ps",
                  "cell_nominal_ps", "arrival_nominal_ps"]
rows = read_table(arguments.timing, timing_columns)
sinks = collections.OrderedDict()
for row in rows:
    sinks.setdefault(row["sink"], []).append(row)
print(f"clock_wires: {len(rows)} stages of {len(sinks)} sinks from {arguments.timing}")

# Measure the wire into every stage
wire_handle = open(arguments.wires, "w")
wire_handle.write("\t".join(["sink", "stage", "driver", "load", "nets", "pieces_um", "loads", "layers_um", "routed_um",
                             "net_layers_um", "net_total_um", "vias", "manhattan_um", "straight_um"]) + "\n")
for label, stages in sinks.items():
    for row in stages:
        if row["driver"] == "-":
            row["wire"] = None
            continue
        wire = wire_between(row["driver"], row["input"])
        row["wire"] = wire
        fields = [label, row["stage"], row["driver"], row["input"], wire["nets"], wire["pieces"], str(wire["loads"]),
                  layer_text(wire["layers"]), f"{wire['routed']:.3f}", layer_text(wire["net_layers"]),
                  f"{wire['net_total']:.3f}", str(wire["vias"]),
                  f"{wire['manhattan']:.3f}", f"{wire['straight']:.3f}"]
        wire_handle.write("\t".join(fields) + "\n")
    routed = sum(row["wire"]["routed"] for row in stages if row["wire"])
    manhattan = sum(row["wire"]["manhattan"] for row in stages if row["wire"])
    print(f"clock_wires: {label}, {routed:.1f} um routed over {manhattan:.1f} um from pin to pin")
wire_handle.close()
if reached:
    print(f"clock_wires: {len(reached)} pins met by a wire end up to {max(reached) / units:.3f} um off their shapes")


# Name each stage's part of the clock structure
def stage_class(instance, cell, gated, seen_gate):
    local = re.sub(r"^u_slice\d+/", "", instance)
    patterns = [
        (r"clk_pin_buffer$", "pin buffer"),
        (r"clk_root$", "root"),
        (r"clk_spine_\d+$", "spine"),
        (r"clk_pad_\d+$", "branch pad"),
        (r"clk_\w+_driver$", "driver"),
        (r"clk_\w+_middle_\d+$", "middle"),
        (r"clk_\w+_leaf_\d+$", "leaf"),
        (r"clk_rise_buffer_\d+$", "trunk rise"),
        (r"clk_run_buffer_\d+$", "trunk run"),
        (r"clk_slices\w*_buffer_\d+$", "slice split"),
        (r"clk_tap_u_slice\d+$", "slice tap"),
        (r"clk_pad_top_\d+$", "top pad"),
        (r"clk_top_delay_buffer$", "top delay buffer"),
        (r"clk_top\w*_buffer_\d+$", "top split"),
        (r"clk_pad_\w+$", "tap pad"),
        (r"clk_tap_\w+$", "top tap"),
        (r"sram_clktap_\d+$", "SRAM tap"),
        (r"sram_clkbuf_\d+$", "SRAM buffer"),
        (r"clksplit_\d+$", "split leaf"),
        (r"delaybuf_\d+_\w+$", "delay buffer"),
    ]
    if cell == "port":
        return "port"
    if cell.startswith("ICG"):
        return "gate"
    for pattern, name in patterns:
        if re.match(pattern, local):
            return name
    if local.startswith("clkbuf_"):
        if not gated:
            return "tree"
        return "tree below gate" if seen_gate else "tree above gate"
    return "other"


def classes(stages):
    gated = any(row["cell"].startswith("ICG") for row in stages)
    seen = False
    names = []
    for row in stages:
        if row["cell"].startswith("ICG"):
            seen = True
        names.append(stage_class(row["instance"], row["cell"], gated, seen))
    return names


def number(text):
    return float(text) if text not in ("-", "") else None


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


# Merge timing and wires into one table a sink
out = open(arguments.stages, "w")


def emit(line=""):
    out.write(line + "\n")


emit(f"Clock launch paths stage by stage, {arguments.run}")
emit("Times in ps at SS in func with the constraints' late derate. Nominal is the same path without it.")
emit("Routed, Manhattan and layers describe the wire into the stage, in um. Load and fF/um describe the")
emit("stage's output net. Rate is the stage's cell delay with its output wire's delay per 100 um of that")
emit(f"wire, late and nominal, for wires of {RATE_MIN_UM:.0f} um or more.")
for label, stages in sinks.items():
    names = classes(stages[:-1]) + ["sink"]
    sink = stages[-1]
    emit()
    emit(f"{label}: {sink['input']} ({sink['cell']}) at {float(sink['arrival_ps']):.1f} ps, "
         f"nominal {float(sink['arrival_nominal_ps']):.1f} ps")
    emit(f"{'stage':>5}  {'instance':<36} {'cell':<22} {'class':<16} {'slew in':>7} {'wire':>6} {'cell':>6} "
         f"{'arrival':>7} {'nominal':>7}  {'routed':>6} {'Manh.':>6}  {'fan':>3} {'load fF':>7} {'fF/um':>5} "
         f"{'rate':>5} {'nom.':>5}  wire layers")
    for index, row in enumerate(stages):
        wire = row["wire"]
        rate = nominal_rate = density = None
        following = stages[index + 1] if index + 1 < len(stages) else None
        if following and following["wire"] and following["wire"]["net_total"] > 0:
            density = float(row["wire_load_ff"]) / following["wire"]["net_total"]
        if following and following["wire"] and following["wire"]["routed"] >= RATE_MIN_UM:
            length = following["wire"]["routed"]
            rate = (float(row["cell_ps"]) + float(following["wire_ps"])) / length * 100
            nominal_rate = (float(row["cell_nominal_ps"]) + float(following["wire_nominal_ps"])) / length * 100
        emit(f"{row['stage']:>5}  {row['instance']:<36} {row['cell']:<22} {names[index]:<16} "
             f"{show(number(row['input_slew'])):>7} {float(row['wire_ps']):6.1f} {float(row['cell_ps']):6.1f} "
             f"{float(row['arrival_ps']):7.1f} {float(row['arrival_nominal_ps']):7.1f}  "
             f"{show(wire['routed'] if wire else None):>6} {show(wire['manhattan'] if wire else None):>6}  "
             f"{row['fanout']:>3} {show(number(row['load_ff'])):>7} {show(density, 3):>5} "
             f"{show(rate):>5} {show(nominal_rate):>5}  {layer_text(wire['layers']) if wire else '-'}")

    # sum each class, each stage with the wire into it
    emit()
    emit(f"  {'class':<16} {'cells':>5} {'delay':>7} {'nominal':>7} {'routed':>7}")
    totals = collections.OrderedDict()
    for index, row in enumerate(stages):
        entry = totals.setdefault(names[index], [0, 0.0, 0.0, 0.0])
        entry[0] += 0 if names[index] in ("port", "sink") else 1
        entry[1] += float(row["wire_ps"]) + float(row["cell_ps"])
        entry[2] += float(row["wire_nominal_ps"]) + float(row["cell_nominal_ps"])
        entry[3] += row["wire"]["routed"] if row["wire"] else 0.0
    for name, (count, delay, nominal, routed) in totals.items():
        emit(f"  {name:<16} {count:>5} {delay:7.1f} {nominal:7.1f} {routed:7.1f}")
    emit(f"  {'total':<16} {sum(entry[0] for entry in totals.values()):>5} "
         f"{sum(entry[1] for entry in totals.values()):7.1f} {sum(entry[2] for entry in totals.values()):7.1f} "
         f"{sum(entry[3] for entry in totals.values()):7.1f}")

# Show each slice's clock pin net
pins = read_table(arguments.slice_pins, ["slice", "pin", "kind", "arrival_ps"])
emit()
emit("Each slice's clock pin net: the tap's output and the slice's first cells, ps.")
for name in sorted({row["slice"] for row in pins}):
    rows_here = [row for row in pins if row["slice"] == name]
    drivers = [row for row in rows_here if row["kind"] == "driver"]
    if len(drivers) != 1:
        fail(f"the clock pin net of {name} has {len(drivers)} drivers")
    loads = ", ".join(f"{row['pin']} {float(row['arrival_ps']):.1f}" for row in rows_here if row["kind"] == "load")
    emit(f"  {name}: {drivers[0]['pin']} {float(drivers[0]['arrival_ps']):.1f}, {loads}")

# Sum every clock path of the slice and the top by kind
registers = read_table(arguments.registers, ["level", "kind", "sink", "arrival_ps", "stages"])
groups = collections.OrderedDict()
for register in registers:
    points = []
    for item in register["stages"].split(" "):
        parts = item.rsplit("|", 2)
        if len(parts) != 3:
            fail(f"can't read the stage {item} of {register['sink']}")
        points.append((parts[0], parts[1], float(parts[2])))
    drivers = [(instance, cell, time) for instance, cell, time in points if cell != "in"]
    if not drivers or drivers[0][1] != "port":
        fail(f"the path to {register['sink']} does not start at the port")
    stage_rows = [{"instance": instance, "cell": cell} for instance, cell, time in drivers]
    names = classes(stage_rows)
    level = register["level"]
    inside = [index for index, (instance, cell, time) in enumerate(drivers) if instance.startswith(level + "/")]
    entry_time = None
    if level != "top":
        entries = [index for index, (instance, cell, time) in enumerate(points) if instance.startswith(level + "/")]
        if not entries or entries[0] == 0:
            fail(f"the path to {register['sink']} has no stage in {level}")
        entry_time = points[entries[0] - 1][2]
    if register["kind"] == "sram":
        kind = "SRAM"
    else:
        kind = "gated" if "gate" in names else "ungated"
        if "split leaf" in names:
            kind += ", split leaf"
    group = groups.setdefault((level, kind), {"count": 0, "cells": [], "inside": [], "arrival": [], "from_entry": [],
                                              "class": collections.defaultdict(list)})
    group["count"] += 1
    group["cells"].append(len(drivers) - 1)
    group["inside"].append(len(inside))
    arrival = float(register["arrival_ps"])
    group["arrival"].append(arrival)
    if entry_time is not None:
        group["from_entry"].append(arrival - entry_time)
    previous = drivers[0][2]
    costs = collections.defaultdict(lambda: [0, 0.0])
    for index, (instance, cell, time) in enumerate(drivers[1:], 1):
        costs[names[index]][0] += 1
        costs[names[index]][1] += time - previous
        previous = time
    costs["sink wire"][1] += arrival - previous
    for name, (count, delay) in costs.items():
        group["class"][name].append((count, delay))


def spread(values, digits=1):
    if not values:
        return "-"
    low, high = min(values), max(values)
    if digits == 0:
        return f"{low:.0f}" if low == high else f"{low:.0f} to {high:.0f}"
    return f"{low:.{digits}f} to {high:.{digits}f}, mean {sum(values) / len(values):.{digits}f}"


emit()
emit("Every clock path of the slice named above and of the top, by kind. A class's cost is the cell delay")
emit("of its stages with the wire into each, as a mean over the paths that pass one; the sink wire is the")
emit("wire from the last stage to the clock pin.")
for (level, kind), group in groups.items():
    emit()
    where = "the top" if level == "top" else level
    cells = f"{spread(group['cells'], 0)} cells from the port"
    if level != "top":
        cells += f", {spread(group['inside'], 0)} of them in {level}"
    emit(f"{where}, {kind}: {group['count']} clock pins, {cells}")
    emit(f"  arrival {spread(group['arrival'])} ps")
    if group["from_entry"]:
        emit(f"  from the output of the tap at the clock pin of {level} {spread(group['from_entry'])} ps")
    for name, entries in group["class"].items():
        counts = [count for count, delay in entries]
        delays = [delay for count, delay in entries]
        emit(f"  {name:<16} on {len(entries):>5} paths, {spread(counts, 0):>8} cells, {spread(delays)} ps")
out.close()
print(f"clock_wires: {len(registers)} clock paths summed in {len(groups)} kinds")
print(f"clock_wires: PASS, merged table in {arguments.stages}")
