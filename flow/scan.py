# Scan flops and chains

import argparse
import re
import sys

import odb

from libs import load

FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_(SL|L|R)$")


def output_term(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def iterm(inst, name):
    return inst.findITerm(name)


def clock_source(block, net, depth=0):
    """Follow a clock net back through gates and buffers to its port."""
    if net is None or depth > 64:
        return None
    for term in net.getBTerms():
        return term.getName()
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        master = inst.getMaster().getName()
        source = iterm(inst, "CLK") if master.startswith("ICG") else iterm(inst, "A")
        if source is None:
            return None
        return clock_source(block, source.getNet(), depth + 1)
    return None


def domains(block):
    """Map every register to the port of its clock."""
    found = {}
    for inst in block.getInsts():
        clock = iterm(inst, "CLK")
        if clock is None or inst.getMaster().getName().startswith("ICG"):
            continue
        found[inst.getName()] = clock_source(block, clock.getNet())
    return found


def drivers_through_repeaters(net, depth=0):
    """Registers or cells that drive a net, looking through buffers and inverters."""
    found = []
    if net is None or depth > 4:
        return found
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        master = inst.getMaster().getName()
        if len(inputs) == 1 and re.match(r"(BUF|INV|HB)", master):
            found.extend(drivers_through_repeaters(inputs[0].getNet(), depth + 1))
        else:
            found.append(inst.getName())
    return found


def register_loads(net, domain_of, depth=0):
    """Register pins that a net reaches through combinational cells, with
    None for a port or a cone too deep to follow."""
    found = []
    if net is None:
        return found
    if depth > 3 or net.getBTerms():
        return [None]
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        inst = load.getInst()
        if inst.getName() in domain_of or inst.getMaster().isBlock():
            found.append(load)
        else:
            found.extend(register_loads(output_term(inst).getNet(), domain_of, depth + 1))
    return found


def clock_gated(net, depth=0):
    """Whether a clock net comes from a clock gate, looking through buffers
    and inverters."""
    if net is None or depth > 64:
        return False
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return True
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) == 1 and re.match(r"(BUF|INV|HB)", master):
            return clock_gated(inputs[0].getNet(), depth + 1)
    return False


def reset_copy(block, net, gates=3):
    """Whether a net is a reset synchronizer's output, which asserts
    asynchronously. It comes from a register with an asynchronous reset
    through repeaters and a few gates, the test mode bypass."""
    for name in drivers_through_repeaters(net):
        inst = block.findInst(name)
        if iterm(inst, "RESETN") is not None or iterm(inst, "SETN") is not None:
            return True
        if iterm(inst, "CLK") is not None or inst.getMaster().isBlock() or gates == 0:
            continue
        for term in inst.getITerms():
            if term.isInputSignal() and reset_copy(block, term.getNet(), gates - 1):
                return True
    return False


def first_stages(block, domain_of):
    """Registers whose D comes from a register of another clock through
    repeaters, or from a reset synchronizer's output, and whose output
    reaches the D pin of one register of their own clock and nothing else.
    Behind a reset synchronizer's output, the second stage may come in
    several copies, for loads far apart: the output then reaches only D
    pins of registers of its own clock. The path to the second stage may
    pass a reset gate. A synchronizer's
    first stage samples at every edge of its clock, so a register behind a
    clock gate loads held data when its enable says the data is stable and
    stays a scan flop. Held data captured across the crossing feeds logic,
    so it stays a scan flop too."""
    names = set()
    for inst in block.getInsts():
        data = iterm(inst, "D")
        if data is None or data.getNet() is None or inst.getName() not in domain_of:
            continue
        if clock_gated(iterm(inst, "CLK").getNet()):
            continue
        foreign = [other for other in drivers_through_repeaters(data.getNet())
                   if other in domain_of and domain_of[other] != domain_of[inst.getName()]]
        if not foreign and not reset_copy(block, data.getNet()):
            continue
        loads = register_loads(output_term(inst).getNet(), domain_of)
        seconds = [load for load in loads if load is not None and load.getMTerm().getName() == "D"
                   and domain_of.get(load.getInst().getName()) == domain_of[inst.getName()]]
        if seconds and len(seconds) == len(loads) and (len(loads) == 1 or not foreign):
            names.add(inst.getName())
    return names


