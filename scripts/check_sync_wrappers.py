# Synchronizer wrapper check

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="every synchronizer first stage is the first stage of a sync_2ff")
parser.add_argument("--netlist", required=True, help="synthesized netlist")
parser.add_argument("--top", required=True, help="top module")
parser.add_argument("--block", action="append", default=[],
                    help="NAME:PORTS, a blackboxed module and its ports as yosys write_json gives them")
parser.add_argument("--work", required=True, help="folder for the stand-in LEF of the blackboxed modules")
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

# the wrapper and its registers, as rtl/sync_2ff.sv names them
WRAPPER = "sync_2ff"
FIRST = "first"
SECOND = "q"


def say(message):
    print(f"sync wrappers: {message}")


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


# Load the scan stage's functions
flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
sys.path.insert(0, flow_dir)
from libs import load

scan_path = os.path.join(flow_dir, "scan.py")
try:
    import scan
    needed = ("domains", "first_stages", "reset_copy", "register_loads", "clock_gated",
              "drivers_through_repeaters", "output_term", "iterm")
    missing = [name for name in needed if not callable(getattr(scan, name, None))]
except Exception as error:
    fail(f"cannot load {scan_path}: {error}")
if missing:
    fail(f"{scan_path} has no {', '.join(missing)}")
say(f"scan functions from {os.path.relpath(scan_path)}")

# write a stand-in LEF for each blackboxed module
os.makedirs(arguments.work, exist_ok=True)
stand_ins = []
for entry in arguments.block:
    name, _, path = entry.partition(":")
    if not os.path.isfile(path):
        fail(f"missing ports of {name}: {path}")
    try:
        module = json.load(open(path)).get("modules", {}).get(name)
    except ValueError as error:
        fail(f"cannot read {path}: {error}")
    if module is None or not module.get("ports"):
        fail(f"{path} has no ports of {name}")
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 10 BY 10 ;"]
    pins = 0
    for port, description in module["ports"].items():
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[description["direction"]]
        width = len(description["bits"])
        offset = description.get("offset", 0)
        bits = [port] if width == 1 and offset == 0 else [f"{port}[{offset + bit}]" for bit in range(width)]
        for bit in bits:
            lines += [f"  PIN {bit}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {bit}"]
        pins += len(bits)
    lines += [f"END {name}", "", "END LIBRARY", ""]
    stand_in = os.path.join(arguments.work, f"{name}_stand_in.lef")
    open(stand_in, "w").write("\n".join(lines))
    stand_ins.append(stand_in)
    say(f"{name} is a black box with {pins} pins, stand-in {stand_in}")

# kit views, the stand-ins, then the netlist
if not os.path.isfile(arguments.netlist):
    fail(f"missing {arguments.netlist}")
views = [os.environ.get("FLOW_TECH_LEF", "")]
for variable in ("FLOW_CELL_LEFS", "FLOW_MACRO_LEFS", "FLOW_LIBS"):
    views += os.environ.get(variable, "").split()
absent = [view for view in views if not os.path.isfile(view)]
if not os.environ.get("FLOW_CELL_LEFS") or not os.environ.get("FLOW_LIBS") or absent:
    fail(f"kit views not found: FLOW_TECH_LEF, FLOW_CELL_LEFS and FLOW_LIBS must name files {absent[:3]}")

try:
    tech, design = load()
    for stand_in in stand_ins:
        tech.readLef(stand_in)
    design.readVerilog(arguments.netlist)
    design.link(arguments.top)
except Exception as error:
    fail(f"cannot load {arguments.netlist}: {error}")
block = design.getBlock()
if block is None:
    fail(f"no design in {arguments.netlist}")
say(f"{block.getName()} from {arguments.netlist}, {len(block.getInsts())} instances")

# registers by clock
domain_of = scan.domains(block)
clocks = {}
for name, clock in domain_of.items():
    clocks.setdefault(clock, []).append(name)
if not domain_of:
    fail("no registers found")
for clock in sorted(clocks, key=str):
    say(f"{len(clocks[clock])} registers on {clock}")
unclocked = sorted(clocks.get(None, []))
if unclocked:
    fail(f"{len(unclocked)} registers with no clock port found, such as {unclocked[:3]}")
first_stages = scan.first_stages(block, domain_of)


