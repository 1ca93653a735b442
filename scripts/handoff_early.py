#!/usr/bin/env python3
"""Write the early timing model of a level from its late one.

scripts/handoff_liberty.tcl writes the late model of one corner, whose
clock-to-output arcs are each output's latest arrival, and the latest and
earliest arrival at each output from each clock. The early model moves
every clock-to-output arc (rising_edge or falling_edge) of an output by
the earliest less the latest arrival from its related clock, for each
transition; the other arcs keep their values. With --single, the corner's
single model, the late one or the early one, is written too under the
corner's own library name.

Any pin, arc or value that can't be read stops the script with an error.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from view_merge import group_end, pin_groups, timing_groups  # noqa: E402


def fail(message):
    print(f"handoff early: FAIL {message}")
    sys.exit(1)


def read_arrivals(path):
    """(output, clock, transition) -> earliest less latest arrival, ps."""
    shifts = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("rise", "fall"):
                fail(f"{path}:{number}: can't read '{line.strip()}'")
            try:
                latest, earliest = float(fields[3]), float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: can't read '{line.strip()}'")
            if earliest > latest:
                fail(f"{path}:{number}: {fields[0]} has an earliest arrival after its latest")
            shifts[(fields[0], fields[1], fields[2])] = earliest - latest
    if not shifts:
        fail(f"{path}: no outputs")
    return shifts


def shift_values(group, shift, what):
    """Add shift to every value of the values() of group."""
    def move(match):
        text = re.sub(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?",
                      lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(1))
        return f"values({text})"
    result, count = re.subn(r"values\(([^)]*)\)", move, group)
    if count != 1:
        fail(f"{what}: {count} value lists")
    return result


def move_arc(timing, shifts, name):
    """The clock-to-output timing group moved to the earliest arrival."""
    related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', timing)
    if not related:
        fail(f"{name}: a clock-to-output arc without related_pin")
    clock = related.group(1)
    pieces = []
    last = 0
    moved = 0
    for match in re.finditer(r"cell_(rise|fall)\(\w+\)\s*\{", timing):
        if match.start() < last:
            continue
        end = group_end(timing, match.start())
        key = (name, clock, match.group(1))
        if key not in shifts:
            fail(f"{name}: no arrivals from {clock} for its {match.group(1)} arc")
        pieces.append(timing[last:match.start()])
        pieces.append(shift_values(timing[match.start():end], shifts[key], f"{name} cell_{match.group(1)}"))
        last = end
        moved += 1
    if moved == 0:
        fail(f"{name}: no delay table in a clock-to-output arc")
    pieces.append(timing[last:])
    return "".join(pieces)


def rename(text, library):
    text, count = re.subn(r"^library\s*\(\s*\w+\s*\)", f"library ({library})", text, count=1)
    if count != 1:
        fail("no library name in the model")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--late", required=True, help="late model from scripts/handoff_liberty.tcl")
    parser.add_argument("--arrivals", required=True, help="arrivals by output and clock")
    parser.add_argument("--early", required=True, help="early model to write")
    parser.add_argument("--library", required=True, help="the corner's library name; _early is appended for the early model")
    parser.add_argument("--single", help="the corner's single model to write")
    parser.add_argument("--single-side", choices=("late", "early"), default="late")
    args = parser.parse_args()

    try:
        late = open(args.late).read()
    except OSError as error:
        fail(f"can't read {args.late}: {error}")
    shifts = read_arrivals(args.arrivals)

    pieces = []
    last = 0
    outputs = arcs = 0
    used = set()
    for name, (start, end) in sorted(pin_groups(late).items(), key=lambda item: item[1][0]):
        block = late[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", block)
        if not direction:
            fail(f"{name}: no direction")
        if direction.group(1) != "output":
            continue
        moved_block = block
        for timing in timing_groups(block):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if not kind:
                fail(f"{name}: an arc without timing_type")
            if kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            moved_block = moved_block.replace(timing, move_arc(timing, shifts, name), 1)
            clock = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', timing).group(1)
            used.update(key for key in shifts if key[0] == name and key[1] == clock)
            arcs += 1
        pieces.append(late[last:start])
        pieces.append(moved_block)
        last = end
        outputs += 1
    pieces.append(late[last:])
    if outputs == 0 or arcs == 0:
        fail(f"{outputs} outputs and {arcs} clock-to-output arcs in {args.late}")
    early = rename("".join(pieces), args.library + "_early")
    with open(args.early, "w") as handle:
        handle.write(early)
    unused = sorted(set(shifts) - used)
    print(f"handoff early: {arcs} clock-to-output arcs of {outputs} outputs moved, "
          f"{len(unused)} arrivals without an arc, wrote {args.early}")
    if args.single:
        with open(args.single, "w") as handle:
            handle.write(rename(early if args.single_side == "early" else late, args.library))
        print(f"handoff early: wrote {args.single} from the {args.single_side} model")


if __name__ == "__main__":
    main()
