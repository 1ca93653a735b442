# Bad chain file for the floorplan check

import sys

source, target = sys.argv[1], sys.argv[2]

# swap the instances of the first two entries of chain 0
with open(source) as handle:
    lines = handle.read().splitlines()
entries = [index for index, line in enumerate(lines) if line.startswith("0 ")]
if len(entries) < 2:
    sys.exit(f"swap_chain: {source} has fewer than two entries in chain 0")
first, second = entries[0], entries[1]
first_fields = lines[first].split(" ", 2)
second_fields = lines[second].split(" ", 2)
lines[first] = " ".join(first_fields[:2] + second_fields[2:])
lines[second] = " ".join(second_fields[:2] + first_fields[2:])

with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"swap_chain: swapped {first_fields[2]} and {second_fields[2]} in {target}")