def base(name):
    """Register name without the escapes and the cell type that synthesis
    appends."""
    return re.sub(r"\$_\w+_$", "", name.replace("\\", ""))


def asynchronous(inst):
    return scan.iterm(inst, "RESETN") is not None or scan.iterm(inst, "SETN") is not None


def wrapper_of(name):
    """The instance whose first stage a register is, or None. The instance
    holds first and q registers only, and the first stage reaches the D pin
    of every q register, through the reset gate where there is one."""
    match = re.fullmatch(r"(.+)\." + FIRST + r"(\[\d+\])?", base(name))
    if not match:
        return None
    prefix = match.group(1)
    held = [other for other in domain_of if base(other).startswith(prefix + ".")]
    firsts = []
    seconds = set()
    for other in held:
        local = base(other)[len(prefix) + 1:]
        if re.fullmatch(FIRST + r"(\[\d+\])?", local):
            firsts.append(other)
        elif re.fullmatch(SECOND + r"(\[\d+\])?", local):
            seconds.add(other)
        else:
            return None
    reached = set()
    for first in firsts:
        output = scan.output_term(block.findInst(first))
        loads = scan.register_loads(output.getNet() if output else None, domain_of)
        reached.update(load.getInst().getName() for load in loads
                       if load is not None and load.getMTerm().getName() == "D")
    if not seconds or not seconds <= reached:
        return None
    return prefix


def grouped(names):
    """Register names with their bit indices folded, for a short listing."""
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", base(name))
        key, bit = (match.group(1), int(match.group(2))) if match else (base(name), None)
        groups.setdefault(key, []).append(bit)
    listing = []
    for key, bits in sorted(groups.items()):
        bits = [bit for bit in bits if bit is not None]
        listing.append(f"{key}[{min(bits)}:{max(bits)}] ({len(bits)})" if bits else key)
    return ", ".join(listing)


# Every register that samples a register of another clock, or a reset
# synchronizer's output, is a synchronizer first stage. The reset
# synchronizers' own registers are reset asynchronously and pass the reset
# on between themselves, so the reset test skips them.
gated = []
failures = []
wrappers = set()
checked = 0
for inst in sorted(block.getInsts(), key=lambda inst: base(inst.getName())):
    name = inst.getName()
    data = scan.iterm(inst, "D")
    if name not in domain_of or data is None or data.getNet() is None:
        continue
    foreign = sorted(other for other in scan.drivers_through_repeaters(data.getNet())
                     if other in domain_of and domain_of[other] != domain_of[name])
    reset = not foreign and not asynchronous(inst) and scan.reset_copy(block, data.getNet())
    if not foreign and not reset:
        continue
    if scan.clock_gated(scan.iterm(inst, "CLK").getNet()):
        gated.append(name)
        continue
    checked += 1
    source = f"{domain_of[foreign[0]]} register {base(foreign[0])}" if foreign else "a reset synchronizer output"
    structure = "left out of scan" if name in first_stages else "not found by the scan stage"
    prefix = wrapper_of(name)
    if prefix is None:
        failures.append(base(name))
        say(f"{base(name)} on {domain_of[name]} samples {source}, "
            f"not the first stage of a {WRAPPER}, {structure}: FAIL")
    else:
        wrappers.add(prefix)
        say(f"{base(name)} on {domain_of[name]} samples {source}, "
            f"first stage of {WRAPPER} {prefix}, {structure}: pass")

# Registers behind a clock gate load held data once their enable says it is
# stable, so they need no synchronizer.
if gated:
    say(f"{len(gated)} registers behind clock gates sample another clock or a reset synchronizer and are skipped: {grouped(gated)}")

# wrappers on no crossing
idle = sorted({wrapper_of(name) for name in domain_of if re.search(r"\." + FIRST + r"(\[\d+\])?$", base(name))}
              - wrappers - {None})
if idle:
    say(f"{WRAPPER} instances that sample no other clock and no reset synchronizer: {', '.join(idle)}")

say(f"{checked} synchronizer first stages, {len(wrappers)} in {WRAPPER} instances, "
    f"{len(failures)} outside")
if checked == 0:
    fail("no synchronizer first stage found, so the check has seen nothing")
if failures:
    fail(f"outside a {WRAPPER}: {' '.join(failures)}")
say("PASS")
