#!/usr/bin/env python3
"""Boundary check of hcu_lane's port budgets in dinant_hcu, on the top's measured wiring."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
ROUNDING = 1e-6


class Fault(Exception):
    """An input that is missing or cannot be read."""


def read_toml(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Fault(f"{path}: {error}")


def merge(into, other, path):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, path)
        elif isinstance(value, list) and isinstance(into[key], list):
            into[key] = into[key] + value
        elif value != into[key]:
            raise Fault(f"{path}: {key} is set again, to another value")
    return into


def read_config(path):
    """A sign-off configuration with its included files, the limits files' entries first."""
    config = read_toml(path)
    included = config.pop("include", [])
    included = [included] if isinstance(included, str) else included
    ordered = sorted(included, key=lambda name: not name.endswith(".limits.toml"))
    whole = {}
    for part in [read_config(name) for name in ordered] + [config]:
        merge(whole, part, path)
    return whole


def names_of(entry, key):
    value = entry.get(key, ["*"])
    return [value] if isinstance(value, str) else value


def matches(patterns, name):
    """Sign-off's rule: * is a wildcard, and a bus's name stands for its bits."""
    return any(re.fullmatch(".*".join(map(re.escape, str(pattern).split("*"))) + r"(\[\d+\])*", name) for pattern in patterns)


def tightest(one, other):
    return [min(one[0], other[0]), max(one[1], other[1])]


def port_entries(config):
    """[[timing.port]] in binding order. A named entry after a catch-all for the same key tightens it, as sign-off has it."""
    found = []
    for entry in config.get("timing", {}).get("port", []):
        for key in ("input_ns", "output_ns"):
            if key not in entry:
                continue
            wide = next((one for one in found if key in one and names_of(one, "name") == names_of(one, "modes") == ["*"]), None)
            if wide is not None and not names_of(entry, "name") == names_of(entry, "modes") == ["*"]:
                narrowed = {part: entry[part] for part in ("name", "modes") if part in entry}
                found.insert(found.index(wide), narrowed | {key: tightest(wide[key], entry[key])})
        found.append(entry)
    return found


def budget(config, path, mode, port, key, period):
    """The -max of the first entry that names the port in the mode and gives the key, in ns."""
    share_key = key.replace("_ns", "_pct")
    for entry in port_entries(config):
        value = entry.get(key)
        if entry.get(share_key) is not None:
            value = [period * share / 100 for share in entry[share_key]]
        if value is None or not matches(names_of(entry, "name"), port) or not matches(names_of(entry, "modes"), mode):
            continue
        if len(value) != 2:
            raise Fault(f"{path}: [[timing.port]] {names_of(entry, 'name')} {key} is not [min, max]")
        return float(value[1])
    raise Fault(f"{path}: no [[timing.port]] gives {key} for {port} in {mode}")


def load_budget(config, path, port):
    """The load_ff of the first [[timing.port]] that names the port and gives one, in fF."""
    for entry in config.get("timing", {}).get("port", []):
        if "load_ff" in entry and matches(names_of(entry, "name"), port):
            return float(entry["load_ff"])
    raise Fault(f"{path}: no [[timing.port]] gives load_ff for {port}")


def clock_value(config, path, mode, clock, key):
    for entry in config.get("timing", {}).get("clock", []):
        if key in entry and matches(names_of(entry, "name"), clock) and matches(names_of(entry, "modes"), mode):
            return entry[key]
    raise Fault(f"{path}: no [[timing.clock]] gives {key} for {clock} in {mode}")


