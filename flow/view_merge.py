"""Join the slice's timing models of one corner into its view.

flow/views.tcl writes one model of the slice for each data input slew of
a list, and the derate of each input's check arcs at each slew. The
view takes its delay arcs and its other attributes from the model of the
last slew, and turns each input's scalar setup and hold arcs into tables
indexed by the input's slew, with the derate added at each point. Every
data input and output gets its slew limit, so that the top keeps to the
slews the tables cover. With --output-arcs min, each output's
clock-to-output arcs move from its latest arrival, which the model gives,
to its earliest, for the view that decides hold.

Any pin, arc or value that can't be read stops the merge with an error.
"""

import argparse
import re
import sys

TEMPLATE = "view_check_slew"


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


def attribute(group, name):
    match = re.search(name + r'\s*:\s*"?([\w\[\]]+)"?\s*;', group)
    return match.group(1) if match else ""


def check_key(group):
    return (attribute(group, "related_pin"), attribute(group, "timing_type"))


def scalars(group, name):
    """The rise and fall scalar constraint values of a check arc."""
    values = {}
    for kind in ("rise", "fall"):
        match = re.search(kind + r'_constraint\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);\s*\}', group)
        if match:
            values[kind] = float(match.group(1))
    if not values or re.search(r"_constraint\((?!scalar)", group):
        fail(f"{name}: {check_key(group)[1]} arc is not a scalar constraint")
    return values


def read_derates(path, slews):
    derates = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path}: can't read '{line.strip()}'")
            values = [None if field == "none" else float(field) for field in fields[2:]]
            derates.setdefault(fields[0], {})[float(fields[1])] = values
    if not derates:
        fail(f"{path}: no inputs")
    for name, by_slew in derates.items():
        if sorted(by_slew) != sorted(slews):
            fail(f"{path}: {name} has slews {sorted(by_slew)}, not {sorted(slews)}")
    return derates


def read_arrivals(path):
    """Earliest less latest arrival at each output, by transition, ps."""
    shifts = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: can't read '{line.strip()}'")
            if "none" in fields[1:]:
                shifts[fields[0]] = None
                continue
            rise_max, rise_min, fall_max, fall_min = (float(field) for field in fields[1:])
            if rise_min > rise_max or fall_min > fall_max:
                fail(f"{path}: {fields[0]} has an earliest arrival after its latest")
            shifts[fields[0]] = {"rise": rise_min - rise_max, "fall": fall_min - fall_max}
    if not shifts:
        fail(f"{path}: no outputs")
    return shifts


def shift_delays(block, shift, name):
    """Add shift[rise or fall] to every value of the cell_rise and cell_fall tables."""
    def move(match):
        kind = match.group(1)
        values = match.group(3)
        moved = ",".join(f"{float(value) + shift[kind]:.5f}" for value in values.split(","))
        return f'{match.group(0)[:match.start(3) - match.start(0)]}{moved}")'
    result, count = re.subn(r'cell_(rise|fall)\((\w+)\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)',
                            move, block)
    if count == 0:
        fail(f"{name}: no clock-to-output tables to move")
    return result