def port_net(block, name):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"scan: no port {name}")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        term.connect(net)
    return net


def remove_idle_ties(block):
    removed = 0
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith("TIE"):
            continue
        out = output_term(inst)
        net = out.getNet() if out else None
        if net is None or (len(net.getITerms()) == 1 and len(net.getBTerms()) == 0):
            odb.dbInst_destroy(inst)
            if net is not None and len(net.getITerms()) == 0:
                odb.dbNet_destroy(net)
            removed += 1
    return removed


def replace(arguments):
    tech, design = load(database=arguments.input)
    block = design.getBlock()
    db = design.getDb()
    scan_enable = port_net(block, arguments.scan_enable)
    domain_of = domains(block)
    skipped = first_stages(block, domain_of)

    # swap each flop for its scan twin
    swapped = 0
    kept = []
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match:
            if inst.getName() in domain_of and not SCAN_FLOP.match(inst.getMaster().getName()):
                kept.append(inst.getName())
            continue
        if inst.getName() in skipped:
            kept.append(inst.getName())
            continue
        twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            sys.exit(f"scan: {inst.getName()} has no scan twin")

        # The twin has two more pins, so it replaces the flop by name.
        name = inst.getName()
        nets = {pin: iterm(inst, pin).getNet() for pin in ("D", "CLK", "QN")}
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            if net is not None:
                iterm(scan_flop, pin).connect(net)
        iterm(scan_flop, "SE").connect(scan_enable)
        swapped += 1
    print(f"scan: {swapped} flops swapped for SDFH")
    for name in kept:
        print(f"scan: left out {name}")

    # clock gates pass the clock during shift
    gates = 0
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            iterm(inst, "SE").connect(scan_enable)
            gates += 1
    print(f"scan: {gates} clock gates take SE from {arguments.scan_enable}")
    print(f"scan: {remove_idle_ties(block)} idle tie cells removed")
    design.writeDb(arguments.output)


