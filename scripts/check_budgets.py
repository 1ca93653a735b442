#!/usr/bin/env python3
# Port budgets against the sign-off configuration

import argparse
import fnmatch
import os
import re
import sys
import tkinter
import tomllib

parser = argparse.ArgumentParser(description="hold each level's SDC port delays to its sign-off configuration and tabulate them")
parser.add_argument("--level", action="append", required=True, metavar="CONFIG=NETLIST",
                    help="sign-off configuration of a level and a netlist that gives its ports")
parser.add_argument("--table", help="reStructuredText table of the budgets to write")
arguments = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

SIGNOFF_SDC = "/opt/signoff/sdc.tcl"
TOLERANCE_PS = 1e-6


def fail(message):
    print(f"budgets: FAIL {message}")
    sys.exit(1)


def netlist_ports(path, module):
    """Port bits of a module header, with their directions."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    text = open(path).read()
    match = re.search(rf"^module {module} \((.*?)\);(.*?)^\s*(?:wire\b|\w+\s+\S+\s*\(|endmodule)", text, re.M | re.S)
    if not match:
        fail(f"no module {module} in {path}")
    names = re.findall(r"\w+", match.group(1))
    ports = {}
    buses = {}
    declared = 0
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", match.group(2), re.M):
        declared += 1
        if msb == "":
            ports[name] = direction
            continue
        low, high = sorted((int(msb), int(lsb)))
        buses[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        for bit in buses[name]:
            ports[bit] = direction
    if declared != len(names):
        fail(f"{declared} of the {len(names)} ports of {module} declared in a form read here, in {path}")
    return ports, buses


def sdc_match(pattern, name):
    """SDC pattern match, in which only * and ? are wild."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


