# SRAM test mux check

import argparse
import fnmatch
import glob
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="count test muxes between functional registers and SRAM inputs")
parser.add_argument("--netlist", required=True, help="netlist (.v) or database (.odb)")
parser.add_argument("--top", help="top module, for a netlist")
parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the netlist")
parser.add_argument("--test-ports", default="scan_en", help="ports that select the test side of the SRAM wrappers")
parser.add_argument("--test-registers", default="u_mbist*", help="registers of the MBIST controllers")
parser.add_argument("--max-muxes", type=int, default=1)
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

SRAM_INPUTS = ("addr_in", "we_in", "wd_in", "ce_in")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")


def fail(message):
    print(f"test mux: {message}")
    print("test mux: FAIL")
    sys.exit(1)


# kit views, then the design
if not os.path.isfile(arguments.netlist):
    fail(f"missing {arguments.netlist}")
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
tech = Tech()
design = Design(tech)
if arguments.netlist.endswith(".odb"):
    design.readDb(arguments.netlist)
else:
    if not arguments.top:
        fail("a netlist needs --top")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef"))) + arguments.lef
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"missing {lef}")
        tech.readLef(lef)
    # Connectivity needs no timing libraries, so their absence is not reported.
    design.evalTclString("suppress_message ORD 2011")
    design.readVerilog(arguments.netlist)
    design.link(arguments.top)
block = design.getBlock()
if block is None:
    fail(f"no design in {arguments.netlist}")
print(f"test mux: {block.getName()} from {arguments.netlist}, {len(block.getInsts())} instances")

test_ports = arguments.test_ports.split()
test_registers = arguments.test_registers.split()


def is_sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(SEQUENTIAL)


def is_test_register(inst):
    return any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in test_registers)


def driver(net):
    for term in net.getBTerms():
        if term.getIoType() in ("INPUT", "INOUT"):
            return term, None
    for term in net.getITerms():
        if term.isOutputSignal():
            return None, term
    return None, None


# Walk back from a net to its sources. For each net the result is the
# largest number of test muxes on a path from a functional register, or
# None when no functional register reaches it, and whether test control
# reaches it. A test mux is a cell on that path with another input that
# only test control reaches (scan_en or an MBIST controller register).
cones = {}
visiting = set()
undriven = set()
test_sources = set()
sys.setrecursionlimit(100000)


def cone(net):
    if net is None:
        return None, False
    key = net.getId()
    if key in cones:
        return cones[key]
    if key in visiting:
        fail(f"combinational loop through {net.getName()}")
    visiting.add(key)
    port, pin = driver(net)
    if port is not None:
        test = any(fnmatch.fnmatch(port.getName(), pattern) for pattern in test_ports)
        result = (None, True) if test else (0, False)
        if test:
            test_sources.add(port.getName())
    elif pin is None:
        undriven.add(net.getName())
        result = (None, False)
    else:
        inst = pin.getInst()
        if is_sequential(inst):
            test = is_test_register(inst)
            result = (None, True) if test else (0, False)
            if test:
                test_sources.add(inst.getName())
        elif inst.getMaster().getName().startswith("TIE"):
            result = (None, False)
        else:
            inputs = [cone(term.getNet()) for term in inst.getITerms()
                      if term.isInputSignal() and term.getNet() is not None]
            worst = None
            for index, (count, test) in enumerate(inputs):
                if count is None:
                    continue
                joined = any(other_count is None and other_test
                             for other, (other_count, other_test) in enumerate(inputs) if other != index)
                candidate = count + (1 if joined else 0)
                worst = candidate if worst is None else max(worst, candidate)
            result = (worst, any(test for count, test in inputs))
    visiting.discard(key)
    cones[key] = result
    return result


# SRAM inputs
macros = [inst for inst in block.getInsts()
          if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("fakeram")]
if not macros:
    fail("no SRAM macros found")
print(f"test mux: {len(macros)} SRAM macros")
failures = []
worst_by_class = {}
test_only = 0
for macro in sorted(macros, key=lambda inst: inst.getName()):
    worst_here = {}
    for term in macro.getITerms():
        name = term.getMTerm().getName()
        pin_class = name.split("[")[0]
        if pin_class not in SRAM_INPUTS:
            continue
        count, test = cone(term.getNet())
        if term.getNet() is None:
            failures.append(f"{macro.getName()}/{name} unconnected")
            continue
        if count is None:
            test_only += 1
            continue
        worst_here[pin_class] = max(worst_here.get(pin_class, 0), count)
        if count > arguments.max_muxes:
            failures.append(f"{macro.getName()}/{name} has {count} test muxes")
    for pin_class, count in worst_here.items():
        worst_by_class[pin_class] = max(worst_by_class.get(pin_class, 0), count)
    summary = ", ".join(f"{pin_class} {worst_here.get(pin_class, '-')}" for pin_class in SRAM_INPUTS)
    print(f"test mux: {macro.getName()} ({macro.getMaster().getName()}): worst {summary}")
if not test_sources:
    fail("no test control found in the netlist")
print(f"test mux: {len(test_sources)} test sources, ports {sorted(name for name in test_sources if block.findBTerm(name))}")
print(f"test mux: {test_only} SRAM inputs reached by no functional register")
if undriven:
    fail(f"{len(undriven)} undriven nets in the SRAM input cones, such as {sorted(undriven)[:3]}")


# read data: only buffers between rd_out and the capture registers' D pins
def loads(net, depth=0):
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if inst.getMaster().getName().startswith("BUF") and depth < 16:
            output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found += loads(output.getNet(), depth + 1)
                continue
        found.append(term)
    found += [f"port {port.getName()}" for port in net.getBTerms()]
    return found


read_bits = 0
unloaded = 0
read_failures = []
for macro in macros:
    for term in macro.getITerms():
        if not term.getMTerm().getName().startswith("rd_out") or term.getNet() is None:
            if term.getMTerm().getName().startswith("rd_out"):
                unloaded += 1
            continue
        read_bits += 1
        sinks = loads(term.getNet())
        if not sinks:
            unloaded += 1
        for sink in sinks:
            if isinstance(sink, str) or not (sink.getMTerm().getName() == "D"
                                             and sink.getInst().getMaster().getName().startswith(("DFF", "SDF"))):
                label = sink if isinstance(sink, str) else f"{sink.getInst().getName()}/{sink.getMTerm().getName()}"
                read_failures.append(f"{macro.getName()}/{term.getMTerm().getName()} reaches {label}")
print(f"test mux: {read_bits} read data bits, {unloaded} unloaded, "
      f"{len(read_failures)} with logic before the capture register")

for pin_class in SRAM_INPUTS:
    print(f"test mux: worst {pin_class}: {worst_by_class.get(pin_class, '-')} (at most {arguments.max_muxes})")
for item in failures[:20] + read_failures[:20]:
    print(f"test mux: {item}")
if failures or read_failures:
    print(f"test mux: {len(failures)} inputs above the limit, {len(read_failures)} read data bits with logic")
    print("test mux: FAIL")
    sys.exit(1)
print("test mux: PASS")
