#!/usr/bin/env python3
# MBIST pin map

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="map every SRAM macro to its MBIST controller, fail bit and placement")
parser.add_argument("--rtl", default="rtl", help="RTL folder")
parser.add_argument("--slice-db", required=True)
parser.add_argument("--top-db", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)


def fail(message):
    print(f"mbist map: FAIL {message}")
    sys.exit(1)


def source(module):
    path = os.path.join(arguments.rtl, f"{module}.sv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return re.sub(r"//[^\n]*", "", open(path).read())


def evaluate(expression, names):
    """An integer expression of numbers and known parameters."""
    text = re.sub(r"\d+'[dD](\d+)", r"\1", expression.strip())
    text = re.sub(r"\b\w+::", "", text)
    if not re.fullmatch(r"[\w\s+\-*/()]+", text):
        fail(f"cannot evaluate '{expression}'")
    try:
        return int(eval(text, {"__builtins__": {}}, dict(names)))
    except Exception as error:
        fail(f"cannot evaluate '{expression}': {error}")


def parameters(text, names=None):
    """Integer parameters of a module, leaving out those of functions or system calls."""
    found = dict(names or {})
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if not re.search(r"[$(]", expression):
            found[name] = evaluate(expression, found)
    return found


def instances(module):
    """Instances of a module with their generate block, loop variable and ports."""
    text = source(module)
    loops = []
    for match in re.finditer(r"^([ \t]*)for\s*\(genvar\s+(\w+)\s*=\s*0;.*?begin\s*:\s*(\w+)", text, re.M):
        end = re.compile(rf"^{match.group(1)}end\b", re.M).search(text, match.end())
        loops.append((match.start(), end.start() if end else len(text), match.group(2), match.group(3)))
    found = {}
    pattern = r"^\s*(\w+)\s*(?:#\s*\((.*?)\)\s*)?(u_\w+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        loop = next(((variable, label) for start, end, variable, label in loops if start < match.start() < end), (None, None))
        ports = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(4)))
        settings = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2) or ""))
        found[(loop[1], match.group(3))] = {"module": match.group(1), "variable": loop[0], "ports": ports, "settings": settings}
    return found


def slot(module, segments, names):
    """Controller slot of the SRAM that a path names, through each level's bist_sel."""
    offset = 0
    while True:
        label, index = None, None
        match = re.fullmatch(r"(\w+)\[(\d+)\]", segments[0])
        if match:
            label, index = match.group(1), int(match.group(2))
            segments = segments[1:]
        found = instances(module).get((label, segments[0]))
        if found is None:
            fail(f"no instance {segments[0]} in {label or module} of rtl/{module}.sv")
        local = parameters(source(module), names)
        if found["variable"]:
            local[found["variable"]] = index
        connection = found["ports"].get("bist_sel", "").strip()
        selected = re.fullmatch(r"bist_sel(?:\[([^\]:]+)(?::([^\]]+))?\])?", connection)
        if not selected:
            fail(f"{segments[0]} in rtl/{module}.sv takes bist_sel as '{connection}'")
        if selected.group(2):
            offset += evaluate(selected.group(2), local)
        elif selected.group(1):
            offset += evaluate(selected.group(1), local)
        if found["module"].startswith("sram_"):
            return offset
        module, segments = found["module"], segments[1:]


def controller(module, names):
    """Macro count, short mask and name of a level's own MBIST controller."""
    for (label, name), found in instances(module).items():
        if found["module"] == "mbist_ctrl":
            macros = evaluate(found["settings"]["MACROS"], parameters(source(module), names))
            short = found["settings"].get("SHORT", "0")
            mask = int(short.split("'b")[-1].replace("_", ""), 2) if "'b" in short else evaluate(short, names)
            if found["ports"].get("bist_sel", "").strip() != "bist_sel":
                fail(f"{name} of rtl/{module}.sv does not drive the level's bist_sel")
            return name, macros, mask
    fail(f"no mbist_ctrl in rtl/{module}.sv")


# Read the package and the March rules of the controller
package = parameters(source("encap_pkg"))
for name in ("MBIST_PARALLEL", "SLICE_MACROS", "TOP_MACROS", "SLICES", "ALL_MACROS", "BANK_ROWS", "DESC_ROWS"):
    if name not in package:
        fail(f"no {name} in rtl/encap_pkg.sv")
parallel = package["MBIST_PARALLEL"]
control = source("mbist_ctrl")
last_element = re.search(r"LAST_ELEMENT\s*=\s*3'd(\d+);", control)
two_ops = re.search(r"assign\s+two_ops\s*=\s*\(element != 3'd0\)\s*&\s*\(element != LAST_ELEMENT\);", control)
rows_rule = re.search(r"assign\s+last_count\s*=\s*GROUP_SHORT\[group\]\s*\?\s*8'd(\d+)\s*:\s*8'd(\d+);", control)
if not (last_element and two_ops and rows_rule):
    fail("rtl/mbist_ctrl.sv no longer has the March element, operation or row rules read here")
