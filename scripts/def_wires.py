#!/usr/bin/env python3
# Routed length by layer of DEF nets

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="print each matching net's routed length by layer and its non-default rule")
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("pattern", help="regular expression on net names")
arguments = parser.parse_args()
pattern = re.compile(arguments.pattern)

# read the NETS section
units = None
nets = collections.OrderedDict()
current = None
inside = False
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
try:
    handle = open(arguments.def_file)
except OSError as error:
    sys.exit(f"def_wires: FAIL can't read {arguments.def_file}: {error}")
with handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            current = name if pattern.search(name) else None
            if current:
                nets[current] = {"rule": None, "length": collections.Counter()}
        if current is None:
            continue
        rule = re.search(r"NONDEFAULTRULE (\S+)", text)
        if rule:
            nets[current]["rule"] = rule.group(1)
        segment = re.match(r"(?:\+ ROUTED|NEW) (M\d+)\s+(?:TAPER\s+)?(?:\d+\s+)?(.*)", text)
        if segment:
            layer = segment.group(1)
            points = point.findall(segment.group(2))
            if len(points) >= 2:
                x0, y0 = int(points[0][0]), int(points[0][1])
                x1 = x0 if points[1][0] == "*" else int(points[1][0])
                y1 = y0 if points[1][1] == "*" else int(points[1][1])
                nets[current]["length"][layer] += abs(x1 - x0) + abs(y1 - y0)

if units is None:
    sys.exit("def_wires: FAIL no UNITS line")
if not nets:
    sys.exit(f"def_wires: FAIL no net matches {arguments.pattern}")

# report
for name, net in nets.items():
    total = sum(net["length"].values()) / units
    layers = " ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(net["length"].items()))
    print(f"{name:28s} rule {net['rule'] or 'default':12s} total {total:7.1f} um  {layers}")