def serpentine(flops, band, descending):
    """Order flops in bands of depth, alternating the direction across."""
    rows = {}
    for flop in flops:
        rows.setdefault(int(flop[2] // band), []).append(flop)
    order = []
    for number, key in enumerate(sorted(rows, reverse=descending)):
        order += sorted(rows[key], key=lambda flop: flop[1], reverse=number % 2 == 1)
    return order


def pin_center(block, name):
    box = block.findBTerm(name).getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def stitch(arguments):
    tech, design = load(database=arguments.input)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    domain_of = domains(block)

    # scan flops by clock
    by_domain = {}
    for inst in block.getInsts():
        if SCAN_FLOP.match(inst.getMaster().getName()):
            box = inst.getBBox()
            center = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
            by_domain.setdefault(domain_of.get(inst.getName()), []).append((inst, *center))
    plan = {}
    for entry in arguments.domain or []:
        clock, chains = entry.split(":")
        plan[clock] = [int(chain) for chain in chains.split(",")]
    if not plan:
        if len(by_domain) != 1:
            sys.exit(f"scan: flops on clocks {sorted(map(str, by_domain))}, name each with --domain")
        plan = {next(iter(by_domain)): list(range(arguments.chains))}
    for clock in by_domain:
        if clock not in plan:
            sys.exit(f"scan: flops on clock {clock} have no chain")

    # Measure along the depth from the pin edge. On a west or east edge the
    # axes swap, so the same serpentine runs away from the pins and back.
    die = block.getDieArea()
    pin_x, pin_y = pin_center(block, f"{arguments.scan_in}[{next(iter(plan.values()))[0]}]")
    sideways = min(pin_x - die.xMin(), die.xMax() - pin_x) < min(pin_y - die.yMin(), die.yMax() - pin_y)
    if sideways:
        far_side = pin_x > (die.xMin() + die.xMax()) / 2
        by_domain = {clock: [(inst, y, x) for inst, x, y in flops] for clock, flops in by_domain.items()}
    else:
        far_side = pin_y > (die.yMin() + die.yMax()) / 2

    def across(name):
        x, y = pin_center(block, name)
        return y if sideways else x

    report = open(arguments.order, "w")
    report.write("# chain position instance; every SDFH inverts from SI to QN\n")
    for clock, chains in plan.items():
        flops = sorted(by_domain.get(clock, []), key=lambda flop: flop[1])

        # Split the flops into vertical strips, one a chain, and match the
        # strips to the chains by the x of their scan_in pins.
        pins = [(across(f"{arguments.scan_in}[{chain}]"), chain) for chain in chains]
        strips = [flops[len(flops) * n // len(chains):len(flops) * (n + 1) // len(chains)] for n in range(len(chains))]
        for strip, (pin_x, chain) in zip(strips, sorted(pins)):
            if len(strip) > arguments.max_flops:
                sys.exit(f"scan: chain {chain} would hold {len(strip)} flops, above {arguments.max_flops}")

            # away from the pins in one half of the strip and back in the other
            middle = sorted(flop[1] for flop in strip)[len(strip) // 2] if strip else 0
            outward = [flop for flop in strip if flop[1] < middle]
            inward = [flop for flop in strip if flop[1] >= middle]
            order = serpentine(outward, arguments.band, far_side) + serpentine(inward, arguments.band, not far_side)

            # End on the flop nearest the scan_out pin, so the path to the
            # pin is a short wire and no repeater chain.
            if order:
                out_x, out_y = pin_center(block, f"{arguments.scan_out}[{chain}]")
                box_of = [flop[0].getBBox() for flop in order]
                distance = [abs((box.xMin() + box.xMax()) / 2 - out_x) + abs((box.yMin() + box.yMax()) / 2 - out_y)
                            for box in box_of]
                order.append(order.pop(distance.index(min(distance))))

            # connect SI to the previous QN, from scan_in to scan_out
            previous = port_net(block, f"{arguments.scan_in}[{chain}]")
            for inst, x, y in order:
                iterm(inst, "SI").connect(previous)
                out = iterm(inst, "QN")
                if out.getNet() is None:
                    net = odb.dbNet_create(block, f"scan_q_{chain}_{inst.getId()}")
                    out.connect(net)
                previous = out.getNet()
            out_term = block.findBTerm(f"{arguments.scan_out}[{chain}]")
            old = out_term.getNet()
            out_term.disconnect()
            out_term.connect(previous)
            if old is not None and len(old.getBTerms()) == 0 and all(not term.isInputSignal() for term in old.getITerms()):
                for term in list(old.getITerms()):
                    driver = term.getInst()
                    term.disconnect()
                    if driver.getMaster().getName().startswith("TIE") and output_term(driver).getNet() is None:
                        odb.dbInst_destroy(driver)
                odb.dbNet_destroy(old)

            print(f"scan: chain {chain} on {clock}: {len(order)} flops")
            for position, (inst, x, y) in enumerate(order):
                report.write(f"{chain} {position} {inst.getName()}\n")
    report.close()
    design.writeDb(arguments.output)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="scan flops and chains")
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("replace")
    swap.add_argument("input")
    swap.add_argument("output")
    swap.add_argument("--scan-enable", default="scan_en")
    chain = commands.add_parser("stitch")
    chain.add_argument("input")
    chain.add_argument("output")
    chain.add_argument("--chains", type=int, required=True)
    chain.add_argument("--max-flops", type=int, required=True)
    chain.add_argument("--order", required=True)
    chain.add_argument("--domain", action="append", help="CLOCK_PORT:CHAIN[,CHAIN...]")
    chain.add_argument("--scan-in", default="scan_in")
    chain.add_argument("--scan-out", default="scan_out")
    chain.add_argument("--band", type=float, default=2.16, help="height of a serpentine band in um")
    arguments = parser.parse_args()
    if arguments.command == "replace":
        replace(arguments)
    else:
        stitch(arguments)