class Constraints:
    """Read one mode's SDC files in a Tcl interpreter whose SDC commands only record."""

    def __init__(self, ports, buses):
        self.ports = ports
        self.buses = buses
        self.collections = {}
        self.clocks = {}
        self.clock_ports = set()
        self.delays = {}
        self.bounds = []
        self.driver = {}
        self.load = {}
        self.reason = ""
        self.tcl = tkinter.Tcl()

        # Make an unknown command an error, never a shell command.
        self.tcl.eval("rename unknown {}")
        self.tcl.eval("proc unknown {args} {error \"unknown command: [lindex $args 0]\"}")
        commands = {
            "get_ports": self.get_ports,
            "all_inputs": lambda *words: self.collection("all inputs", [p for p, d in self.ports.items() if d == "input"]),
            "all_outputs": lambda *words: self.collection("all outputs", [p for p, d in self.ports.items() if d == "output"]),
            "create_clock": self.create_clock,
            "get_clocks": lambda *words: f"clock:{words[-1]}",
            "get_property": self.get_property,
            "at_mean_arrival": lambda clock: f"-clock {clock}",
            "set_input_delay": lambda *words: self.set_delay("input", words),
            "set_output_delay": lambda *words: self.set_delay("output", words),
            "set_max_delay": self.set_max_delay,
            "set_driving_cell": self.set_driving_cell,
            "set_load": self.set_load,
            "get_lib_cells": lambda *words: "lib_cells",
        }
        for name, function in commands.items():
            self.tcl.createcommand(name, self.guard(name, function))
        for name in ("set_clock_uncertainty", "set_case_analysis", "set_timing_derate", "set_false_path"):
            self.tcl.createcommand(name, lambda *words: "")
        self.tcl.createcommand("source", self.guard("source", self.source))

    def guard(self, name, function):
        """Keep the reason of a failure inside a recording command, which
        tkinter drops on its way back through Tcl."""
        def guarded(*words):
            try:
                return function(*words)
            except tkinter.TclError as error:
                self.reason = str(error)
                raise
            except Exception as error:
                self.reason = f"{name} {' '.join(words)}: {type(error).__name__} {error}"
                raise tkinter.TclError(self.reason)
        return guarded

    def read(self, path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
        try:
            self.tcl.call("uplevel", "#0", open(path).read())
        except tkinter.TclError as error:
            fail(f"{path}: cannot read: {str(error) or self.reason}")

    def source(self, path):
        # The sign-off SDC procedure only measures the clock arrival, which
        # at_mean_arrival stands in for here.
        if path != SIGNOFF_SDC:
            raise tkinter.TclError(f"source of {path}")
        return ""

    def collection(self, label, names):
        key = f"ports:{len(self.collections)}"
        self.collections[key] = (label, names)
        return key

    def get_ports(self, *words):
        words = list(words)
        direction = None
        if "-filter" in words:
            index = words.index("-filter")
            match = re.fullmatch(r"direction\s*==\s*(input|output)", words[index + 1].strip())
            if not match:
                raise tkinter.TclError(f"filter {words[index + 1]}")
            direction = match.group(1)
            del words[index:index + 2]
        if "-quiet" in words:
            words.remove("-quiet")
        patterns = " ".join(words).split()
        names = []
        for pattern in patterns:
            found = [bit for bus, bits in self.buses.items() if sdc_match(pattern, bus) for bit in bits]
            found += [port for port in self.ports if sdc_match(pattern, port)]
            if not found:
                raise tkinter.TclError(f"get_ports {pattern} matches nothing")
            names += [port for port in found if direction is None or self.ports[port] == direction]
        label = " ".join(patterns) + (f" ({direction}s)" if direction else "")
        return self.collection(label, list(dict.fromkeys(names)))

    def create_clock(self, *words):
        words = list(words)
        name = words[words.index("-name") + 1]
        self.clocks[name] = float(words[words.index("-period") + 1])
        if words[-1] not in self.collections:
            raise tkinter.TclError(f"create_clock {' '.join(words)} has no source port")
        self.clock_ports.update(self.collections[words[-1]][1])
        return ""

    def get_property(self, target, name):
        if not target.startswith("clock:") or name != "period":
            raise tkinter.TclError(f"get_property {target} {name}")
        return str(self.clocks[target[6:]])

    def set_delay(self, kind, words):
        words = list(words)
        clock = words[words.index("-clock") + 1] if "-clock" in words else None
        sides = [side for side in ("max", "min") if f"-{side}" in words]
        values = [word for word in words[:-1] if re.fullmatch(r"-?[0-9.]+(e-?\d+)?", word)]
        if clock is None or len(values) != 1 or words[-1] not in self.collections:
            raise tkinter.TclError(f"set_{kind}_delay {' '.join(words)}")
        label, names = self.collections[words[-1]]
        for side in sides or ["max", "min"]:
            for port in names:
                self.delays[(port, kind, side)] = (float(values[0]), clock, label)
        return ""

    def set_max_delay(self, *words):
        words = list(words)
        if "-from" in words and words[words.index("-from") + 1] in self.collections:
            label, names = self.collections[words[words.index("-from") + 1]]
            self.bounds.append((label, float(words[-1])))
        return ""

    def set_driving_cell(self, *words):
        words = list(words)
        cell = words[words.index("-lib_cell") + 1]
        for port in self.collections[words[-1]][1]:
            self.driver[port] = cell
        return ""

    def set_load(self, value, target):
        for port in self.collections[target][1]:
            self.load[port] = float(value)
        return ""


def read_config(path):
    """The configuration with its included files, entries in order."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    entries = []
    for name in [included] if isinstance(included, str) else included:
        entries += read_config(name)["timing_ports"]
    entries += config.get("timing", {}).get("port", [])
    config["timing_ports"] = entries
    return config


def binding(entries, port, mode, keys):
    """The first entry that matches the port and mode and has one of the keys."""
    base = port.split("[")[0]
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not (fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(base, entry["name"])):
            continue
        for key in keys:
            if key in entry:
                return entry, key
    return None, None


def compress(names):
    """Port bits as buses with their ranges, and pipes 0 to 3 as one name."""
    groups = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(bit)
    buses = []
    for base, bits in groups.items():
        if bits == [None]:
            buses.append(base)
        else:
            buses.append(f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
    pipes = {}
    for name in buses:
        match = re.fullmatch(r"([a-z]+)(\d)(_.*)", name)
        key = (match.group(1), match.group(3)) if match else (name, None)
        pipes.setdefault(key, []).append(int(match.group(2)) if match else None)
    text = []
    for (stem, rest), numbers in pipes.items():
        if rest is None:
            text.append(stem)
        elif len(numbers) > 1:
            text.append(f"{stem}{min(numbers)}..{max(numbers)}{rest}")
        else:
            text.append(f"{stem}{numbers[0]}{rest}")
    return text


def figure(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


failures = 0
tables = []
SHOWN = 10


def report(count, message):
    """Print the first few mismatches of a mode in full."""
    if count < SHOWN:
        print(f"budgets: {message} FAIL")
    elif count == SHOWN:
        print("budgets: further mismatches of this mode are counted only")
for level_argument in arguments.level:
    config_path, netlist_path = level_argument.split("=", 1)
    config = read_config(config_path)
    module = os.path.basename(config_path).split(".")[0]
    ports, buses = netlist_ports(netlist_path, module)
    # A "*" entry is the default, which named entries tighten wherever
    # they stand.
    entries = sorted(config["timing_ports"], key=lambda entry: entry["name"] == "*")
    modes = config.get("mode", [])
    if not modes:
        fail(f"{config_path} has no [[mode]]")
    print(f"budgets: {module}: {len(ports)} port bits from {netlist_path}, {len(entries)} port entries, "
          f"modes {' '.join(mode['name'] for mode in modes)}")

    rows = {}
    bounds = {}
    used = set()
    for mode in modes:
        name = mode["name"]
        constraints = Constraints(ports, buses)
        for sdc in mode["sdc"]:
            constraints.read(sdc)
        clock_ports = constraints.clock_ports
        mismatches = 0
        for port, direction in ports.items():
            if port in clock_ports:
                continue
            for kind in ("input", "output"):
                if direction != kind:
                    continue
                entry, key = binding(entries, port, name, (f"{kind}_ns", f"{kind}_pct"))
                delays = {side: constraints.delays.get((port, kind, side)) for side in ("max", "min")}
                if entry is None and delays["max"] is None:
                    continue
                if delays["max"] is None or delays["min"] is None:
                    report(mismatches, f"{module} {name}: {port} has a budget in {config_path} but no {kind} delay in the SDC")
                    mismatches += 1
                    continue
                value, clock, label = delays["max"]
                expected = None
                if entry is not None:
                    used.add(id(entry))
                    scale = 1000.0 if key.endswith("_ns") else constraints.clocks[clock] / 100.0
                    expected = {side: limit * scale for side, limit in zip(("min", "max"), entry[key])}
                    for side in ("max", "min"):
                        if abs(delays[side][0] - expected[side]) > TOLERANCE_PS:
                            report(mismatches, f"{module} {name}: {port} {kind} -{side} {figure(delays[side][0])} ps in the SDC, "
                                   f"{figure(expected[side])} ps ({key} {entry[key]} of '{entry['name']}') in {config_path}")
                            mismatches += 1
                row = rows.setdefault((label, kind, entry["name"] if entry else None), {"ports": [], "modes": {}})
                if port not in row["ports"]:
                    row["ports"].append(port)
                row["modes"].setdefault(name, set()).add((delays["max"][0], delays["min"][0], clock))

        # Check the drivers and loads that the configuration names
        for port, direction in ports.items():
            entry, key = binding(entries, port, name, ("driver",) if direction == "input" else ("load_ff",))
            if entry is None:
                continue
            used.add(id(entry))
            found = constraints.driver.get(port) if direction == "input" else constraints.load.get(port)
            if found != entry[key]:
                report(mismatches, f"{module} {name}: {port} {key} {found} in the SDC, {entry[key]} in {config_path}")
                mismatches += 1
        for label, value in constraints.bounds:
            bounds.setdefault(label, {})[name] = value
        print(f"budgets: {module} {name}: clocks {', '.join(f'{c} {figure(p)} ps' for c, p in constraints.clocks.items())}, "
              f"{mismatches} mismatches")
        failures += mismatches

    # Fail on an entry that sets a budget and binds no port
    for entry in entries:
        if id(entry) not in used and any(key in entry for key in ("input_ns", "input_pct", "output_ns", "output_pct", "driver", "load_ff")):
            print(f"budgets: {module}: entry '{entry['name']}' of {config_path} binds no port FAIL")
            failures += 1
    tables.append((module, config_path, [mode["name"] for mode in modes], rows, bounds))

# Write the budgets table
if arguments.table:
    lines = [f".. Generated by scripts/check_budgets.py from the constraints and signoff/*.toml. Do not edit.", ""]
    for module, config_path, modes, rows, bounds in tables:
        lines += [f"``{module}``", "~" * (len(module) + 4), ""]
        header = ["ports", "dir", "clock"] + [f"{mode}, max / min" for mode in modes] + ["sign-off entry"]
        body = []
        for (label, kind, entry), row in sorted(rows.items(), key=lambda item: (item[0][1], item[0][0], str(item[0][2]))):
            cells = [", ".join(f"``{name}``" for name in compress(row["ports"])), "in" if kind == "input" else "out"]
            clocks = sorted({clock for values in row["modes"].values() for _, _, clock in values})
            cells.append(", ".join(clocks))
            for mode in modes:
                values = sorted(row["modes"].get(mode, []))
                cells.append(", ".join(f"{figure(high)} / {figure(low)} ps" for high, low, _ in values) or "none")
            cells.append(f"``{entry}``" if entry else "none")
            body.append(cells)

        # Add the ports bounded by set_max_delay alone, the asynchronous resets
        for label, values in bounds.items():
            ports_text = ", ".join(f"``{name}``" for name in label.split())
            body.append([ports_text, "in", "none", *(f"max delay {figure(values[mode])} ps" if mode in values else "none"
                                                     for mode in modes), "none"])
        widths = [max(len(header[column]), *(len(cells[column]) for cells in body)) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        lines += [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += [" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip() for cells in body]
        lines += [rule, ""]
    os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines))
    print(f"budgets: wrote {arguments.table}")

if failures:
    print(f"budgets: FAIL, {failures} mismatches")
    sys.exit(1)
print("budgets: PASS, every port budget of the SDC equals the sign-off configuration's")