elements = int(last_element.group(1)) + 1
operations = 2 + 2 * (elements - 2)
short_rows, long_rows = int(rows_rule.group(1)) + 1, int(rows_rule.group(2)) + 1
print(f"mbist map: MBIST_PARALLEL {parallel}, {elements} March elements, {operations} operations an address")

# Read the fail bits, registers and controllers
sequencer = source("mbist_seq")
if not re.search(r"fail\s*<=\s*\{top_fail,\s*slice_fail\};", sequencer):
    fail("rtl/mbist_seq.sv no longer orders the fail bits as {top_fail, slice_fail}")
registers = source("reg_block")
words = {name: int(value, 16) * 4 for name, value in re.findall(r"localparam\s+logic\s+\[13:0\]\s+WORD_(\w+)\s*=\s*14'h([0-9A-Fa-f]+);", registers)}
fail_registers = {}
for name, expression in re.findall(r"WORD_(MBIST_FAIL\d):\s*read_mux\s*=\s*([^;]+);", registers):
    field = re.search(r"mbist_fail\[(\d+):(\d+)\]", expression)
    fail_registers[name] = (int(field.group(2)), int(field.group(1)))
status = re.search(r"WORD_MBIST_STATUS:\s*read_mux\s*=\s*\{\d+'d0,\s*mbist_pass,\s*mbist_done,\s*mbist_running\};", registers)
start = re.search(r"mbist_request\s*<=\s*write && access_word == WORD_MBIST_CTRL && access_wdata\[(\d+)\];", registers)
control_read = re.search(r"WORD_CTRL:\s*read_mux\s*=\s*\{\d+'d0,\s*drained,\s*resolve_en\};", registers)
errors = re.search(r"assign\s+error_set\s*=\s*\{([^}]*)\};", registers)
flags = re.search(r"assign\s+status\s*=\s*\{([^}]*)\};", registers)
if not (errors and flags):
    fail("rtl/reg_block.sv no longer sets ERROR and STATUS in the form read here")
error_bits = [name.strip() for name in reversed(errors.group(1).split(","))]
status_bits = [name.strip() for name in reversed(flags.group(1).split(","))]
if "mbist_refused" not in error_bits or status_bits[:2] != ["ready", "busy"]:
    fail("rtl/reg_block.sv no longer has MBIST_REFUSED in ERROR, or INIT_DONE and BUSY at the foot of STATUS")
refused_bit = error_bits.index("mbist_refused")
if len(fail_registers) != 2 or not (status and start and control_read) or not {"CTRL", "STATUS", "ERROR", "COUNT0", "COUNT3", "MBIST_CTRL", "MBIST_STATUS"} <= set(words):
    fail("rtl/reg_block.sv no longer has the MBIST registers in the form read here")
top_module = source("encap_table")
slice_order = {name: int(index) for name, index in
               re.findall(r"encap_slice\s+(u_slice\d+)\s*\(.*?\.mbist_fail\s*\(slice_mbist_fail_out\[(\d+)\]\)", top_module, re.S)}
if not re.search(r"\.mbist_fail_in\s*\(slice_mbist_fail_out\[slice\]\)", top_module) \
        or not re.search(r"\.mbist_fail\s*\(slice_mbist_fail\[slice\]\)", top_module) \
        or not re.search(r"\.slice_fail\s*\(slice_mbist_fail\)", top_module) or len(slice_order) != package["SLICES"]:
    fail("rtl/encap_table.sv no longer passes each slice's fail bits to the sequencer in the form read here")
slice_controller = controller("encap_slice", package)
top_controller = controller("encap_table", package)
print(f"mbist map: controllers {slice_controller[0]} of {slice_controller[1]} macros in each slice, "
      f"{top_controller[0]} of {top_controller[1]} at the top")

# Read both databases. The session's own database takes the top and a
# second database the slice, and both are kept for the blocks' lifetime.
for path in (arguments.top_db, arguments.slice_db):
    if not os.path.isfile(path):
        fail(f"missing {path}")
print(f"mbist map: reading {arguments.top_db}")
tech = Tech()
design = Design(tech)
design.readDb(arguments.top_db)
top_block = tech.getDB().getChip().getBlock()
print(f"mbist map: reading {arguments.slice_db}")
slice_database = odb.dbDatabase.create()
odb.read_db(slice_database, arguments.slice_db)
slice_block = slice_database.getChip().getBlock()
units = top_block.getDbUnitsPerMicron()

