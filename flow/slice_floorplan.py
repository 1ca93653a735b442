# Slice floorplan

import math
import os
import re
import sys

import odb

from libs import load

netlist, output, summary = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]
utilization = float(os.environ["SLICE_UTILIZATION"]) / 100.0
channel = float(os.environ["SLICE_CHANNEL_UM"])
halo = float(os.environ["SLICE_HALO_UM"])
margin = float(os.environ["SLICE_CORE_MARGIN_UM"])
pin_layer = os.environ["SLICE_PIN_LAYER"]
pin_tracks = int(os.environ["SLICE_PIN_PITCH_TRACKS"])
stack_gap = float(os.environ["SLICE_STACK_GAP_UM"])

tech, design = load(netlist=netlist, top=os.environ["DESIGN_TOP"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def dbu_of(value):
    return int(round(value * dbu))


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def slot_index(inst):
    numbers = [int(text) for text in re.findall(r"\[(\d+)\\?\]", inst.getName())]
    return numbers, inst.getName()


# find the macros by master
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"), key=slot_index)
descriptors = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"), key=slot_index)
print(f"floorplan: {len(banks)} slab banks, {len(descriptors)} descriptor macros")
if len(banks) != 8 or len(descriptors) != 2:
    sys.exit("floorplan: expected 8 fakeram_256x128 and 2 fakeram_256x64")
for inst in banks + descriptors:
    print(f"floorplan:   {inst.getMaster().getName()} {inst.getName()}")

# Count the standard cell area of the netlist that placement starts from.
# The scan stage swaps every DFFHQN for the wider SDFH, so each counts at
# its scan twin's size here.
flop = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$")


def placed_master(inst):
    master = inst.getMaster()
    match = flop.match(master.getName())
    if match:
        twin = design.getDb().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            sys.exit(f"floorplan: {master.getName()} has no scan twin")
        return twin
    return master


cell_area = sum(um(placed_master(inst).getWidth()) * um(placed_master(inst).getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in banks + descriptors)

# Columns west to east: the descriptor pair, then the banks in slab order.
# Pins are on the west edge in R0, so MY then R0 puts the pin edges of each
# bank pair face to face around one channel, and the pairs abut back to
# back. The descriptor column faces the back of bank 0 across its own
# channel.
site_width = 0.054
row_height = 0.270
bank_width = um(banks[0].getMaster().getWidth())
bank_height = um(banks[0].getMaster().getHeight())
columns = [("MY", descriptors, 0.0)]
for bank, inst in enumerate(banks):
    orient = "MY" if bank % 2 == 0 else "R0"
    gap = 0.0 if bank % 2 == 0 and bank > 0 else channel
    columns.append((orient, [inst], gap))

x = 0.0
column_x = []
for orient, insts, gap in columns:
    x = snap_up(x + gap, site_width)
    column_x.append(x)
    x += bank_width
core_width = snap_up(x, site_width)

# Utilization counts against the rows left once the macros and their halos
# are cut out, which is the area the placer can fill.
blocked_width = 0.0
reach = 0.0
for offset in column_x:
    low = max(offset - halo, reach)
    high = min(offset + bank_width + halo, core_width)
    blocked_width += max(0.0, high - low)
    reach = max(reach, high)
blocked_area = blocked_width * (bank_height + halo)
core_height = snap_up((cell_area / utilization + blocked_area) / core_width, 2 * row_height)
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
row_area = core_width * core_height - blocked_area
print(f"floorplan: cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2, rows {row_area:.1f} um2")
print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
print(f"floorplan: starting utilization {100 * cell_area / row_area:.1f}% of the rows")

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# Place the macro row flush with the core's north edge, on the M4 pitch.
# The descriptor pair is stacked with a gap, because the lowest read data
# pin of the upper macro sits 48 nm above its edge and a wire leaving it
# breaks M4 spacing to the lower macro's obstruction when they abut.
core = block.getCoreArea()
m4_pitch = 0.048
top = um(core.yMax())
for (orient, insts, gap), offset in zip(columns, column_x):
    y_top = top
    for inst in insts:
        height = um(inst.getMaster().getHeight())
        y = math.floor(round((y_top - height) / m4_pitch, 6)) * m4_pitch
        inst.setOrient(orient)
        inst.setLocation(dbu_of(um(core.xMin()) + offset), dbu_of(y))
        inst.setPlacementStatus("FIRM")
        y_top = y - stack_gap
        box = inst.getBBox()
        print(f"floorplan: {inst.getName()} {orient} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})")

# check the macros are inside the core and apart
macros = banks + descriptors
for inst in macros:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        sys.exit(f"floorplan: {inst.getName()} lies outside the core")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a = macros[first].getBBox()
        b = macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            sys.exit(f"floorplan: {macros[first].getName()} overlaps {macros[second].getName()}")

# rows around the macros and taps
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L"
    f" -halo_width_x {halo} -halo_width_y {halo}")

# Pin slots are every few M5 tracks. Tracks start 0.012 um from the die's
# west edge at a 0.048 um pitch.
track_pitch = 0.048
track_offset = 0.012
slot_pitch = pin_tracks * track_pitch


def port_names(pattern):
    names = [term.getName() for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    return sorted(names, key=lambda name: (re.sub(r"\[\d+\]$", "", name), [int(n) for n in re.findall(r"\[(\d+)\]$", name)]))


def place(name, x, north):
    x = track_offset + round((x - track_offset) / track_pitch) * track_pitch
    y = die_height if north else 0.0
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {pin_layer} -location {{{x:.3f} {y:.3f}}}"
        f" -pin_size {{0.024 0.216}} -force_to_die_boundary -placed_status")


def spread(names, north, start, end):
    count = len(names)
    slots = int((end - start) / slot_pitch)
    if count > slots:
        sys.exit(f"floorplan: {count} pins do not fit in {end - start:.1f} um")
    step = math.floor(slots / count) * slot_pitch
    first = start + (end - start - step * (count - 1)) / 2
    for index, name in enumerate(names):
        place(name, first + index * step, north)
    return first, first + step * (count - 1)


# South edge: the pipe controls at the west end, under resolve and the
# descriptors, then the template bit-interleaved. Bit b of the eight slab
# positions sit side by side, so column b of the select draws bit b from
# every bank and each bank's bits cross the slice once.
template = [f"fetch_rsp_template[{128 * position + bit}]" for bit in range(128) for position in range(8)]
south_control = port_names(r"resolve_(req|rsp)_.*") + [name for name in port_names(r"fetch_(req|rsp)_.*") if not name.startswith("fetch_rsp_template")]
south = south_control + template
low, high = spread(south, False, margin, margin + core_width)
print(f"floorplan: {len(south)} south pins from x {low:.3f} to {high:.3f} um ({len(template)} template bits interleaved)")

# North edge: the clock at the middle, the rest spread across the edge on
# M5, which passes over the macros (they block only M1 to M4).
middle = die_width / 2
north_others = (port_names(r"rst_n|resolve_enable|init_done") + port_names(r"inflight_.*")
                + port_names(r"bcast_.*") + port_names(r"mbist_.*") + port_names(r"scan_en|test_mode"))

# Each chain's scan_in and scan_out stand together, at the start of one
# eighth of the edge, above the strip of flops that the chain will hold.
chains = len(port_names(r"scan_in\[\d+\]"))
north_names = []
for chain in range(chains):
    north_names += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    north_names += north_others[len(north_others) * chain // chains:len(north_others) * (chain + 1) // chains]
half = len(north_names) // 2
spread(north_names[:half], True, margin, middle - slot_pitch)
spread(north_names[half:], True, middle + slot_pitch, margin + core_width)
place("clk", middle, True)
print(f"floorplan: {len(north_names) + 1} north pins, clk at x {middle:.3f} um")

placed = {term.getName() for term in block.getBTerms() if term.getBPins()}
missing = [term.getName() for term in block.getBTerms() if term.getName() not in placed]
if missing:
    sys.exit(f"floorplan: {len(missing)} ports have no pin, for example {missing[:5]}")

with open(summary, "w") as handle:
    handle.write(f"die_um {die_width:.3f} {die_height:.3f}\n")
    handle.write(f"core_um {core_width:.3f} {core_height:.3f}\n")
    handle.write(f"cell_area_um2 {cell_area:.1f}\n")
    handle.write(f"row_area_um2 {row_area:.1f}\n")
    handle.write(f"starting_utilization_pct {100 * cell_area / row_area:.1f}\n")
design.writeDb(output)
print(f"floorplan: wrote {output}")
