#!/usr/bin/env python3
# Slice pin slack from the views against flat timing

import argparse
import sys

parser = argparse.ArgumentParser(description="compare the slack through each slice pin, top with the slice views against flat timing")
parser.add_argument("view", help="report of the top with the slice views")
parser.add_argument("flat", help="report of both levels linked")
parser.add_argument("--limit", type=float, default=10.0, help="largest difference allowed, ps")
parser.add_argument("--label", default="", help="mode and corner for the summary")
arguments = parser.parse_args()


def fail(message):
    print(f"boundary: FAIL {message}")
    sys.exit(1)


# read one report: pin -> (setup, hold)
def read(path):
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line")
            pin, _, setup, hold = fields
            found[pin] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    if not found:
        fail(f"{path} has no pins")
    return found


view = read(arguments.view)
flat = read(arguments.flat)
if set(view) != set(flat):
    fail(f"the reports list different pins ({len(set(view) ^ set(flat))} differ)")

# pins that neither session times, such as those on port paths alone
untimed = [pin for pin in view if view[pin] == (None, None) and flat[pin] == (None, None)]
print(f"boundary: {arguments.label} {len(view) - len(untimed)} of {len(view)} pins timed, "
      f"{len(untimed)} with no path in either session")

# compare setup and hold slack where both sessions time the pin
worst = {}
for check, index in (("setup", 0), ("hold", 1)):
    differences = []
    one_sided = []
    for pin in sorted(view):
        a, b = view[pin][index], flat[pin][index]
        if a is None and b is None:
            continue
        if a is None or b is None:
            one_sided.append(f"{pin} ({'flat' if a is None else 'views'})")
            continue
        differences.append((b - a, pin, a, b))
    if one_sided:
        print(f"boundary: {arguments.label} {check} timed in one session only at {len(one_sided)} pins, "
              f"first {', '.join(one_sided[:4])}")
    if not differences:
        fail(f"no pin has {check} slack in both sessions")
    differences.sort()
    low, high = differences[0], differences[-1]
    worst[check] = max(abs(low[0]), abs(high[0]))
    mean = sum(item[0] for item in differences) / len(differences)
    print(f"boundary: {arguments.label} {check} flat minus view over {len(differences)} pins: "
          f"mean {mean:+.1f} ps, from {low[0]:+.1f} ({low[1]}) to {high[0]:+.1f} ps ({high[1]})")

if max(worst.values()) > arguments.limit:
    print(f"boundary: {arguments.label} MISS views differ from flat timing by up to {max(worst.values()):.1f} ps, limit {arguments.limit:.1f}")
    sys.exit(1)
print(f"boundary: {arguments.label} PASS within {arguments.limit:.1f} ps")
