#!/usr/bin/env python3
# MBIST gate-level simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

MACROS = 48
CYCLE_LIMIT = 40000

parser = argparse.ArgumentParser(description="run the memory test over all 48 macros on the final netlists in Icarus")
parser.add_argument("--top", required=True, help="final netlist of encap_table")
parser.add_argument("--slice", required=True, help="final netlist of encap_slice")
parser.add_argument("--work", required=True, help="build folder for netlists, models and logs")
parser.add_argument("--fault", action="append", default=[], metavar="PATTERN=MACRO",
                    help="extra run with the SRAM model matching PATTERN faulty, expecting MACRO alone to fail")
parser.add_argument("--jobs", type=int, default=2, help="simulations at a time")
parser.add_argument("--timeout", type=int, default=1200, help="limit of each simulation in seconds")
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
kit_models = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
os.makedirs(arguments.work, exist_ok=True)


def fail(message):
    print(f"mbist_gate: {message}")
    print("mbist_gate: FAIL")
    sys.exit(1)


# list the runs
runs = [("good", None, None)]
for number, fault in enumerate(arguments.fault, 1):
    match = re.fullmatch(r"(\S+)=(\d+)", fault)
    if not match or int(match.group(2)) >= MACROS:
        fail(f"cannot read --fault '{fault}', expected PATTERN=MACRO with MACRO below {MACROS}")
    runs.append((f"fault{number}", match.group(1), int(match.group(2))))

# drop the physical-only cells
# Fillers, decaps and taps have no pins, and the top holds about 390,000 of
# them, so dropping them saves most of the compile and load time.
sources = []
for design, path in (("encap_table", arguments.top), ("encap_slice", arguments.slice)):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    text = open(path).read()
    if not re.search(rf"^module\s+{design}\s*\(", text, re.M):
        fail(f"no module {design} in {path}")
    stripped, dropped = re.subn(r"^[ \t]*(?:DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_(?:L|R|SL)[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n",
                                "", text, flags=re.M)
    output = os.path.join(arguments.work, f"{design}.v")
    with open(output, "w") as handle:
        handle.write(stripped)
    sources.append(output)
    print(f"mbist_gate: {path}: {dropped} physical-only cells dropped, written to {output}")
top_text = open(sources[0]).read()
slices = re.findall(r"^\s*encap_slice\s+(\S+)\s*\(", top_text, re.M)
if slices != ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
    fail(f"expected encap_slice instances u_slice0 to u_slice3 in {arguments.top}, found {slices}")

# count the SRAM macros of both levels
macro_pattern = r"^\s*(fakeram\w*)\s+(\\\S+|\w+)\s*\("
top_macros = re.findall(macro_pattern, top_text, re.M)
slice_macros = re.findall(macro_pattern, open(sources[1]).read(), re.M)
total = len(top_macros) + len(slices) * len(slice_macros)
print(f"mbist_gate: {len(top_macros)} macros at the top and {len(slice_macros)} in each slice, {total} in all")
if total != MACROS:
    fail(f"{total} SRAM macros in the netlists, expected {MACROS}")

# model every cell master of the netlists
# Every Vt flavour takes the kit's RVT model of the same cell.
used = set()
for path in sources:
    used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", open(path).read(), re.M))
primitives = {}
models = {}
for path in sorted(glob.glob(os.path.join(kit_models, "asap7sc7p5t_*.v"))):
    source = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", source, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", source, re.M | re.S):
        models.setdefault(match.group(1), match.group(0))
if not models:
    fail(f"no cell models under {kit_models}")
