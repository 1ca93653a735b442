#!/usr/bin/env python3
# Netlist cell count

import collections
import re
import sys

counts = collections.Counter()
pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[match.group(1)] += 1

total = sum(counts.values())
macros = sum(n for cell, n in counts.items() if cell.startswith("fakeram"))
flops = sum(n for cell, n in counts.items() if re.match(r"(S?DFF|SDF|ASYNC_DFF|DFFASR)", cell))
gates = sum(n for cell, n in counts.items() if cell.startswith("ICG"))
ties = sum(n for cell, n in counts.items() if cell.startswith("TIE"))
vt = collections.Counter()
for cell, n in counts.items():
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if match:
        vt[match.group(1)] += n
print(f"cells {total}")
print(f"macros {macros}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"ties {ties}")
for flavour in ("L", "R", "SL"):
    share = 100.0 * vt[flavour] / max(1, total - macros)
    print(f"vt_{flavour} {vt[flavour]} ({share:.1f}%)")
