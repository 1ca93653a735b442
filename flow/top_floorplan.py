# Top floorplan

import os
import re
import sys

from libs import load

env = os.environ
tech, design = load(netlist=env["TOP_NETLIST"], top=env["DESIGN_TOP"])
block = design.getBlock()
db_tech = block.getDb().getTech()


def um(value):
    return design.micronToDBU(value)


def to_um(value):
    return value / block.getDbUnitsPerMicron()


def snap(value, pitch, offset=0):
    return offset + round((value - offset) / pitch) * pitch


def tcl(command):
    print(f"floorplan: {command}")
    design.evalTclString(command)


site = db_tech.getDb().findMaster(env["TOP_TAP_CELL"]).getSite()
site_width = site.getWidth()
row_height = site.getHeight()

# Find the slices in pipe order
slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == env["TOP_SLICE_MASTER"]]
slices.sort(key=lambda inst: int(re.search(r"(\d+)\D*$", inst.getName()).group(1)))
if len(slices) != 4:
    sys.exit(f"floorplan: expected 4 slices, found {len(slices)}")
slice_width = slices[0].getMaster().getWidth()
slice_height = slices[0].getMaster().getHeight()
print(f"floorplan: slices {[inst.getName() for inst in slices]}, "
      f"{to_um(slice_width):.3f} x {to_um(slice_height):.3f} um")

# Size the die from the slice row
west = snap(um(float(env["TOP_WEST_UM"])), site_width)
south = snap(um(float(env["TOP_SOUTH_UM"])), row_height)
channel = snap(um(float(env["TOP_CHANNEL_UM"])), site_width)
east = snap(um(float(env["TOP_EAST_UM"])), site_width)
margin = snap(um(float(env["TOP_CORE_MARGIN_UM"])), row_height)
die_width = west + 4 * slice_width + 3 * channel + east
die_height = snap(die_width / float(env["TOP_ASPECT"]), row_height)
north_strip = die_height - south - slice_height
print(f"floorplan: die {to_um(die_width):.3f} x {to_um(die_height):.3f} um, "
      f"aspect {die_width / die_height:.2f}, north strip {to_um(north_strip):.3f} um")
if north_strip < um(float(env["TOP_MIN_NORTH_UM"])):
    sys.exit("floorplan: north strip too short for the version manager")

tcl(f"initialize_floorplan -site {site.getName()} "
    f"-die_area {{0 0 {to_um(die_width)} {to_um(die_height)}}} "
    f"-core_area {{{to_um(margin)} {to_um(margin)} "
    f"{to_um(die_width - margin)} {to_um(die_height - margin)}}}")