def expand(patterns, lanes):
    ports = []
    for pattern in patterns:
        for lane in lanes if "{lane}" in pattern else [None]:
            name = pattern.replace("{lane}", str(lane))
            bits = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
            if bits:
                high, low = int(bits[2]), int(bits[3])
                ports += [f"{bits[1]}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    return ports


# SDC reading
# Enough of Tcl to find set_max_delay -from and set_case_analysis on ports:
# commands split at newlines and semicolons outside braces and brackets,
# variables set to [get_ports ...].

def commands(text):
    found, current, depth, index = [], "", 0, 0
    text = re.sub(r"\\\n", " ", text)
    while index < len(text):
        char = text[index]
        if char == "#" and depth == 0 and not current.strip():
            index = text.find("\n", index)
            index = len(text) if index < 0 else index
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char in "\n;" and depth == 0:
            if current.strip():
                found.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        found.append(current.strip())
    return found


def words(command):
    found, current, depth = [], "", 0
    for char in command:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if current:
        found.append(current)
    return found


def glob(pattern, name):
    return re.fullmatch(".*".join(re.escape(part).replace(r"\?", ".") for part in pattern.split("*")), name) is not None


class Sdc:
    OPTIONS_WITH_ARGUMENT = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                             "-rise_through", "-fall_through", "-clock", "-reference_pin"}

    def __init__(self, paths):
        self.paths = paths
        self.variables, self.max_delays, self.cases = {}, [], []
        for path in paths:
            try:
                text = Path(path).read_text()
            except OSError as error:
                raise Fault(f"{path}: {error}")
            for command in commands(text):
                self.read(words(command))

    def ports(self, word):
        """The port patterns that one argument names, or None for other objects."""
        if word.startswith("$"):
            return self.variables.get(word[1:])
        found = re.fullmatch(r"\[get_ports\s+(?:-quiet\s+)?(.*)\]", word, re.S)
        if not found:
            return None
        return found[1].strip().strip("{}").split()

    def read(self, command):
        if len(command) == 3 and command[0] == "set" and (ports := self.ports(command[2])) is not None:
            self.variables[command[1]] = ports
        elif command and command[0] == "set_max_delay":
            value, options, index = None, {}, 1
            while index < len(command):
                if command[index] in self.OPTIONS_WITH_ARGUMENT and index + 1 < len(command):
                    options[command[index]] = command[index + 1]
                    index += 2
                    continue
                if not command[index].startswith("-") and re.fullmatch(NUMBER, command[index]):
                    value = float(command[index])
                index += 1
            self.max_delays.append((value, options))
        elif len(command) == 3 and command[0] == "set_case_analysis":
            self.cases.append((command[1], self.ports(command[2]) or []))

    def bound(self, port):
        """The set_max_delay from this port to anywhere."""
        values = {value for value, options in self.max_delays
                  if any(glob(pattern, port) for pattern in self.ports(options.get("-from", "")) or [])
                  and not options.keys() & {"-to", "-rise_to", "-fall_to", "-through", "-rise_through", "-fall_through"}}
        if len(values) != 1 or None in values:
            raise Fault(f"{', '.join(self.paths)}: {len(values)} set_max_delay bounds from {port}, not one")
        return values.pop()

    def held(self, port):
        return any(glob(pattern, port) for _, patterns in self.cases for pattern in patterns)


# Wire report

