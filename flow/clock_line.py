"""Clock buffer line summary"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
UNIT_WIDTH_UM = 0.032


class CaseError(Exception):
    pass


def parse_case(name):
    fields = name.split("_")
    if len(fields) != 5:
        raise CaseError(f"{name}: case name is not BUFFER_VT_SPACING_LAYER_WIDTH")
    buffer, vt, spacing, layer, width = fields
    return {
        "name": name,
        "buffer": f"{buffer}_ASAP7_75t_{vt}",
        "spacing": int(spacing),
        "layer": layer,
        "width": int(width),
    }


def read_timing(path):
    if not path.exists():
        raise CaseError(f"{path}: missing")
    result = {"stages": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "corner":
            result["corner"] = fields[1]
        elif fields[0] == "length_um":
            result["length_um"] = float(fields[1])
        elif fields[0] == "stage" and len(fields) == 9:
            result["stages"].append({
                "stage": int(fields[1]),
                "edge": fields[2],
                "cell_ps": float(fields[4]),
                "wire_ps": float(fields[6]),
                "slew_ps": float(fields[8]),
            })
        elif fields[0] == "total" and len(fields) == 8:
            edge = fields[1]
            result[edge] = {
                "total_ps": float(fields[3]),
                "per_100um_ps": float(fields[5]),
                "last_slew_ps": float(fields[7]),
            }
        else:
            raise CaseError(f"{path}: unparsed line: {line}")
    for key in ("length_um", "rise", "fall"):
        if key not in result:
            raise CaseError(f"{path}: no {key} line")
    if not result["stages"]:
        raise CaseError(f"{path}: no stage lines")
    return result


def read_wires(path, stages):
    """Length by layer and width of every measured net, and the DRC count."""
    if not path.exists():
        raise CaseError(f"{path}: missing")
    violations = None
    nets = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "violations":
            violations = int(fields[1])
        elif fields[0] == "wire" and len(fields) == 5:
            net, layer, width, length = fields[1], fields[2], float(fields[3]), float(fields[4])
            nets.setdefault(net, []).append((layer, width, length))
        else:
            raise CaseError(f"{path}: unparsed line: {line}")
    if violations is None:
        raise CaseError(f"{path}: no violation count")
    measured = [f"line_{stage}" for stage in range(2, stages)]
    for net in measured:
        if net not in nets:
            raise CaseError(f"{path}: measured net {net} has no wire")
    return violations, {net: nets[net] for net in measured}


def read_spef(path, nets):
    """Total resistance (ohm) and capacitance (fF) of each named net."""
    if not path.exists():
        raise CaseError(f"{path}: missing")
    text = path.read_text()
    if not re.search(r"^\*R_UNIT 1 OHM$", text, re.M) or not re.search(r"^\*C_UNIT 1 PF$", text, re.M):
        raise CaseError(f"{path}: units other than ohm and pF")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    result = {}
    for block in re.findall(r"^\*D_NET .*?^\*END$", text, re.M | re.S):
        header = block.splitlines()[0].split()
        net = names.get(header[1].lstrip("*"), header[1])
        if net not in nets:
            continue
        resistance = 0.0
        section = re.search(r"^\*RES$(.*?)^\*END$", block, re.M | re.S)
        if section:
            for line in section.group(1).strip().splitlines():
                resistance += float(line.split()[3])
        result[net] = (resistance, float(header[2]) * 1000.0)
    for net in nets:
        if net not in result:
            raise CaseError(f"{path}: no parasitics for {net}")
    return result


def summarize_case(directory, stages):
    case = parse_case(directory.name)
    violations, nets = read_wires(directory / "wires.txt", stages)
    intended_width = round(case["width"] * UNIT_WIDTH_UM, 3)
    total = sum(length for segments in nets.values() for _, _, length in segments)
    on_layer = sum(length for segments in nets.values()
                   for layer, width, length in segments
                   if layer == case["layer"] and abs(width - intended_width) < 1e-4)
    wrong_width = sum(length for segments in nets.values()
                      for layer, width, length in segments
                      if layer == case["layer"] and abs(width - intended_width) >= 1e-4)
    case["violations"] = violations
    case["on_layer_pct"] = 100.0 * on_layer / total
    case["wrong_width_um"] = wrong_width
    case["layers"] = {}
    for segments in nets.values():
        for layer, width, length in segments:
            key = f"{layer} {width:.3f}"
            case["layers"][key] = case["layers"].get(key, 0.0) + length
    parasitics = read_spef(directory / "clock_line.spef", list(nets))
    case["ohm_per_um"] = sum(r for r, _ in parasitics.values()) / on_layer
    case["ff_per_um"] = sum(c for _, c in parasitics.values()) / on_layer
    for corner in CORNERS:
        case[corner] = read_timing(directory / f"timing_{corner}.txt")
    return case


def table(cases):
    lines = ["Rise and fall in ps per 100 um from stage 1 to the last stage's input, "
             "slew as the largest stage input slew in ps, R and C of the measured nets "
             "per um of wire on the run's layer."]
    header = ("case", "SS rise", "SS fall", "SS slew", "FF rise", "FF fall", "FF slew",
              "on layer", "ohm/um", "fF/um", "DRC")
    lines.append("{:<22} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8} {:>9} {:>7} {:>6} {:>4}".format(*header))
    for case in cases:
        ss, ff = case["SS"], case["FF"]
        ss_slew = max(stage["slew_ps"] for stage in ss["stages"])
        ff_slew = max(stage["slew_ps"] for stage in ff["stages"])
        lines.append(
            f"{case['name']:<22} {ss['rise']['per_100um_ps']:>8.2f} {ss['fall']['per_100um_ps']:>8.2f} "
            f"{ss_slew:>8.1f} {ff['rise']['per_100um_ps']:>8.2f} {ff['fall']['per_100um_ps']:>8.2f} "
            f"{ff_slew:>8.1f} {case['on_layer_pct']:>8.1f}% {case['ohm_per_um']:>7.2f} "
            f"{case['ff_per_um']:>6.3f} {case['violations']:>4}")
    return "\n".join(lines)


def best(cases):
    """Fastest horizontal case at SS on its rise, the narrower rule on a tie."""
    horizontal = [case for case in cases if case["layer"] == "M6"]
    if not horizontal:
        raise CaseError("no horizontal case to choose from")
    fastest = min(case["SS"]["rise"]["per_100um_ps"] for case in horizontal)
    close = [case for case in horizontal if case["SS"]["rise"]["per_100um_ps"] < fastest + 0.05]
    return min(close, key=lambda case: (case["width"], case["SS"]["rise"]["per_100um_ps"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("summary", "best"))
    parser.add_argument("directory", type=Path)
    parser.add_argument("--stages", type=int, required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    arguments = parser.parse_args()

    # Read every case and collect the failures
    cases, failures = [], []
    for name in arguments.cases:
        try:
            cases.append(summarize_case(arguments.directory / name, arguments.stages))
        except (CaseError, OSError, ValueError, IndexError) as error:
            failures.append((name, str(error)))

    # Choose the trunk setting for the vertical runs
    if arguments.command == "best":
        for name, failure in failures:
            print(f"clock_line: FAIL {name}: {failure}", file=sys.stderr)
        if not cases:
            print("clock_line: FAIL no horizontal case to choose from", file=sys.stderr)
            return 1
        choice = best(cases)
        print(f"{choice['spacing']} {choice['width']}")
        return 1 if failures else 0

    # Print the table and the layer check
    print(table(cases))
    print()
    for case in cases:
        layers = ", ".join(f"{key} um {length:.1f}" for key, length in sorted(case["layers"].items()))
        print(f"{case['name']}: {layers}")
    for case in cases:
        if case["violations"] or case["on_layer_pct"] < 95.0 or case["wrong_width_um"] > 0:
            failures.append((case["name"], f"{case['violations']} violations, "
                             f"{case['on_layer_pct']:.1f}% on {case['layer']} at the rule's width, "
                             f"{case['wrong_width_um']:.1f} um on {case['layer']} at another width"))
    if cases:
        choice = best(cases)
        print()
        print(f"clock_line: fastest at SS {choice['name']}, "
              f"{choice['SS']['rise']['per_100um_ps']:.2f} ps per 100 um at SS, "
              f"{choice['FF']['rise']['per_100um_ps']:.2f} at FF")
    for name, failure in failures:
        print(f"clock_line: FAIL {name}: {failure}")
    failed = {name for name, _ in failures}
    print(f"clock_line: {len(arguments.cases) - len(failed)} passed, {len(failed)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