tcl(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# Place the slices west to east
for pipe, inst in enumerate(slices):
    x = west + pipe * (slice_width + channel)
    tcl(f"place_macro -macro_name {{{inst.getName()}}} "
        f"-location {{{to_um(x)} {to_um(south)}}} -orientation R0")
    inst.setPlacementStatus("FIRM")

# Group the memories by owner
memories = [inst for inst in block.getInsts()
            if inst.getMaster().isBlock() and inst.getMaster().getName() != env["TOP_SLICE_MASTER"]]


def owner(inst):
    return inst.getName().split(".")[0]


def by_owner(master_name):
    groups = {}
    for inst in memories:
        if inst.getMaster().getName() == master_name:
            groups.setdefault(owner(inst), []).append(inst)
    for members in groups.values():
        members.sort(key=lambda inst: inst.getName())
    return sorted(groups.values(), key=len, reverse=True)


tall_groups = by_owner(env["TOP_TALL_MEMORY"])
short_groups = by_owner(env["TOP_SHORT_MEMORY"])
tall = [inst for group in tall_groups for inst in group]
short = [inst for group in short_groups for inst in group]
if len(tall) + len(short) != len(memories):
    sys.exit(f"floorplan: unexpected memories {[inst.getName() for inst in memories]}")
print(f"floorplan: memories {[inst.getName() for inst in tall + short]}")

# Build the memory columns
# Tall memories stand in facing pairs (MY then R0) around a shared pin
# channel. The short ones stack in the last column, facing the last tall one.
columns = [[inst] for inst in tall]
if short:
    columns.append(short)
pin_channel = snap(um(float(env["TOP_MEMORY_CHANNEL_UM"])), site_width)
back_gap = snap(um(float(env["TOP_MEMORY_GAP_UM"])), site_width)
stack_gap = snap(um(float(env["TOP_MEMORY_STACK_UM"])), row_height)
widths = [max(inst.getMaster().getWidth() for inst in column) for column in columns]
total_width = sum(widths)
for index in range(1, len(columns)):
    total_width += pin_channel if index % 2 else back_gap

# Centre the cluster over the channel between slices 1 and 2
centre = west + 2 * slice_width + channel + channel // 2
x = snap(centre - total_width // 2, site_width)
top = die_height - margin - snap(um(float(env["TOP_MEMORY_TOP_UM"])), row_height)
for index, column in enumerate(columns):
    orientation = "MY" if index % 2 == 0 else "R0"
    y = top
    for inst in column:
        y -= inst.getMaster().getHeight()
        tcl(f"place_macro -macro_name {{{inst.getName()}}} "
            f"-location {{{to_um(x)} {to_um(y)}}} -orientation {orientation}")
        inst.setPlacementStatus("FIRM")
        y -= stack_gap
    x += widths[index]
    if index + 1 < len(columns):
        x += pin_channel if index % 2 == 0 else back_gap

# Insert taps and cut rows under macros
halo = env["TOP_HALO_UM"]
tcl(f"tapcell -distance {env['TOP_TAP_DISTANCE_UM']} -tapcell_master {env['TOP_TAP_CELL']} "
    f"-endcap_master {env['TOP_TAP_CELL']} -halo_width_x {halo} -halo_width_y {halo}")

# Place south pins below their slice pins
south_layer = db_tech.findLayer(env["TOP_SOUTH_LAYER"])
west_layer = db_tech.findLayer(env["TOP_WEST_LAYER"])


def track_grid(layer, vertical):
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridX() if vertical else grid.getGridY()
    return tracks[0], tracks[1] - tracks[0]


south_origin, south_pitch = track_grid(south_layer, True)
west_origin, west_pitch = track_grid(west_layer, False)
pin_depth = um(float(env["TOP_PIN_DEPTH_UM"]))
placed = set()
used_tracks = set()


def place(bterm, layer, x, y, size):
    design.evalTclString(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer.getName()} "
                         f"-location {{{to_um(x)} {to_um(y)}}} "
                         f"-pin_size {{{to_um(size[0])} {to_um(size[1])}}} -force_to_die_boundary")
    placed.add(bterm.getName())


def free_track(x):
    track = snap(x, south_pitch, south_origin)
    step = 0
    while track + step * south_pitch in used_tracks:
        step = -step + (1 if step <= 0 else 0)
    track += step * south_pitch
    used_tracks.add(track)
    return track


pipe_pattern = re.compile(env["TOP_SOUTH_PINS"])
fallback = {}
for bterm in block.getBTerms():
    match = pipe_pattern.match(bterm.getName())
    if not match:
        continue
    pipe = int(match.group(1))
    slice_pins = [iterm for iterm in bterm.getNet().getITerms() if iterm.getInst() == slices[pipe]]
    if not slice_pins:
        fallback.setdefault(pipe, []).append(bterm)
        continue
    x = free_track(slice_pins[0].getBBox().xCenter())
    place(bterm, south_layer, x, pin_depth // 2, (south_layer.getWidth(), pin_depth))

# Spread south pins that reach no slice pin across their pipe
for pipe, bterms in sorted(fallback.items()):
    print(f"floorplan: {len(bterms)} pipe {pipe} pins reach no slice pin")
    span = slice_width // (len(bterms) + 1)
    for index, bterm in enumerate(sorted(bterms, key=lambda term: term.getName())):
        x = free_track(slices[pipe].getLocation()[0] + (index + 1) * span)
        place(bterm, south_layer, x, pin_depth // 2, (south_layer.getWidth(), pin_depth))

# Place the clock at the south-west corner
clock = block.findBTerm(env["TOP_CLOCK_PIN"])
clock_y = snap(south // 2, west_pitch, west_origin)
place(clock, west_layer, pin_depth // 2, clock_y, (pin_depth, west_layer.getWidth()))

# Place the other west pins beside the north strip
west_order = [re.compile(pattern) for pattern in env["TOP_WEST_PINS"].split()]


def west_rank(bterm):
    for rank, pattern in enumerate(west_order):
        if pattern.fullmatch(bterm.getName()):
            index = re.search(r"\[(\d+)\]$", bterm.getName())
            return (rank, int(index.group(1)) if index else 0)
    return None


west_pins = sorted((bterm for bterm in block.getBTerms()
                    if bterm.getName() not in placed and west_rank(bterm) is not None), key=west_rank)
low = south + slice_height + um(float(env["TOP_WEST_SKIP_UM"]))
high = die_height - margin
step = max(west_pitch, (high - low) // max(1, len(west_pins)) // west_pitch * west_pitch)
for index, bterm in enumerate(west_pins):
    y = snap(low + index * step, west_pitch, west_origin)
    place(bterm, west_layer, pin_depth // 2, y, (pin_depth, west_layer.getWidth()))

unplaced = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
if unplaced:
    sys.exit(f"floorplan: ports without a side: {unplaced[:20]}")
print(f"floorplan: placed {len(placed)} pins, {len(west_pins) + 1} on the west edge")

# Report and save
rows = block.getRows()
taps = sum(1 for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP")
print(f"floorplan: {len(rows)} row segments, {taps} taps and end caps")
with open(env["TOP_REPORT"], "w") as report:
    report.write(f"die_width_um {to_um(die_width):.3f}\n")
    report.write(f"die_height_um {to_um(die_height):.3f}\n")
    report.write(f"aspect {die_width / die_height:.3f}\n")
    report.write(f"north_strip_um {to_um(north_strip):.3f}\n")
    for inst in slices + tall + short:
        x, y = inst.getLocation()
        report.write(f"macro {inst.getName()} {inst.getMaster().getName()} "
                     f"{to_um(x):.3f} {to_um(y):.3f} {inst.getOrient()}\n")
design.writeDb(env["TOP_OUT"])
print(f"floorplan: wrote {env['TOP_OUT']}")