def read_wires(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Fault(f"{path}: {error}")
    groups, closed, slews, loads, total = {}, {}, {}, {}, None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if found := re.fullmatch(rf"group (\w+)\s+connections\s+(\d+)\s+worst\s+({NUMBER}) ns\s+(\S+) -> (\S+)", line.strip()):
            name, count, worst, start, end = found.groups()
            if name in groups or int(count) < 1:
                raise Fault(f"{path}:{number}: group {name} again or with no connection")
            groups[name] = (int(count), float(worst), start, end)
        elif found := re.fullmatch(rf"slew (\w+)\s+worst\s+({NUMBER}) ns\s+at (\S+)", line.strip()):
            slews[found[1]] = (float(found[2]), found[3])
        elif found := re.fullmatch(rf"load (\w+)\s+pins\s+(\d+)\s+worst\s+({NUMBER}) pF\s+(\S+)", line.strip()):
            if found[1] in loads or int(found[2]) < 1:
                raise Fault(f"{path}:{number}: load group {found[1]} again or with no pin")
            loads[found[1]] = (int(found[2]), float(found[3]), found[4])
        elif found := re.fullmatch(r"closed (\w+)\s+connections\s+(\d+)\b.*", line.strip()):
            closed[found[1]] = int(found[2])
        elif re.fullmatch(r"reserved \d+ .*", line.strip()):
            continue
        elif found := re.fullmatch(r"total connections (\d+) measured", line.strip()):
            total = int(found[1])
        else:
            raise Fault(f"{path}:{number}: unparsed line: {line}")
    if total is None:
        raise Fault(f"{path}: no total line, so the report is not whole")
    if total != sum(count for count, *_ in groups.values()):
        raise Fault(f"{path}: the groups hold {sum(count for count, *_ in groups.values())} connections, the total says {total}")
    return groups, closed, slews, loads


# Check

class Level:
    def __init__(self, path):
        self.path = path
        self.config = read_config(path)
        self.sdcs = {}

    def sdc(self, mode):
        if mode not in self.sdcs:
            files = [entry.get("sdc", []) for entry in self.config.get("mode", []) if entry.get("name") == mode]
            if len(files) != 1 or not files[0]:
                raise Fault(f"{self.path}: no [[mode]] {mode} with its SDC")
            self.sdcs[mode] = Sdc(files[0])
        return self.sdcs[mode]


def side_of(boundary, end, lanes):
    side = boundary.get(end)
    if not isinstance(side, dict) or len(side.keys() & {"lane", "top", "registers"}) != 1:
        raise Fault(f"boundary {boundary.get('name')} {boundary.get('mode')}: {end} needs one of lane, top or registers")
    level = (side.keys() & {"lane", "top", "registers"}).pop()
    if level == "registers":
        return level, []
    return level, expand(side[level], side.get("lanes", lanes))


def used(level, levels, ports, end, mode, clock, period, limit):
    """The time that one side takes of the period, the worst of its ports."""
    key = {("top", "from"): "input_ns", ("top", "to"): "output_ns", ("lane", "from"): "output_ns", ("lane", "to"): "input_ns"}[level, end]
    budgets = [budget(levels[level].config, levels[level].path, mode, port, key, period) for port in ports]
    return max(budgets) if level == "top" else limit - min(budgets)


def check(arguments):
    definition = read_toml(arguments.boundaries)
    levels = {"lane": Level(arguments.lane), "top": Level(arguments.top)}
    groups, closed, slews, loads = read_wires(arguments.wires)
    offset = float(definition["offset_ns"])
    lanes = definition["lanes"]
    boundaries = definition.get("boundary", [])
    if not boundaries:
        raise Fault(f"{arguments.boundaries}: no [[boundary]]")

    print(f"Boundaries of hcu_lane in dinant_hcu: {arguments.boundaries}")
    print(f"budgets {arguments.lane} and {arguments.top}, wires {arguments.wires}, clock offset {offset:.3f} ns")
    print(f"{'verdict':8} {'boundary':15} {'mode':6} {'clock':9} {'used A':>7} {'wire':>7} {'offset':>7} {'used B':>7} {'limit':>7} {'margin':>7}  worst wire of the group")
    failed, counts = [], {"pass": 0, "held": 0, "top": 0, "load": 0}
    for boundary in boundaries:
        name, mode, kind = boundary["name"], boundary["mode"], boundary.get("check", "delay")
        start_level, start_ports = side_of(boundary, "from", lanes)
        end_level, end_ports = side_of(boundary, "to", lanes)
        wires = boundary["wires"]
        if kind == "top":
            if closed.get(wires, 0) < 1:
                raise Fault(f"{arguments.wires}: no connections of {wires} to top registers, which boundary {name} {mode} names")
            print(f"{'top':8} {name:15} {mode:6} meets top registers, timed by the top's sign-off ({wires}: {closed[wires]} connections)")
            counts["top"] += 1
            continue
        if wires not in groups:
            raise Fault(f"{arguments.wires}: no group {wires}, which boundary {name} {mode} names")
        _, wire, wire_from, wire_to = groups[wires]
        if kind == "held":
            if "registers" in (start_level, end_level):
                raise Fault(f"boundary {name} {mode}: a held boundary names ports or pins on both sides")
            for level, ports in ((start_level, start_ports), (end_level, end_ports)):
                sdc = levels[level].sdc(mode)
                loose = [port for port in ports if not sdc.held(port)]
                if loose:
                    raise Fault(f"boundary {name} {mode} is held, but {', '.join(sdc.paths)} sets no case analysis on {loose[0]}")
            print(f"{'held':8} {name:15} {mode:6} case analysis at both levels, no path timed ({wires}: {wire:.3f} ns)")
            counts["held"] += 1
            continue
        if kind == "bound":
            if (start_level, end_level) != ("top", "lane"):
                raise Fault(f"boundary {name} {mode}: a bound runs from top ports to lane pins")
            outer = min(levels["top"].sdc(mode).bound(port) for port in start_ports)
            inner = max(levels["lane"].sdc(mode).bound(port) for port in end_ports)
            used_a, used_b, offset_here, limit, clock = None, inner, None, outer, "bound"
        elif kind == "delay":
            clock = boundary["clock"]
            period, uncertainty = None, None
            for level in levels.values():
                level_period = float(clock_value(level.config, level.path, mode, clock, "period_ns"))
                level_uncertainty = float(clock_value(level.config, level.path, mode, clock, "uncertainty_ns")[1])
                if period is not None and (level_period, level_uncertainty) != (period, uncertainty):
                    raise Fault(f"{clock} in {mode}: the levels differ in period or setup uncertainty")
                period, uncertainty = level_period, level_uncertainty
            limit = period - uncertainty
            if "registers" in (start_level, end_level):
                raise Fault(f"boundary {name} {mode}: a delay check needs ports or pins on both sides")
            used_a = used(start_level, levels, start_ports, "from", mode, clock, period, limit)
            used_b = used(end_level, levels, end_ports, "to", mode, clock, period, limit)
            offset_here = offset
        else:
            raise Fault(f"boundary {name} {mode}: unknown check {kind}")
        margin = limit - ((used_a or 0.0) + wire + (offset_here or 0.0) + used_b)
        verdict = "pass" if margin >= -ROUNDING else "fail"
        if verdict == "fail":
            failed.append(f"{name} {mode}")
        else:
            counts["pass"] += 1
        shown = [f"{value:7.3f}" if value is not None else f"{'-':>7}" for value in (used_a, wire, offset_here, used_b, limit, margin)]
        print(f"{verdict:8} {name:15} {mode:6} {clock:9} {' '.join(shown)}  {wires}: {wire_from} -> {wire_to}")
    # Loads: the lane's load budget on each output must cover what the top
    # joins to it.
    load_entries = definition.get("load", [])
    if not load_entries:
        raise Fault(f"{arguments.boundaries}: no [[load]]")
    print(f"{'verdict':8} {'outputs':15} {'budget':>9} {'worst':>9}  worst pin")
    for entry in load_entries:
        name, group = entry["name"], entry["loads"]
        if group not in loads:
            raise Fault(f"{arguments.wires}: no load group {group}, which load {name} names")
        _, worst, pin = loads[group]
        allowed = min(load_budget(levels["lane"].config, levels["lane"].path, port) for port in expand(entry["pins"], lanes))
        verdict = "pass" if worst * 1000 <= allowed + ROUNDING else "fail"
        if verdict == "fail":
            failed.append(f"load {name}")
        else:
            counts["load"] += 1
        print(f"{verdict:8} {name:15} {allowed:6.1f} fF {worst * 1000:6.1f} fF  {pin}")
    for group, (slew, pin) in sorted(slews.items()):
        print(f"{'note':8} transition at the lane inputs of {group}: {slew:.3f} ns at {pin}")
    if failed:
        print(f"BOUNDARIES FAIL: {', '.join(failed)} do not fit")
        return 1
    print(f"BOUNDARIES PASS: {counts['pass']} fit, {counts['held']} held, {counts['top']} timed by the top's sign-off, "
          f"{counts['load']} load budgets cover the top's loads")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boundaries", default="flow/handoff/boundaries.toml")
    parser.add_argument("--lane", default="signoff/hcu_lane.toml", help="the lane's sign-off configuration, for its port budgets and modes")
    parser.add_argument("--top", default="signoff/dinant_hcu.toml")
    parser.add_argument("--wires", default="build/dinant_hcu/reports/top_wires.txt", help="report of flow/handoff/top_wires.tcl")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except KeyError as error:
        print(f"BOUNDARIES ERROR: {arguments.boundaries}: a boundary or the file lacks {error}")
        return 2
    except (Fault, TypeError, ValueError) as error:
        print(f"BOUNDARIES ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
