#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="list every hand-off view with its level, kind, corner, mode and commit")
parser.add_argument("--folder", required=True, help="hand-off folder, one subfolder a level")
parser.add_argument("--record", required=True, help="lines of 'file commit clean|dirty', one a file written")
parser.add_argument("--source", action="append", required=True, help="LEVEL=FINAL_DATABASE")
parser.add_argument("--output", required=True)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

RULES = "rcx_patterns.rules"
NOTES = {
    "gds": "copy of the flow's final GDS",
    "lef": "write_abstract_lef -bloat_occupied_layers on the final database",
    "netlist": "write_verilog on the final database without fillers, decaps and taps (LEF classes CORE SPACER and CORE WELLTAP)",
    "spef": f"one extraction, because the kit has one set of rules ({RULES}, one model), serves ss, tt and ff",
    "liberty": "write_timing_model with the extracted wires and propagated clocks, "
               "from the mbist and io constraints without driving cells, case analysis or derates; "
               "the late model at ss and tt, the early one at ff",
    "liberty early": "the corner's model with each clock-to-output arc at the output's earliest arrival, for hold (read_liberty -min)",
    "liberty late": "the corner's model with each clock-to-output arc at the output's latest arrival, for setup (read_liberty -max)",
    "sdc": "the mode's constraints joined with the drive and io constraints, which take the mean clock arrival from /opt/signoff/sdc.tcl",
}


def fail(message):
    print(f"manifest: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(level, name):
    """Kind, corner and mode of a view from its file name."""
    stem = name[len(level):] if name.startswith(level) else None
    if stem is None:
        fail(f"{name} does not start with {level}")
    patterns = [
        (r"\.gds$", "gds", "", ""),
        (r"\.lef$", "lef", "", ""),
        (r"\.v$", "netlist", "", ""),
        (r"\.spef$", "spef", "ss tt ff", ""),
        (r"_(ss|tt|ff)\.lib$", "liberty", None, ""),
        (r"_(ss|tt|ff)_early\.lib$", "liberty early", None, ""),
        (r"_(ss|tt|ff)_late\.lib$", "liberty late", None, ""),
        (r"_(func|shift|mbist)\.sdc$", "sdc", "", None),
    ]
    for pattern, kind, corner, mode in patterns:
        match = re.match(pattern, stem)
        if match:
            return kind, corner if corner is not None else match.group(1), mode if mode is not None else match.group(1)
    fail(f"no kind for {name}")


# Read the commit of each file when it was last written
built = {}
if not os.path.isfile(arguments.record):
    fail(f"missing {arguments.record}")
with open(arguments.record) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{40}", fields[1]) or fields[2] not in ("clean", "dirty"):
            fail(f"{arguments.record}:{number}: cannot read '{line.strip()}'")
        built[os.path.normpath(fields[0])] = (fields[1], fields[2])

# Read the final database of each level, with the hash that its views were built from
sources = {}
for entry in arguments.source:
    level, path = entry.split("=", 1)
    stamp = os.path.join(arguments.folder, level, "inputs.stamp")
    if not os.path.isfile(stamp):
        fail(f"missing {stamp}")
    hashes = dict(reversed(line.split()) for line in open(stamp) if line.strip())
    if path not in hashes:
        fail(f"{stamp} has no hash of {path}")
    sources[level] = f"{path} {hashes[path][:16]}"

# Describe each view
rows = []
for path in arguments.files:
    path = os.path.normpath(path)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    level = os.path.basename(os.path.dirname(path))
    if level not in sources:
        fail(f"{path} is in no level's folder")
    if path not in built:
        fail(f"{path} has no record of the commit it was built from")
    kind, corner, mode = classify(level, os.path.basename(path))
    commit, tree = built[path]
    print(f"manifest: {level} {kind} {corner or mode or '-'} {path}")
    rows.append({
        "level": level,
        "kind": kind,
        "corner": corner,
        "mode": mode,
        "file": os.path.relpath(path, arguments.folder),
        "bytes": os.path.getsize(path),
        "sha256": sha256(path),
        "commit": commit,
        "work_tree": tree,
        "source": sources[level],
        "note": NOTES[kind],
    })

with open(arguments.output + ".tmp", "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
os.replace(arguments.output + ".tmp", arguments.output)
dirty = sum(row["work_tree"] == "dirty" for row in rows)
print(f"manifest: {len(rows)} files in {arguments.output}, {dirty} built from a dirty work tree")