def table_group(group, tables, slews):
    """The check arc with its scalar constraints replaced by slew tables."""
    head = re.split(r"\s*(rise|fall)_constraint\(scalar\)", group, maxsplit=1)[0]
    index = ", ".join(f"{slew:.1f}" for slew in slews)
    body = ""
    for kind in ("rise", "fall"):
        if kind in tables:
            values = ", ".join(f"{value:.5f}" for value in tables[kind])
            body += (f"\n        {kind}_constraint({TEMPLATE}) {{\n"
                     f'          index_1("{index}");\n'
                     f'          values("{values}");\n'
                     f"        }}")
    return head + body + "\n      }"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", action="append", required=True,
                        help="SLEW=PATH, the model written with the data inputs at SLEW ps")
    parser.add_argument("--derate", required=True, help="derates by input and slew, from flow/views.tcl")
    parser.add_argument("--input-slew-limit", type=float, required=True, help="ps")
    parser.add_argument("--output-slew-limit", type=float, required=True, help="ps")
    parser.add_argument("--arrivals", help="arrivals by output, from flow/views.tcl")
    parser.add_argument("--output-arcs", choices=("max", "min"), default="max",
                        help="latest arrival as the model gives it, or the earliest")
    parser.add_argument("--library-name", help="name of the view's library, in place of the model's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.output_arcs == "min" and not args.arrivals:
        fail("--output-arcs min needs --arrivals")
    shifts = read_arrivals(args.arrivals) if args.output_arcs == "min" else {}

    models = []
    for item in args.model:
        slew, _, path = item.partition("=")
        try:
            models.append((float(slew), open(path).read()))
        except (ValueError, OSError) as error:
            fail(f"can't read model {item}: {error}")
    models.sort()
    slews = [slew for slew, _ in models]
    if len(set(slews)) != len(slews) or len(slews) < 2:
        fail(f"need two or more distinct slews, got {slews}")
    if slews[-1] < args.input_slew_limit:
        fail(f"the slews {slews} end below the input limit {args.input_slew_limit}")
    derates = read_derates(args.derate, slews)
    base = models[-1][1]
    groups = [pin_groups(text) for _, text in models]
    for pins in groups[:-1]:
        if set(pins) != set(groups[-1]):
            fail("the models have different pins")

    pieces = []
    last = 0
    inputs = outputs = arcs = moved = 0
    for name, (start, end) in sorted(groups[-1].items(), key=lambda item: item[1][0]):
        block = base[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", block)
        if not direction:
            fail(f"{name}: no direction")
        if direction.group(1) == "input" and name in derates:
            kept = []
            checks = []
            for group in timing_groups(block):
                key = check_key(group)
                if not key[1].startswith(("setup_", "hold_")):
                    kept.append(group)
                    continue
                column = 0 if key[1].startswith("setup_") else 2
                tables = {}
                for (slew, text), pins in zip(models, groups):
                    other = text[pins[name][0]:pins[name][1]]
                    match = [g for g in timing_groups(other) if check_key(g) == key]
                    if len(match) != 1:
                        fail(f"{name}: {len(match)} {key[1]} arcs at {slew} ps")
                    values = scalars(match[0], name)
                    for kind, value in values.items():
                        derate = derates[name][slew][column + (0 if kind == "rise" else 1)]
                        if derate is None:
                            fail(f"{name}: no derate for its {kind} {key[1]} arc at {slew} ps")
                        tables.setdefault(kind, []).append(value + derate)
                for kind, values in tables.items():
                    if len(values) != len(slews):
                        fail(f"{name}: {kind} {key[1]} arc missing at some slews")
                checks.append(table_group(group, tables, slews))
            arcs += len(checks)
            cut = block.find("timing()")
            head = (block[:cut] if cut >= 0 else block[:block.rfind("}")]).rstrip()
            head += f"\n      max_transition : {args.input_slew_limit:.1f};"
            block = head + "".join("\n      " + group for group in kept + checks) + "\n    }"
            inputs += 1
        elif direction.group(1) == "output":
            if args.output_arcs == "min":
                if name not in shifts:
                    fail(f"{name}: no arrivals")
                if shifts[name] is not None:
                    block = shift_delays(block, shifts[name], name)
                    moved += 1
            block = re.sub(r"(direction\s*:\s*output\s*;)",
                           lambda match: f"{match.group(1)}\n      max_transition : {args.output_slew_limit:.1f};",
                           block, count=1)
            outputs += 1
        pieces.append(base[last:start])
        pieces.append(block)
        last = end
    pieces.append(base[last:])
    text = "".join(pieces)

    # The constraint template goes ahead of the first template
    template = (f"lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f'    index_1("{", ".join(f"{slew:.1f}" for slew in slews)}");\n'
                f"  }}\n  ")
    first = text.find("lu_table_template(")
    if first < 0:
        fail("no lu_table_template in the model")
    text = text[:first] + template + text[first:]

    if args.library_name:
        text, count = re.subn(r"^library\s*\(\s*\w+\s*\)", f"library ({args.library_name})", text, count=1)
        if count != 1:
            fail("no library name in the model")

    missing = sorted(set(derates) - set(groups[-1]))
    if missing:
        fail(f"derates for pins the model lacks: {', '.join(missing[:5])}")
    if inputs == 0 or outputs == 0 or arcs == 0:
        fail(f"{inputs} inputs, {arcs} check arcs and {outputs} outputs merged")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"view merge: {inputs} inputs with {arcs} check arcs over slews {slews} ps "
          f"and {outputs} outputs, {moved} moved to their earliest arrival, wrote {args.output}")


if __name__ == "__main__":
    main()