# Compose a macro's orientation with that of its slice
TURNS = {("R0", o): o for o in ("R0", "MX", "MY", "R180")}
TURNS.update({("MY", "R0"): "MY", ("MY", "MY"): "R0", ("MY", "MX"): "R180", ("MY", "R180"): "MX",
              ("MX", "R0"): "MX", ("MX", "MX"): "R0", ("MX", "MY"): "R180", ("MX", "R180"): "MY",
              ("R180", "R0"): "R180", ("R180", "MX"): "MY", ("R180", "MY"): "MX", ("R180", "R180"): "R0"})


def memories(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")),
                  key=lambda inst: inst.getName())


def rtl_path(name):
    return [segment for segment in re.split(r"\.(?![^\[]*\])", name.replace("\\", ""))]


rows = []
slices = sorted((inst for inst in top_block.getInsts() if inst.getMaster().getName() == slice_block.getName()),
                key=lambda inst: inst.getName())
for part, inst in [(slice_inst, macro) for slice_inst in slices for macro in memories(slice_block)] + \
                  [(None, macro) for macro in memories(top_block)]:
    if part is None:
        number = slot("encap_table", rtl_path(inst.getName()), package)
        name, macros, short = top_controller
        controller_name = name
        bit = package["SLICES"] * package["SLICE_MACROS"] + number
        box = inst.getBBox()
        orientation = inst.getOrient()
        level = "top"
        full = inst.getName()
    else:
        number = slot("encap_slice", rtl_path(inst.getName()), package)
        name, macros, short = slice_controller
        if part.getName() not in slice_order:
            fail(f"{part.getName()} is no slice instance of rtl/encap_table.sv")
        controller_name = f"{part.getName()}/{name}"
        bit = slice_order[part.getName()] * package["SLICE_MACROS"] + number
        corners = [odb.Point(inst.getBBox().xMin(), inst.getBBox().yMin()), odb.Point(inst.getBBox().xMax(), inst.getBBox().yMax())]
        for corner in corners:
            part.getTransform().apply(corner)
        box = odb.Rect(min(c.x() for c in corners), min(c.y() for c in corners), max(c.x() for c in corners), max(c.y() for c in corners))
        orientation = TURNS.get((part.getOrient(), inst.getOrient()))
        if orientation is None:
            fail(f"no orientation for {inst.getOrient()} in a slice placed {part.getOrient()}")
        level = f"slice {slice_order[part.getName()]}"
        full = f"{part.getName()}/{inst.getName()}"
    if number >= macros:
        fail(f"{full} takes slot {number} of a controller of {macros} macros")
    rows_of = int(re.search(r"_(\d+)x\d+$", inst.getMaster().getName()).group(1))
    if bool(short >> number & 1) != (rows_of == short_rows):
        fail(f"{full} has {rows_of} rows, but the controller's short mask says otherwise for slot {number}")
    register = next(word for word, (low, high) in fail_registers.items() if low <= bit <= high)
    rows.append({"bit": bit, "register": register, "register_bit": bit - fail_registers[register][0], "level": level,
                 "instance": full, "master": inst.getMaster().getName(), "x": box.xMin() / units, "y": box.yMin() / units,
                 "orientation": orientation, "controller": controller_name, "slot": number,
                 "group": number // parallel, "lane": number % parallel})

# Cross-check the numbering
bits = sorted(row["bit"] for row in rows)
if bits != list(range(package["ALL_MACROS"])):
    fail(f"{len(rows)} macros with fail bits {bits[:4]}..., not one each of 0 to {package['ALL_MACROS'] - 1}")
print(f"mbist map: {len(rows)} macros, fail bits 0 to {bits[-1]}, each once")

# Count the groups and cycles
groups = []
for name, macros, short in (slice_controller, top_controller):
    count = (macros + parallel - 1) // parallel
    for group in range(count):
        members = [slot for slot in range(group * parallel, min(macros, (group + 1) * parallel))]
        rows_tested = short_rows if all(short >> member & 1 for member in members) else long_rows
        groups.append((name, group, members, rows_tested, operations * rows_tested))
slice_cycles = sum(cycles for name, *rest, cycles in groups if name == slice_controller[0])
top_cycles = sum(cycles for name, *rest, cycles in groups if name == top_controller[0])
clears = 2 * package["DESC_ROWS"]
total = max(slice_cycles, top_cycles) + clears
print(f"mbist map: March C- takes {slice_cycles} cycles in a slice, {top_cycles} at the top, {total} with the clears")

# Write the map
lines = [".. Generated by scripts/mbist_map.py from the RTL and the final databases. Do not edit.", ""]
header = ["fail bit", "register, bit", "level", "instance", "master", "x, y (um)", "orient", "controller", "group"]
body = []
for row in sorted(rows, key=lambda row: row["bit"]):
    body.append([str(row["bit"]), f"{row['register']} (0x{words[row['register']]:04X}), {row['register_bit']}", row["level"],
                 f"``{row['instance']}``", row["master"], f"{row['x']:.3f}, {row['y']:.3f}", row["orientation"],
                 f"``{row['controller']}``", f"{row['group']} (lane {row['lane']})"])


def table(header, body):
    widths = [max(len(header[column]), *(len(cells[column]) for cells in body)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    return [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule] + \
        [" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip() for cells in body] + [rule, ""]


lines += table(header, body)
lines += [f"Each controller tests {parallel} macros at a time (``MBIST_PARALLEL``), one group after the other, and every",
          f"group takes {operations} operations an address over the rows of its macros. The top's controller skips the",
          f"upper rows of a group made only of {short_rows}-row macros.", ""]
lines += table(["controller", "group", "slots", "rows", "cycles"],
               [[f"``u_sliceN/{name}``" if name == slice_controller[0] else f"``{name}``", str(group), ", ".join(map(str, members)), str(rows_tested), f"{cycles:,}"]
                for name, group, members, rows_tested, cycles in groups])
sequence = [
    ["1", "write", f"CTRL (0x{words['CTRL']:04X})", "0x00000002", "DRAINED set, RESOLVE_EN clear"],
    ["2", "wait", "", f"{package.get('EVENT_DRAIN_CYCLES', 16)} ``clk`` cycles", "a start sooner after the disable is refused"],
    ["3", "read", f"STATUS (0x{words['STATUS']:04X})", "bit 0 set, bit 1 clear", "INIT_DONE, no command BUSY"],
    ["4", "read", f"COUNT0 to COUNT3 (0x{words['COUNT0']:04X} to 0x{words['COUNT3']:04X})", "0", "no packet in flight"],
    ["5", "write", f"ERROR (0x{words['ERROR']:04X})", f"{1 << refused_bit:#010x}", "clears MBIST_REFUSED"],
    ["6", "write", f"MBIST_CTRL (0x{words['MBIST_CTRL']:04X})", f"{1 << int(start.group(1)):#010x}", "START"],
    ["7", "read", f"ERROR (0x{words['ERROR']:04X})", f"bit {refused_bit} clear", "MBIST_REFUSED, set if the start was refused"],
    ["8", "poll", f"MBIST_STATUS (0x{words['MBIST_STATUS']:04X})", "until bit 1 is set", "DONE, with RUNNING (bit 0) clear"],
    ["9", "read", f"MBIST_STATUS (0x{words['MBIST_STATUS']:04X})", "bit 2", "PASS, no fail bit set"],
    ["10", "read", f"MBIST_FAIL0 (0x{words['MBIST_FAIL0']:04X})", "bit n", f"macro n fails, n = {fail_registers['MBIST_FAIL0'][0]} to {fail_registers['MBIST_FAIL0'][1]}"],
    ["11", "read", f"MBIST_FAIL1 (0x{words['MBIST_FAIL1']:04X})", "bit n - 32",
     f"macro n fails, n = {fail_registers['MBIST_FAIL1'][0]} to {fail_registers['MBIST_FAIL1'][1]}"],
    ["12", "write", f"CTRL (0x{words['CTRL']:04X})", "0x00000003", "resolve again, once the templates are reloaded"],
]
lines += ["The run over all 48 macros is started and read through the register port as follows.", ""]
lines += table(["step", "access", "register", "value", "meaning"], sequence)
lines += [f"From the start to DONE, the run takes at least {total:,} cycles of ``clk``. The slice's controller is the",
          f"slowest at {slice_cycles:,} cycles ({len([g for g in groups if g[0] == slice_controller[0]])} groups of "
          f"{operations} x {long_rows}), against {top_cycles:,} at the top. Each slice then clears its",
          f"{package['DESC_ROWS']} descriptor rows before it reports done, and the top clears the {package['DESC_ROWS']} rows of its master copy",
          f"after every controller has reported, which adds {clears}. The register port's handshake and the",
          "boundary registers between the sequencer and the slices come on top of this figure.", "",
          "An accepted start clears ERROR and RESULT, so step 7 finds MBIST_REFUSED set only when step 6 was refused. If a",
          "register port reset abandons the write of step 6 before its ``reg_ack`` is seen, repeat that write as the first",
          "transfer after the release. The test then starts once, and the repeat is answered when the abandoned write has run.", ""]
os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines))
print(f"mbist map: wrote {arguments.output}")
print("mbist map: PASS, 48 macros mapped once each")
