"""Join the slice's two timing models of one corner into its view.

flow/views.tcl writes two models of the slice at one corner: one with the
data inputs at their slew limit, whose setup arcs are kept, and one with
them at zero slew, whose hold arcs are kept. The clock-to-output and other
delay arcs, and the cell's other attributes, come from the first. Each
kept check arc gets the derate that the session measured for its input and
transition, and every data input and output gets its slew limit, so that
the top keeps to the slews the arcs were taken at.

Any pin, arc or value that can't be read stops the merge with an error.
"""

import argparse
import re
import sys


def fail(message):
    print(f"view merge: FAIL {message}")
    sys.exit(1)


def group_end(text, start):
    """Index after the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces")


def pin_groups(text):
    """Map each pin name to the (start, end) of its group."""
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        pins[match.group(1)] = (match.start(), group_end(text, match.start()))
    return pins


def timing_groups(block):
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", block):
        groups.append(block[match.start():group_end(block, match.start())])
    return groups


def timing_type(group):
    match = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
    return match.group(1) if match else ""


def shift_constraint(group, shifts, name):
    """Add shifts[rise or fall] to the scalar constraint values of a check arc."""
    def shift(match):
        kind = match.group(1)
        value = float(match.group(2))
        extra = shifts[0 if kind == "rise" else 1]
        if extra is None:
            fail(f"{name}: no derate for its {kind} {timing_type(group)} arc")
        return f'{kind}_constraint(scalar) {{\n          values("{value + extra:.5f}");'
    result, count = re.subn(
        r'(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);', shift, group)
    if count == 0 or re.search(r"_constraint\((?!scalar)", group):
        fail(f"{name}: {timing_type(group)} arc is not a scalar constraint")
    return result


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: can't read '{line.strip()}'")
            values = [None if field == "none" else float(field) for field in fields[1:]]
            derates[fields[0]] = values
    if not derates:
        fail(f"{path}: no inputs")
    return derates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--setup", required=True, help="model with the inputs at their slew limit")
    parser.add_argument("--hold", required=True, help="model with the inputs at zero slew")
    parser.add_argument("--derate", required=True, help="derates by input, from flow/views.tcl")
    parser.add_argument("--input-slew-limit", type=float, required=True, help="ps")
    parser.add_argument("--output-slew-limit", type=float, required=True, help="ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    setup_text = open(args.setup).read()
    hold_text = open(args.hold).read()
    derates = read_derates(args.derate)
    setup_pins = pin_groups(setup_text)
    hold_pins = pin_groups(hold_text)
    if set(setup_pins) != set(hold_pins):
        fail("the two models have different pins")

    pieces = []
    last = 0
    inputs = outputs = arcs = 0
    for name, (start, end) in sorted(setup_pins.items(), key=lambda item: item[1][0]):
        block = setup_text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", block)
        if not direction:
            fail(f"{name}: no direction")
        if direction.group(1) == "input" and name in derates:
            setup_shift = derates[name][0:2]
            hold_shift = derates[name][2:4]
            hold_block = hold_text[hold_pins[name][0]:hold_pins[name][1]]
            kept = [group for group in timing_groups(block)
                    if not timing_type(group).startswith(("setup_", "hold_"))]
            checks = [shift_constraint(group, setup_shift, name) for group in timing_groups(block)
                      if timing_type(group).startswith("setup_")]
            checks += [shift_constraint(group, hold_shift, name) for group in timing_groups(hold_block)
                       if timing_type(group).startswith("hold_")]
            arcs += len(checks)
            cut = block.find("timing()")
            head = (block[:cut] if cut >= 0 else block[:block.rfind("}")]).rstrip()
            head += f"\n      max_transition : {args.input_slew_limit:.1f};"
            block = head + "".join("\n      " + group for group in kept + checks) + "\n    }"
            inputs += 1
        elif direction.group(1) == "output":
            block = re.sub(r"(direction\s*:\s*output\s*;)",
                           lambda match: f"{match.group(1)}\n      max_transition : {args.output_slew_limit:.1f};",
                           block, count=1)
            outputs += 1
        pieces.append(setup_text[last:start])
        pieces.append(block)
        last = end
    pieces.append(setup_text[last:])

    missing = sorted(set(derates) - set(setup_pins))
    if missing:
        fail(f"derates for pins the model lacks: {', '.join(missing[:5])}")
    if inputs == 0 or outputs == 0:
        fail(f"{inputs} inputs and {outputs} outputs merged")
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"view merge: {inputs} inputs with {arcs} check arcs and {outputs} outputs, wrote {args.output}")


if __name__ == "__main__":
    main()
