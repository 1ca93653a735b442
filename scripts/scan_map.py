#!/usr/bin/env python3
# Scan pin map

import argparse
import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="trace every scan chain of the final databases and tabulate them")
parser.add_argument("--slice-db", required=True)
parser.add_argument("--slice-chains", required=True)
parser.add_argument("--slice-sdc", required=True, help="the slice's shift constraints")
parser.add_argument("--top-db", required=True)
parser.add_argument("--top-chains", required=True)
parser.add_argument("--top-sdc", required=True, help="the top's shift constraints")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

SCAN_FLOP = re.compile(r"SDFH")
FLOP = re.compile(r"(DFF|SDF)")
LATCH = re.compile(r"(DHL|DLL)")

# Chains may pass repeaters, hold buffers included, the scan enable gates
# and lock-up latches. Any other cell on a flop's output is functional.
PATH_CELL = re.compile(r"(BUF|INV|HB|AND2|DHL|DLL)")
PATH_DEPTH = 24


def fail(message):
    print(f"scan map: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    """Chain number to its flops in order, from the scan stage's report."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            chain = chains.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(chain):
                fail(f"{path}:{number}: position {fields[1]} of chain {fields[0]} follows {len(chain)} flops")
            chain.append(fields[2])
    print(f"scan map: {path}: chains {', '.join(f'{chain} ({len(flops)})' for chain, flops in sorted(chains.items()))}")
    return chains


def shift_clocks(path):
    """Clock port to its name and period in ns, from the shift constraints."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    clocks = {}
    for name, period, port in re.findall(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)\s+\[get_ports\s+(\w+)\]",
                                         open(path).read(), re.M):
        clocks[port] = (name, float(period) / 1000)
    if not clocks:
        fail(f"no create_clock read from {path}")
    return clocks


# The session's own database takes the first level and a second database
# the other. Both are kept here, since a block outlives no owner.
owners = []


def read_block(path, first):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    print(f"scan map: reading {path}")
    if first:
        tech = Tech()
        design = Design(tech)
        design.readDb(path)
        owners.append((tech, design))
        return tech.getDB().getChip().getBlock()
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    owners.append(database)
    return database.getChip().getBlock()


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


def clock_port(net, depth=0):
    """Follow a clock net back through buffers and clock gates to its port."""
    if net is None or depth > 64:
        return None
    for term in net.getBTerms():
        return term.getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            source = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else inst.findITerm("A")
            return clock_port(source.getNet(), depth + 1) if source else None
    return None


def next_stage(net, scan_out):
    """The chain's next element after a net: a scan flop's SI, a block's
    scan input or the scan_out port, with the path cells passed."""
    frontier = [(net, [])]
    found = []
    for depth in range(PATH_DEPTH):
        following = []
        for current, cells in frontier:
            if current is None:
                continue
            for term in current.getBTerms():
                if term.getName() == scan_out:
                    found.append(("port", term.getName(), cells))
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                master = inst.getMaster()
                pin = term.getMTerm().getName()
                if master.isBlock() and pin.startswith("scan_in["):
                    found.append(("block", (inst, pin), cells))
                elif SCAN_FLOP.match(master.getName()) and pin == "SI":
                    found.append(("flop", inst, cells))
                elif PATH_CELL.match(master.getName()) and not FLOP.match(master.getName()):
                    following.append((output_net(inst), cells + [inst]))
        if found:
            break
        frontier = following
    if len(found) != 1:
        fail(f"net {net.getName()} leads to {len(found)} chain elements, not one")
    return found[0]


def trace(block, chain, block_chains):
    """Every element of a chain from its scan_in to its scan_out port."""
    start = block.findBTerm(f"scan_in[{chain}]")
    if start is None or block.findBTerm(f"scan_out[{chain}]") is None:
        fail(f"{block.getName()} has no port scan_in[{chain}] or scan_out[{chain}]")
    net = start.getNet()
    flops = []
    crossed = []
    cells = []
    limit = len(block.getInsts())
    while True:
        kind, element, passed = next_stage(net, f"scan_out[{chain}]")
        cells += passed
        if kind == "port":
            return flops, crossed, cells
        if kind == "flop":
            flops.append(("", element))
            net = element.findITerm("QN").getNet()
        else:
            inst, pin = element
            inner = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
            if inner not in block_chains:
                fail(f"{inst.getName()}/{pin} starts no chain of {inst.getMaster().getName()}")
            flops += [(inst.getName(), flop) for flop in block_chains[inner]]
            crossed.append(inst)
            net = inst.findITerm(f"scan_out[{inner}]").getNet()
        if len(flops) > limit:
            fail(f"chain {chain} of {block.getName()} loops")


def flop_name(entry):
    parent, flop = entry
    name = flop if isinstance(flop, str) else flop.getName()
    return f"{parent}/{name}" if parent else name


def cell_summary(cells):
    counts = Counter(re.match(r"([A-Z]+\d?)", inst.getMaster().getName()).group(1) for inst in cells)
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "none"


# Read the inputs
slice_chains = read_chains(arguments.slice_chains)
top_chains = read_chains(arguments.top_chains)
slice_clocks = shift_clocks(arguments.slice_sdc)
top_clocks = shift_clocks(arguments.top_sdc)
top_block = read_block(arguments.top_db, True)
slice_block = read_block(arguments.slice_db, False)

# Trace the slice's chains
rows = {"encap_slice": [], "encap_table": []}
slice_traced = {}
problems = []
for chain in range(len([term for term in slice_block.getBTerms() if term.getName().startswith("scan_in[")])):
    flops, crossed, cells = trace(slice_block, chain, {})
    names = [flop.getName() for _, flop in flops]
    slice_traced[chain] = names
    clocks = {clock_port(flop.findITerm("CLK").getNet()) for _, flop in flops}
    listed = slice_chains.get(chain, [])
    if names != listed:
        first = next((index for index, (a, b) in enumerate(zip(names, listed)) if a != b), min(len(names), len(listed)))
        problems.append(f"encap_slice chain {chain}: {len(names)} flops traced, {len(listed)} in {arguments.slice_chains}, "
                        f"first difference at position {first}")
    rows["encap_slice"].append((chain, flops, crossed, cells, clocks))
    print(f"scan map: encap_slice chain {chain}: {len(names)} flops traced, {len(listed)} listed")

# Trace the top's chains through the slices
for chain in range(len([term for term in top_block.getBTerms() if term.getName().startswith("scan_in[")])):
    flops, crossed, cells = trace(top_block, chain, slice_traced)
    own = [flop.getName() for parent, flop in flops if not parent]
    listed = top_chains.get(chain, [])
    if own != listed:
        problems.append(f"encap_table chain {chain}: {len(own)} top flops traced, {len(listed)} in {arguments.top_chains}")
    clocks = set()
    for parent, flop in flops:
        clocks.add(clock_port(top_block.findInst(parent).findITerm("clk").getNet()) if parent
                   else clock_port(flop.findITerm("CLK").getNet()))
    rows["encap_table"].append((chain, flops, crossed, cells, clocks))
    print(f"scan map: encap_table chain {chain}: {len(flops)} flops traced, {len(own)} at the top, "
          f"through {len(crossed)} slices")

# Cross-check the lengths against the chain files and the flop counts
slice_scan_flops = sum(1 for inst in slice_block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
top_scan_flops = sum(1 for inst in top_block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
slices = [inst for inst in top_block.getInsts() if inst.getMaster().getName() == slice_block.getName()]
for level, scan_flops, chains, traced in (
        ("encap_slice", slice_scan_flops, slice_chains, [len(flops) for _, flops, *rest in rows["encap_slice"]]),
        ("encap_table", top_scan_flops + len(slices) * slice_scan_flops, None,
         [len(flops) for _, flops, *rest in rows["encap_table"]])):
    if chains is None:
        listed = sum(len(flops) for flops in top_chains.values()) + len(slices) * sum(len(f) for f in slice_chains.values())
    else:
        listed = sum(len(flops) for flops in chains.values())
    print(f"scan map: {level}: {sum(traced)} flops on the traced chains, {listed} in the chain files, "
          f"{scan_flops} scan flops in the netlist")
    if not sum(traced) == listed == scan_flops:
        problems.append(f"{level}: {sum(traced)} flops traced, {listed} in the chain files, {scan_flops} scan flops in the netlist")
for level, level_rows in rows.items():
    for chain, flops, crossed, cells, clocks in level_rows:
        if len(clocks) != 1 or None in clocks:
            problems.append(f"{level} chain {chain} is clocked from {sorted(map(str, clocks))}")
if problems:
    for problem in problems:
        print(f"scan map: {problem} FAIL")
    fail(f"{len(problems)} differences between the chains traced, the chain files and the netlists")

# Write the map
lines = [".. Generated by scripts/scan_map.py from the final databases and the chain reports. Do not edit.", ""]
for level, clocks_of in (("encap_slice", slice_clocks), ("encap_table", top_clocks)):
    lines += [f"``{level}``", "~" * (len(level) + 4), ""]
    header = ["chain", "scan in", "scan out", "clock", "shift period", "flops", "slices crossed", "cells between", "lock-up",
              "at scan out"]
    body = []
    ends = []
    for chain, flops, crossed, cells, clocks in rows[level]:
        clock = next(iter(clocks))
        name, period = clocks_of.get(clock, (clock, None))
        if period is None:
            fail(f"no shift clock on {clock} in the shift constraints of {level}")
        latches = sum(1 for inst in cells if LATCH.match(inst.getMaster().getName()))
        inversions = len(flops) + sum(1 for inst in cells if inst.getMaster().getName().startswith("INV"))
        path = [inst for inst in cells if not LATCH.match(inst.getMaster().getName())]
        body.append([str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", name, f"{period:g} ns", f"{len(flops):,}",
                     ", ".join(inst.getName() for inst in crossed) or "none", cell_summary(path),
                     str(latches) if latches else "none", "inverted" if inversions % 2 else "true"])
        ends.append([str(chain), f"``{flop_name(flops[0])}``", f"``{flop_name(flops[-1])}``"])
    for table_header, table_body in ((header, body), (["chain", "first flop, after scan in", "last flop, before scan out"], ends)):
        widths = [max(len(table_header[column]), *(len(cells[column]) for cells in table_body)) for column in range(len(table_header))]
        rule = " ".join("=" * width for width in widths)
        lines += [rule, " ".join(text.ljust(width) for text, width in zip(table_header, widths)).rstrip(), rule]
        lines += [" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip() for cells in table_body]
        lines += [rule, ""]
os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines))
print(f"scan map: wrote {arguments.output}")
print("scan map: PASS, traced lengths equal the chain files and the netlists' scan flops")
