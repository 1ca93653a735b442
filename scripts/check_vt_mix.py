#!/usr/bin/env python3
# Threshold voltage mix

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist or database")
parser.add_argument("design", help="netlist (.v) or database (.odb)")
parser.add_argument("--block", help="netlist or database of a hardened block that the design instantiates")
parser.add_argument("--work", default="build/checks/vt", help="folder for netlists written from databases")
parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

# Physical cells carry no function, so they are left out of the count.
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(message):
    print(f"vt: {message}")
    print("vt: FAIL")
    sys.exit(1)


def netlist(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    if not path.endswith(".odb"):
        return path
    os.makedirs(arguments.work, exist_ok=True)
    name = os.path.splitext(os.path.basename(path))[0]
    output = os.path.join(arguments.work, f"{os.path.basename(os.path.dirname(os.path.abspath(path)))}_{name}.v")
    script = os.path.splitext(output)[0] + "_write.tcl"
    if os.path.exists(output):
        os.remove(output)
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {output}\n")
    print(f"vt: writing {output} from {path}")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(output):
        fail(f"openroad could not write {output}")
    return output


def count(path):
    text = open(netlist(path)).read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, one flat module wanted")
    flavours = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    others = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            flavours[match.group(1)] += 1
        elif "ASAP7" in master:
            fail(f"{path}: cannot tell the Vt of {master}")
        else:
            others[master] = others.get(master, 0) + 1
    if sum(flavours.values()) == 0:
        fail(f"{path}: no standard cells found")

    # every cell name in the text must have been read as an instance
    mentioned = len(re.findall(r"\b\w+_ASAP7_75t_(?:L|R|SL)\b", text))
    if mentioned != sum(flavours.values()) + physical:
        fail(f"{path}: {mentioned} cell names but {sum(flavours.values()) + physical} instances read")
    return modules[0], flavours, physical, others


def report(label, flavours):
    total = sum(flavours.values())
    shares = {flavour: 100.0 * number / total for flavour, number in flavours.items()}
    passed = shares["SL"] <= arguments.max_slvt
    print(f"vt: {label}: {total} cells, LVT {shares['L']:.1f}%, RVT {shares['R']:.1f}%, "
          f"SLVT {shares['SL']:.1f}% (at most {arguments.max_slvt:.0f}%): {'ok' if passed else 'FAIL'}")
    return passed


name, flavours, physical, others = count(arguments.design)
print(f"vt: {name}: {physical} physical cells left out, other instances {others or 'none'}")
passed = report(name, flavours)
if arguments.block:
    block_name, block_flavours, block_physical, block_others = count(arguments.block)
    print(f"vt: {block_name}: {block_physical} physical cells left out, other instances {block_others or 'none'}")
    passed = report(block_name, block_flavours) and passed
    instances = others.get(block_name, 0)
    if instances == 0:
        fail(f"{name} holds no {block_name} instance")
    total = {flavour: flavours[flavour] + instances * block_flavours[flavour] for flavour in flavours}
    passed = report(f"{name} with {instances} x {block_name}", total) and passed
if not passed:
    print("vt: FAIL")
    sys.exit(1)
print("vt: PASS")