cells = os.path.join(arguments.work, "cells.v")
with open(cells, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    handle.write("\n".join(primitives.values()) + "\n")
    for master in sorted(used):
        base = re.match(r"(\w+)_ASAP7_75t_(?:L|R|SL)$", master).group(1)
        if base not in models:
            fail(f"no model for {master}")
        model = models[base].replace(f"{base}_ASAP7_75t_R", master, 1)

        # Delay flop outputs by 10 ps so that zero-delay clock buffers
        # cannot race the data of the next flop.
        if base.startswith(("DFF", "SDF")):
            model = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.01 (\2,", model, flags=re.M)
        handle.write(model + "\n")
print(f"mbist_gate: {len(used)} cell masters modelled in {cells}")

# compile the netlists and the testbench
binary = os.path.join(arguments.work, "mbist_gate.vvp")
command = ["iverilog", "-g2012", "-o", binary, cells]
command += sorted(glob.glob(os.path.join(root, "sim", "*.sv"))) + sources
command.append(os.path.join(root, "tests", "mbist", "mbist_gate_tb.sv"))
print("mbist_gate: compiling with iverilog")
started = time.monotonic()
result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
if result.returncode != 0:
    fail(f"iverilog failed: {(result.stdout + result.stderr)[-2000:]}")
print(f"mbist_gate: compiled in {time.monotonic() - started:.0f} s")


def simulate(name, pattern, macro):
    log_path = os.path.join(arguments.work, f"{name}.log")
    expected = 0 if macro is None else 1 << macro
    plusargs = [f"+expect_fail={expected:012x}"]
    if pattern:
        plusargs.append(f"+sram_fault={pattern}")
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.start()
        lines = []
        for line in process.stdout:
            log.write(line)
            log.flush()
            lines.append(line.rstrip("\n"))
            if line.startswith(("mbist:", "sram model:")) and not line.startswith("mbist: macro "):
                print(f"mbist_gate: {name}: {line.rstrip()}")
        process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    seconds = time.monotonic() - started
    return judge(name, pattern, macro, lines, process.returncode, timed_out, seconds, log_path)


def judge(name, pattern, macro, lines, code, timed_out, seconds, log_path):
    problems = []
    verdict = None
    cycles = None
    status = {}
    injected = []
    for line in lines:
        if line in ("MBIST PASS", "MBIST FAIL"):
            verdict = line
        elif match := re.fullmatch(r"mbist: macro (\d+) [\w ]+: (pass|FAIL|unknown)", line):
            index = int(match.group(1))
            if index in status:
                problems.append(f"macro {index} reported twice")
            status[index] = match.group(2)
        elif match := re.fullmatch(r"mbist: DONE read (\d+) cycles after the start", line):
            cycles = int(match.group(1))
        elif match := re.fullmatch(r"sram model: bit 0 stuck at 1 in (\S+)\s*", line):
            injected.append(re.sub(r"\.\$unm_blk_\d+$", "", match.group(1)))
        elif line.startswith("mbist: error"):
            problems.append(line[len("mbist: "):])
        elif line.startswith("mbist: ") or re.search(r"mbist_gate_tb\.sv:\d+: \$finish called", line):
            continue
        else:
            problems.append(f"unexpected line '{line}'")

    # judge the run
    if timed_out:
        problems.append(f"simulation ran past {arguments.timeout} s")
    if code != 0:
        problems.append(f"vvp exit code {code}")
    if verdict != "MBIST PASS":
        problems.append(f"bench verdict {verdict or 'missing'}")
    if cycles is None:
        problems.append("no DONE reported")
    elif cycles > CYCLE_LIMIT:
        problems.append(f"DONE after {cycles} cycles, limit {CYCLE_LIMIT}")
    if sorted(status) != list(range(MACROS)):
        problems.append(f"{len(status)} of {MACROS} macros reported")
    failing = sorted(index for index, value in status.items() if value != "pass")
    expected = [] if macro is None else [macro]
    if failing != expected:
        problems.append(f"failing macros {failing}, expected {expected}")
    if pattern is None and injected:
        problems.append(f"fault model active in {injected}")
    if pattern is not None and len(injected) != 1:
        problems.append(f"fault pattern '{pattern}' matched {len(injected)} SRAM models {injected}, expected one")

    # report the run
    passing = sum(value == "pass" for value in status.values())
    if pattern is None:
        summary = f"{passing} of {MACROS} macros pass"
    else:
        target = injected[0] if len(injected) == 1 else pattern
        summary = f"fault in {target}, failing macros {failing}, {passing} of {MACROS} pass"
    for problem in problems[:20]:
        print(f"mbist_gate: {name}: {problem}")
    result = "FAIL" if problems else "PASS"
    print(f"mbist_gate: {name} run: {summary}, DONE after {cycles} cycles, {seconds:.0f} s: {result} (log {log_path})")
    return not problems


# simulate every run
print(f"mbist_gate: simulating {len(runs)} runs, {arguments.jobs} at a time")
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(lambda run: simulate(*run), runs))
if not all(results):
    fail(f"{results.count(False)} of {len(runs)} runs failed")
print("mbist_gate: the good run passes on every macro, and each fault run fails on its macro alone")
print("mbist_gate: PASS")
