#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import threading

parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist in Icarus")
parser.add_argument("--design", required=True, choices=["encap_slice", "encap_table"])
parser.add_argument("--netlist", required=True, help="scan-stitched netlist (.v) or database (.odb)")
parser.add_argument("--chains", required=True, help="chain order written by the scan stage")
parser.add_argument("--block", help="hardened block as NETLIST_OR_ODB:CHAINS, linked into the top")
parser.add_argument("--work", required=True, help="build folder for netlists, models and logs")
parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
kit_models = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
os.makedirs(arguments.work, exist_ok=True)


def fail(message):
    print(f"scan: {message}")
    print("scan: FAIL")
    sys.exit(1)


def netlist(path, name):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    if not path.endswith(".odb"):
        return path
    output = os.path.join(arguments.work, f"{name}.v")
    script = os.path.join(arguments.work, f"{name}_write.tcl")
    if os.path.exists(output):
        os.remove(output)
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {output}\n")
    print(f"scan: writing {output} from {path}")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(output):
        fail(f"openroad could not write {output}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return output


def chain_lengths(path, netlist_path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    instances = {name.lstrip("\\") for name in
                 re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", open(netlist_path).read(), re.M)}
    lengths = {}
    absent = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
            if fields[2].replace("\\", "") not in instances:
                absent.append(fields[2])
    if absent:
        fail(f"{len(absent)} flops of {path} are not in {netlist_path}, such as {absent[0]}")
    return lengths


# netlists and expected chain lengths
sources = [netlist(arguments.netlist, arguments.design)]
lengths = chain_lengths(arguments.chains, sources[0])
if arguments.design == "encap_table":
    if not arguments.block:
        fail("the top needs --block SLICE_NETLIST:SLICE_CHAINS")
    block_path, block_chains = arguments.block.rsplit(":", 1)
    block_netlist = netlist(block_path, "encap_slice")
    sources.append(block_netlist)
    instances = len(re.findall(r"^\s*encap_slice\s+\S+\s*\(", open(sources[0]).read(), re.M))
    if instances == 0:
        fail(f"no encap_slice instance in {sources[0]}")
    for chain, length in chain_lengths(block_chains, block_netlist).items():
        lengths[chain] = lengths.get(chain, 0) + instances * length
    print(f"scan: {instances} encap_slice instances linked from {block_netlist}")
text = open(sources[0]).read()
width = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", text, re.M)
if not width:
    fail(f"no scan_out bus in {sources[0]}")
chains = int(width.group(1)) + 1
missing = [chain for chain in range(chains) if chain not in lengths]
if missing or max(lengths) >= chains:
    fail(f"chain file covers {sorted(lengths)}, netlist has scan_out[{chains - 1}:0]")
for chain in range(chains):
    print(f"scan: chain {chain} expects {lengths[chain]} flops")

# cell models for every master in the netlists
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
        if base in models:
            model = models[base].replace(f"{base}_ASAP7_75t_R", master, 1)

            # Delay flop outputs by 10 ps so that zero-delay clock buffers
            # cannot race the data of the next flop in the chain.
            if base.startswith(("DFF", "SDF")):
                model = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.01 (\2,", model, flags=re.M)
            handle.write(model + "\n")
        elif re.match(r"(TAPCELL|FILLER|DECAP)", base):
            handle.write(f"module {master};\nendmodule\n")
        else:
            fail(f"no model for {master}")
print(f"scan: {len(used)} cell masters modelled in {cells}")

# compile and run
length_max = max(lengths.values())
cycles = length_max + 512
binary = os.path.join(arguments.work, "scan_shift.vvp")
command = ["iverilog", "-g2012", "-o", binary, f"-DSCAN_CHAINS={chains}", f"-DSCAN_CYCLES={cycles}"]
if arguments.design == "encap_table":
    command.append("-DSCAN_TOP")
command += [cells] + sorted(glob.glob(os.path.join(root, "sim", "*.sv"))) + sources
command.append(os.path.join(root, "tests", "scan", "scan_shift_tb.sv"))
print(f"scan: compiling {len(sources)} netlists with iverilog")
result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
if result.returncode != 0:
    fail(f"iverilog failed: {(result.stdout + result.stderr)[-2000:]}")
log_path = os.path.join(arguments.work, "scan_shift.log")
print(f"scan: simulating {cycles} cycles, log in {log_path}")
plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(chains)]
verdict = None
with open(log_path, "w") as log:
    process = subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(arguments.timeout, process.kill)
    timer.start()
    for line in process.stdout:
        log.write(line)
        if line.startswith("scan:"):
            print(line.rstrip(), flush=True)
        if line.strip() in ("SCAN PASS", "SCAN FAIL"):
            verdict = line.strip()
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
if timed_out:
    fail(f"simulation ran past {arguments.timeout} s")
if process.returncode != 0 or verdict != "SCAN PASS":
    fail(f"simulation ended with {verdict or 'no verdict'}, exit code {process.returncode}")
print(f"scan: {chains} chains of {min(lengths.values())} to {length_max} flops shift exactly")
print("scan: PASS")
