# Slice floorplan and scan targets

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(description="hold the placed slice to its floorplan and scan targets")
parser.add_argument("--settings", required=True, help="the flow's slice settings (make syntax)")
parser.add_argument("--start", required=True, help="database that placement starts from, scan flops in, for the starting utilization")
parser.add_argument("--placed", required=True, help="placed database")
parser.add_argument("--chains", required=True, help="chain order written by the scan stage")
arguments = parser.parse_args()

settings = {}
with open(arguments.settings) as handle:
    for line in handle:
        match = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

failures = []


def check(name, passed, detail):
    print(f"check: {name}: {detail}: {'ok' if passed else 'FAIL'}")
    if not passed:
        failures.append(name)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def bank_index(inst):
    return [int(number) for number in re.findall(r"\[(\d+)\\?\]", inst.getName())]


# starting utilization, cells over the rows left beside the macros
print(f"check: reading {arguments.start}")
block = read(arguments.start)
dbu = block.getDbUnitsPerMicron()
rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu / dbu
cells = sum(area(inst, dbu) for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP")
target = float(settings["SLICE_UTILIZATION"])
start = 100.0 * cells / rows
check("utilization", abs(start - target) <= 1.5, f"starting {start:.1f}% of {rows:.0f} um2 of rows, target {target:.0f}%")

print(f"check: reading {arguments.placed}")
block = read(arguments.placed)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
placed = sum(area(inst, dbu) for inst in insts if not inst.getMaster().isBlock())
rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu / dbu
print(f"check: die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, placed cells {100 * placed / rows:.1f}% of the rows")

# halos: no standard cell closer to a macro than the keep-out
halo = float(settings["SLICE_HALO_UM"]) * dbu
intruders = 0
for inst in insts:
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for macro in macros:
        edge = macro.getBBox()
        if (box.xMin() < edge.xMax() + halo - 1 and box.xMax() > edge.xMin() - halo + 1
                and box.yMin() < edge.yMax() + halo - 1 and box.yMax() > edge.yMin() - halo + 1):
            intruders += 1
            break
check("keep-out", intruders == 0, f"{intruders} cells within {halo / dbu:.2f} um of a macro")

# macros: one row on the north edge, banks in slab order, MY then R0 pairs
banks = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"), key=bank_index)
descriptors = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
check("macro count", len(banks) == 8 and len(descriptors) == 2, f"{len(banks)} banks, {len(descriptors)} descriptor macros")
wrong = [inst.getName() for inst in macros if inst.getOrient() != ("MY" if inst in descriptors or bank_index(inst)[-1] % 2 == 0 else "R0")]
check("macro orientation", not wrong, f"banks MY, R0 in pairs, descriptors MY; wrong: {wrong or 'none'}")
low = [inst.getName() for inst in banks if abs(inst.getBBox().yMax() - core.yMax()) > 0.05 * dbu]
check("macro row", not low, f"bank tops on the core's north edge; off: {low or 'none'}")
order = [inst.getBBox().xMin() for inst in banks]
check("slab order", order == sorted(order) and max(d.getBBox().xMax() for d in descriptors) <= order[0],
      "descriptors at the west end, banks 0 to 7 west to east")
channels = []
for pair in range(0, len(banks) - 1, 2):
    channels.append((banks[pair + 1].getBBox().xMin() - banks[pair].getBBox().xMax()) / dbu)
check("channels", all(6.0 <= width <= 8.0 for width in channels), "pin channels " + ", ".join(f"{width:.2f}" for width in channels) + " um (6 to 8)")
outside = [inst.getName() for inst in macros
           if inst.getBBox().xMin() < core.xMin() or inst.getBBox().xMax() > core.xMax()
           or inst.getBBox().yMin() < core.yMin() or inst.getBBox().yMax() > core.yMax()]
check("macros inside", not outside, f"outside the core: {outside or 'none'}")

# pin sides
south = re.compile(r"(resolve|fetch)_(req|rsp)_.*")
north = re.compile(r"(bcast_|inflight_|mbist_|scan_).*|clk|rst_n|resolve_enable|init_done|test_mode")
misplaced = []
for term in block.getBTerms():
    if term.getSigType() != "SIGNAL":
        continue
    box = term.getBBox()
    name = term.getName()
    if south.fullmatch(name) and box.yMin() != die.yMin():
        misplaced.append(name)
    elif north.fullmatch(name) and box.yMax() != die.yMax():
        misplaced.append(name)
    elif not south.fullmatch(name) and not north.fullmatch(name):
        misplaced.append(name)
check("pin sides", not misplaced, f"pipe ports south, bus, test and control north; wrong: {misplaced[:5] or 'none'}")
clock = block.findBTerm("clk").getBBox()
middle = (die.xMin() + die.xMax()) / 2
check("clock pin", abs((clock.xMin() + clock.xMax()) / 2 - middle) <= dbu, f"clk {abs((clock.xMin() + clock.xMax()) / 2 - middle) / dbu:.3f} um from the middle of the north edge")
template = [block.findBTerm(f"fetch_rsp_template[{128 * position + bit}]").getBBox().xMin() for bit in range(128) for position in range(8)]
check("template interleave", all(a < b for a, b in zip(template, template[1:])), "bit b of slab positions 0 to 7 side by side, bits west to east")

# routing layers
layers = [layer.getName() for layer in block.getDataBase().getTech().getLayers() if layer.getType() == "ROUTING"]
limit = settings["SLICE_MAX_LAYER"]
check("top layer", limit == "M6", f"signal routing up to {limit}")
high = {box.getTechLayer().getName() for term in block.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()}
high |= {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial() for wire in net.getSWires() for box in wire.getWires() if box.getTechLayer()}
above = sorted(name for name in high if layers.index(name) > layers.index(limit))
check("layers used", not above, f"pins and supply wires on {sorted(high)}")
supply = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") for term in net.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()}
check("supply pins", supply == {"M6"}, f"supply pins on {sorted(supply) or 'none'}")


# clock of every register, through buffers and clock gates
def source(net, depth=0):
    if net is None or depth > 64:
        return None
    for term in net.getBTerms():
        return term.getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            pin = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else inst.findITerm("A")
            return source(pin.getNet(), depth + 1) if pin else None
    return None


def driver_flop(net, depth=0):
    """The register or port that drives a net through buffers."""
    if net is None or depth > 64:
        return None
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term.getName()
    for pin in net.getITerms():
        if pin.isOutputSignal():
            inst = pin.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                return driver_flop(inst.findITerm("A").getNet(), depth + 1)
            return inst.getName()
    return None


domain = {inst.getName(): source(inst.findITerm("CLK").getNet()) for inst in insts
          if inst.findITerm("CLK") is not None and not inst.getMaster().getName().startswith("ICG")}

# chains from the order file, against the placed netlist
chains = {}
with open(arguments.chains) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append(name)
expected = int(settings["SLICE_SCAN_CHAINS"])
check("chain count", len(chains) == expected, f"{len(chains)} chains, {expected} wanted")
longest = max((len(names) for names in chains.values()), default=0)
maximum = int(settings["SLICE_SCAN_MAX_FLOPS"])
check("chain length", longest <= maximum, f"longest {longest} flops, at most {maximum}")
scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDFH")}
listed = [name for names in chains.values() for name in names]
check("chain cover", set(listed) == scan_flops and len(listed) == len(set(listed)),
      f"{len(listed)} listed, {len(scan_flops)} scan flops placed")
mixed = [chain for chain, names in chains.items() if len({domain.get(name) for name in names}) != 1]
check("chain clocks", not mixed, f"one clock a chain (clk and clk_reg never mixed); mixed: {mixed or 'none'}")
broken = []
for chain, names in chains.items():
    previous = f"scan_in[{chain}]"
    for name in names:
        inst = block.findInst(name)
        if inst is None or driver_flop(inst.findITerm("SI").getNet()) != previous:
            broken.append(f"{chain}:{name}")
            break
        previous = name
    else:
        if driver_flop(block.findBTerm(f"scan_out[{chain}]").getNet()) != previous:
            broken.append(f"{chain}:scan_out")
check("chain wiring", not broken, f"SI follows the listed order from scan_in to scan_out; broken: {broken[:4] or 'none'}")


def first_stage(name):
    inst = block.findInst(name)
    source_name = driver_flop(inst.findITerm("D").getNet()) if inst.findITerm("D") else None
    return source_name in domain and domain[source_name] != domain[name]


ends = [names[-1] for names in chains.values() if names and first_stage(names[-1])]
check("chain ends", not ends, f"no chain ends on a synchronizer's first stage; found: {ends or 'none'}")

if failures:
    print(f"check: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("check: PASS")
