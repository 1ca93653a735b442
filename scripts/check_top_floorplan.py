# Top floorplan targets

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="hold the placed top to its outline, slice row and pin targets")
parser.add_argument("--placed", required=True, help="placed or routed database of encap_table")
parser.add_argument("--slice-master", default="encap_slice")
parser.add_argument("--max-channel-um", type=float, default=12.0)
parser.add_argument("--max-south-um", type=float, default=6.0, help="largest gap below the slice row")
parser.add_argument("--top-layer", default="M7")
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

# The requirements ask for about 4:1. The die height is whole rows and the
# width whole sites, so 5% either way is accepted.
ASPECT_LOW = 3.8
ASPECT_HIGH = 4.2

failures = []


def check(name, passed, detail):
    print(f"top floorplan: {name}: {detail}: {'ok' if passed else 'FAIL'}")
    if not passed:
        failures.append(name)


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


if not os.path.isfile(arguments.placed):
    print(f"top floorplan: missing {arguments.placed}")
    print("top floorplan: FAIL")
    sys.exit(1)
print(f"top floorplan: reading {arguments.placed}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.placed)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# outline
aspect = die.dx() / die.dy()
check("aspect", ASPECT_LOW <= aspect <= ASPECT_HIGH,
      f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.3f}:1 ({ASPECT_LOW} to {ASPECT_HIGH})")

# slice row along the south edge, pipe order west to east
slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.slice_master]
slices.sort(key=lambda inst: inst.getBBox().xMin())
names = [inst.getName() for inst in slices]
check("slice count", len(slices) == 4, f"{len(slices)} {arguments.slice_master} instances")
if len(slices) != 4:
    print("top floorplan: FAIL")
    sys.exit(1)
pipes = [int(re.search(r"(\d+)\D*$", name).group(1)) for name in names]
check("pipe order", pipes == [0, 1, 2, 3], f"west to east {names}")
wrong = [inst.getName() for inst in slices if inst.getOrient() != "R0" or not inst.isFixed()]
check("slice orientation", not wrong, f"every slice R0 and fixed; wrong: {wrong or 'none'}")
bottoms = {inst.getBBox().yMin() for inst in slices}
south_gap = (min(bottoms) - die.yMin()) / dbu
check("slice row", len(bottoms) == 1 and south_gap <= arguments.max_south_um,
      f"bottom edges at {sorted(b / dbu for b in bottoms)} um, {south_gap:.2f} um above the south edge (at most {arguments.max_south_um})")
channels = [(right.getBBox().xMin() - left.getBBox().xMax()) / dbu for left, right in zip(slices, slices[1:])]
check("channels", all(0 < width <= arguments.max_channel_um for width in channels),
      "between slices " + ", ".join(f"{width:.2f}" for width in channels) + f" um (at most {arguments.max_channel_um})")
blockers = []
for left, right in zip(slices, slices[1:]):
    low, high = left.getBBox().xMax(), right.getBBox().xMin()
    bottom, top_edge = left.getBBox().yMin(), left.getBBox().yMax()
    for inst in block.getInsts():
        box = inst.getBBox()
        if (inst.getMaster().isBlock() and inst.getMaster().getName() != arguments.slice_master
                and box.xMin() < high and box.xMax() > low and box.yMin() < top_edge and box.yMax() > bottom):
            blockers.append(inst.getName())
check("plain channels", not blockers, f"macros in a channel: {blockers or 'none'}")

# pins: pipe ports under their slice, register port and clocks west
south_pins = re.compile(r"(?:resolve|fetch)(\d)_.*")
west_pins = re.compile(r"reg_.*|clk|clk_reg|rst_n|rst_reg_n|scan_en|scan_in.*|scan_out.*|test_mode")
routing = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
misplaced = []
west = []
layers = set()
for term in block.getBTerms():
    if term.getSigType() != "SIGNAL":
        continue
    name = term.getName()
    box = term.getBBox()
    x, y = center(box)
    layers |= {shape.getTechLayer().getName() for pin in term.getBPins() for shape in pin.getBoxes()}
    pipe = south_pins.fullmatch(name)
    if pipe:
        under = slices[int(pipe.group(1))].getBBox()
        if box.yMin() != die.yMin() or not under.xMin() <= x <= under.xMax():
            misplaced.append(name)
    elif west_pins.fullmatch(name):
        west.append((y, name))
        if box.xMin() != die.xMin():
            misplaced.append(name)
    else:
        misplaced.append(name)
check("pin sides", not misplaced,
      f"pipe P's ports on the south edge under slice P, register port and test pins west; wrong: {misplaced[:6] or 'none'}")
west.sort()
check("clock pin", bool(west) and west[0][1] == "clk",
      f"lowest west pin {west[0][1] if west else 'none'} at {west[0][0] / dbu if west else 0:.2f} um")

# layers
top = arguments.top_layer
high = sorted(name for name in layers if name not in routing or routing.index(name) > routing.index(top))
check("pin layers", not high, f"signal pins on {sorted(layers)}, none above {top}")
maximum = block.getMaxRoutingLayer()
limit = routing[maximum - 1] if 0 < maximum <= len(routing) else "unset"
check("top routing layer", limit == top, f"signal routing up to {limit}, {top} wanted")
above = set()
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName() in routing and routing.index(layer.getName()) > routing.index(top):
            above.add(net.getName())
check("signal wires", not above, f"{len(above)} of {routed} routed signal nets above {top}")

if failures:
    print(f"top floorplan: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("top floorplan: PASS")
