#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import gzip
import json
import math
import re
import statistics
import sys
import tomllib
import traceback
from collections import Counter, defaultdict, deque
from pathlib import Path

TOLERANCE_MW = 0.001
ROW_TOLERANCE = 1e-6
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
COMMAND_CLASSES = ("clock", "sequential", "combinational", "macro", "pad")
CLASSES = ("clock", "sequential", "combinational", "macro", "leakage")
SHARED_CLOCK = "(shared clock tree)"
GLUE = "glue"
PHYSICAL = "(physical cells)"
ROW_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


class Failure(Exception):
    pass


def say(text):
    print(f"power-breakdown: {text}", flush=True)


def need(path, what):
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# Read the report and configuration

def read_report(run):
    path = need(run / "report.json", "the report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON ({error})") from None
    figures = report.get("figures") or {}
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path} has no figure {name}")
    check = (report.get("checks") or {}).get("power")
    if not check:
        raise Failure(f"{path} has no power check")
    if check.get("status") != "pass":
        raise Failure(f"the power check of {path} did not pass ({check.get('status')})")
    if not any(item.get("name") == "total" for item in check.get("items") or []):
        raise Failure(f"the power check of {path} has no item 'total'")
    blocks = {}
    for note in check.get("notes") or []:
        if found := re.fullmatch(r"each (\S+) counts with the (\S+) mW of its own run", note):
            blocks[found[1]] = found[2]
    return report, figures, blocks


def read_macro_power(config):
    path = need(Path(config), "the configuration")
    fixed = {}
    seen = set()
    pending = [path]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        try:
            data = tomllib.loads(need(current, "the configuration").read_text())
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{current} is not TOML ({error})") from None
        for name, milliwatts in ((data.get("power") or {}).get("macro_mw") or {}).items():
            if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
                raise Failure(f"{current}: power.macro_mw.{name} is not a power above zero")
            fixed[name] = float(milliwatts)
        included = data.get("include") or []
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
    return fixed


def read_block(folder, name):
    summary_path = need(Path(folder) / "summary.tsv", f"the breakdown of {name}")
    summary = {}
    for line_number, line in enumerate(summary_path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Failure(f"{summary_path} line {line_number} is not parsed: {line}")
        summary[fields[0]] = fields[1]
    for key in ("level", "power_mw", "run"):
        if key not in summary:
            raise Failure(f"{summary_path} has no {key}")
    if summary["level"] != name:
        raise Failure(f"{summary_path} is the breakdown of {summary['level']}, not of {name}")
    units_path = need(Path(folder) / "units.tsv", f"the breakdown of {name}")
    lines = units_path.read_text().splitlines()
    header = ["unit", "parent", "instances", *[f"{part}_mw" for part in CLASSES], "total_mw", "rule"]
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{units_path} has an unknown header")
    units = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{units_path} line {line_number} is not parsed: {line}")
        if fields[1]:
            continue
        where = f"{units_path} line {line_number}"
        units.append({"unit": fields[0], "instances": int(number(fields[2], where)),
                      **{part: number(fields[3 + index], where) for index, part in enumerate(CLASSES)},
                      "total": number(fields[8], where), "rule": fields[9]})
    power = number(summary["power_mw"], f"{summary_path} power_mw")
    if abs(sum(unit["total"] for unit in units) - power) > TOLERANCE_MW:
        raise Failure(f"the units of {units_path} do not add up to its power_mw {power:.6f}")
    return {"power": power, "run": summary["run"], "units": units}


# Read the power rows and groups

def read_rows(path):
    need(path, "the power rows")
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ROW_HEADER:
            raise Failure(f"{path} line 1 is not the expected header: {' '.join(header)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {line_number}"
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Failure(f"{where} is not parsed: {line.strip()}")
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            # Allow a negative internal power, which Liberty tables may give
            if min(switching, leakage) < 0:
                raise Failure(f"{where} has a negative switching or leakage power: {line.strip()}")
            parts = internal + switching + leakage
            if abs(parts - total) > ROW_TOLERANCE * max(abs(total), abs(parts)) + 1e-18:
                raise Failure(f"{where}: total {total:.6g} W is not internal + switching + leakage "
                              f"({parts:.6g} W) for {fields[0]}")
            if fields[0] in rows:
                raise Failure(f"{where} repeats the instance {fields[0]}")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_groups(path):
    need(path, "the clock session's log")
    groups, clocks, finished, warned = {}, [], False, False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if found := re.fullmatch(r"GROUP (sequential|clock) (\S+)", line):
            groups[found[2]] = found[1]
        elif found := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks.append((found[1], number(found[2], f"{path} line {line_number}") * 1e9, int(found[3])))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\]", line):
            warned = True
            say(f"{path.name}: {line}")
        elif warned and line.startswith("  "):
            say(f"{path.name}: {line}")
        else:
            raise Failure(f"{path} line {line_number} is not parsed: {line}")
    if not finished:
        raise Failure(f"{path} does not end with SCRIPT FINISHED, so the clock session did not finish")
    if not groups or not clocks:
        raise Failure(f"{path} names no register or no clock")
    return groups, clocks


def read_power_script(path, power_folder):
    text = need(path, "the power script").read_text()
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libraries:
        raise Failure(f"{path} names no Liberty or no folder")
    for step in ("sta::instance_power", "source $::so::annotate", "read_spef"):
        if step not in text:
            raise Failure(f"{path} lacks '{step}', so the rows were not made as this script expects")
    paths = []
    for name in re.findall(r'"([^"]+)"', libraries[1]):
        # Move the run's own Liberty with the run folder, which may have been copied.
        if name.startswith(here[1] + "/"):
            local = power_folder / name[len(here[1]) + 1:]
            paths.append((local, re.fullmatch(r"macro\d+\.lib", local.name) is not None))
        else:
            paths.append((Path(name), False))
    return paths


# Read Liberty

LIBERTY_TOKEN = re.compile(r'\b(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\b(direction|clock)\s*:\s*"?(\w+)"?\s*;|(\{)|(\})')


def read_liberty(path, macros, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(need(path, "the Liberty file"), "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path} cannot be read ({error})") from None
    stack = []
    cell = pin = None
    for found in LIBERTY_TOKEN.finditer(text):
        if found[1]:
            stack.append(found[1])
            if found[1] == "cell":
                cell = found[2]
                cells[cell] = {"pins": {}, "buses": set(), "clocks": set(), "macro": macros, "library": path, "energy": {}}
            elif found[1] in ("pin", "bus") and cell and stack.count("pin") + stack.count("bus") == 1:
                pin = found[2]
                cells[cell]["pins"].setdefault(pin, "unknown")
                if found[1] == "bus":
                    cells[cell]["buses"].add(pin)
        elif found[3]:
            if cell and pin and found[3] == "direction" and stack[-1] in ("pin", "bus"):
                if cells[cell]["pins"][pin] == "unknown" or stack.count("pin") + stack.count("bus") == 1:
                    cells[cell]["pins"][pin] = found[4]
            elif cell and pin and found[3] == "clock" and found[4] == "true":
                cells[cell]["clocks"].add(pin)
        elif found[5]:
            stack.append("{")
        else:
            if not stack:
                raise Failure(f"{path} has an unbalanced brace")
            closed = stack.pop()
            if closed == "cell":
                cell = pin = None
            elif closed in ("pin", "bus") and stack.count("pin") + stack.count("bus") == 0:
                pin = None
    if stack:
        raise Failure(f"{path} ends inside a group")
    if macros:
        read_clock_energy(path, text, cells)


def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    return text[start:]


def read_clock_energy(path, text, cells):
    voltage = re.search(r'voltage_unit\s*:\s*"?1(m?)V"?', text, re.I)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
    if not voltage or not load:
        raise Failure(f"{path} states no voltage or capacitance unit")
    joule = (1e-3 if voltage[1] else 1.0) ** 2 * (1e-15 if load[1].lower() == "ff" else 1e-12)
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        if cell[1] not in cells or not cells[cell[1]]["clocks"]:
            continue
        body = group_body(text, cell.start())
        for pin in cells[cell[1]]["clocks"]:
            header = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', body)
            tables = re.findall(r'\b(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)',
                                group_body(body, header.start()) if header else "", re.S)
            values = [float(value) for table in tables for value in re.findall(r"[-+0-9.eE]+", table)]
            cells[cell[1]]["energy"][pin] = (statistics.fmean(values) * joule, min(values) != max(values)) if values else None


# Read the activity

def read_activity(path):
    activity = {}
    lines = need(path, "the activity file").read_text().splitlines()
    pattern = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')
    body = len(lines) - len(ACTIVITY_TRAILER)
    if body < 1 or lines[body:] != ACTIVITY_TRAILER:
        raise Failure(f"{path} does not end with the block that applies the activity")
    for line_number, line in enumerate(lines[:body], 1):
        found = pattern.fullmatch(line)
        if not found:
            raise Failure(f"{path} line {line_number} is not parsed: {line}")
        where = f"{path} line {line_number}"
        rate, duty = number(found[2], where), number(found[3], where)
        if rate < 0 or not 0 <= duty <= 1:
            raise Failure(f"{where} has an activity out of range: {line}")
        activity[re.sub(r"\\(.)", r"\1", found[1])] = (rate, duty)
    return activity


# Parse the netlist

VERILOG_TOKEN = re.compile(r"""(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)
    |(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    |(?P<symbol>[()\[\]{},;.:=])|(?P<other>.)""", re.X | re.S)


def read_netlist(path):
    text = need(path, "the netlist").read_text()
    tokens = []
    line = 1
    for found in VERILOG_TOKEN.finditer(text):
        kind = found.lastgroup
        if kind == "other":
            raise Failure(f"{path} line {line} is not parsed at '{found[0]}'")
        if kind in ("space", "comment"):
            line += found[0].count("\n")
            continue
        tokens.append((kind, found[0][1:] if kind == "escaped" else found[0], line))
    tokens.append(("end", "", line))
    position = 0

    def peek(offset=0):
        return tokens[position + offset]

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise Failure(f"{path} line {token[2]} is not parsed: expected '{expected}' at '{token[1]}'")
        position += 1
        return token

    def name():
        token = take()
        if token[0] not in ("name", "escaped"):
            raise Failure(f"{path} line {token[2]} is not parsed: expected a name at '{token[1]}'")
        return token[1]

    def index():
        take("[")
        high = take()
        low = high
        if peek()[1] == ":":
            take(":")
            low = take()
        take("]")
        if high[0] != "number" or low[0] != "number":
            raise Failure(f"{path} line {high[2]} is not parsed: a bit index is not a number")
        return int(high[1]), int(low[1])

    buses = {}

    def reference():
        token = peek()
        if token[1] == "{":
            take("{")
            nets = reference()
            while peek()[1] == ",":
                take(",")
                nets += reference()
            take("}")
            return nets
        if token[0] == "number":
            take()
            return []
        base = name()
        if peek()[1] == "[":
            high, low = index()
            step = 1 if low >= high else -1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        if base in buses:
            high, low = buses[base]
            step = 1 if low >= high else -1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    take("module")
    top = name()
    take("(")
    while peek()[1] != ")":
        name()
        if peek()[1] == ",":
            take(",")
    take(")")
    take(";")
    ports, instances, aliases = {}, {}, []
    while True:
        token = peek()
        if token[1] == "endmodule":
            take()
            break
        if token[1] in ("input", "output", "inout", "wire"):
            take()
            bits = index() if peek()[1] == "[" else None
            while True:
                declared = name()
                if bits:
                    buses[declared] = bits
                if token[1] != "wire":
                    if bits:
                        step = 1 if bits[1] >= bits[0] else -1
                        for bit in range(bits[0], bits[1] + step, step):
                            ports[f"{declared}[{bit}]"] = token[1]
                    else:
                        ports[declared] = token[1]
                if peek()[1] != ",":
                    break
                take(",")
            take(";")
        elif token[1] == "assign":
            take()
            left = reference()
            take("=")
            right = reference()
            take(";")
            if right and len(left) != len(right):
                raise Failure(f"{path} line {token[2]} is not parsed: the sides of an assign differ in width")
            aliases.extend(zip(left, right))
        elif token[0] in ("name", "escaped"):
            cell = name()
            instance = name()
            take("(")
            pins = []
            while peek()[1] != ")":
                take(".")
                pin = name()
                take("(")
                nets = reference() if peek()[1] != ")" else []
                take(")")
                pins.append((pin, nets))
                if peek()[1] == ",":
                    take(",")
                elif peek()[1] != ")":
                    raise Failure(f"{path} line {peek()[2]} is not parsed at '{peek()[1]}'")
            take(")")
            take(";")
            if instance in instances:
                raise Failure(f"{path} line {token[2]} repeats the instance {instance}")
            instances[instance] = (cell, pins)
        else:
            raise Failure(f"{path} line {token[2]} is not parsed at '{token[1]}'")
    if peek()[0] != "end":
        raise Failure(f"{path} line {peek()[2]} is not parsed: a second module is not expected in a flat netlist")
    return top, ports, instances, aliases


def connect(instances, ports, aliases, cells, path):
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)
    drivers, loads = defaultdict(set), defaultdict(set)
    for net, direction in ports.items():
        (drivers if direction == "input" else loads)[find(net)].add(None)
    pins_of = {}
    for instance, (cell, pins) in instances.items():
        if cell not in cells:
            raise Failure(f"{path}: the cell {cell} of {instance} is in no Liberty file of the run")
        known = cells[cell]["pins"]
        pins_of[instance] = []
        for pin, nets in pins:
            direction = known.get(pin)
            if direction not in ("input", "output", "inout"):
                raise Failure(f"{path}: the pin {pin} of {instance} ({cell}) has no direction in Liberty")
            for net in nets:
                net = find(net)
                pins_of[instance].append((pin, direction, net))
                if direction != "input":
                    drivers[net].add(instance)
                if direction != "output":
                    loads[net].add(instance)
    return pins_of, drivers, loads


# Place cells in units

def first_level(name):
    return name.split(".", 1)[0] if "." in name else None


def place(rows, groups, cells, pins_of, drivers, loads):
    macros = {name for name, row in rows.items() if cells.get(row[0], {}).get("macro")}
    units = {first_level(name) for name in rows if "." in name and (groups.get(name) == "sequential" or name in macros)}
    units |= {name for name in macros if "." not in name}
    unit_of, rule_of = {}, {}
    for name in rows:
        if name in macros and "." not in name:
            unit_of[name], rule_of[name] = name, "hardened block or macro at the level's top"
        elif first_level(name) in units:
            unit_of[name], rule_of[name] = first_level(name), "name"
    fanout = {name: {load for _, direction, net in pins if direction != "input" for load in loads[net]}
              for name, pins in pins_of.items()}
    fanin = {name: {driver for _, direction, net in pins if direction != "output" for driver in drivers[net]}
             for name, pins in pins_of.items()}
    clock = {name for name, group in groups.items() if group == "clock"}

    # Find each clock cell's sinks
    sinks = {}

    def sinks_of(name, trail=()):
        if name not in sinks:
            found = set()
            for load in fanout.get(name, ()):
                if load in clock and load not in trail:
                    found |= sinks_of(load, trail + (name,))
                elif load is not None and load not in clock:
                    found.add(load)
            sinks[name] = found
        return sinks[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    for name in sorted(clock & pins_of.keys()):
        sinks_of(name)

    def spread(members, rule):
        owners = {unit_of.get(member, "?") if member is not None else "(ports)" for member in members}
        if members and len(owners) == 1 and not owners & {"?", "(ports)"}:
            return owners.pop(), rule
        return None

    # Place by loads, then by drivers
    def by_loads(name):
        if name in clock:
            owners = {unit_of.get(sink, "?") for sink in sinks[name]}
            return (owners.pop(), "clock sinks") if len(owners) == 1 and "?" not in owners else None
        return spread(fanout[name], "loads")

    def settle(decide, candidates):
        moved = False
        queue = deque(candidates)
        queued = set(queue)
        while queue:
            name = queue.popleft()
            queued.discard(name)
            if name in unit_of:
                continue
            placed = decide(name)
            if not placed:
                continue
            unit_of[name], rule_of[name] = placed
            moved = True
            for neighbour in fanin[name] | fanout[name]:
                if neighbour is not None and neighbour not in unit_of and neighbour not in queued and neighbour in pins_of:
                    if decide is by_loads or neighbour not in clock:
                        queue.append(neighbour)
                        queued.add(neighbour)
        return moved

    while True:
        while settle(by_loads, [name for name in pins_of if name not in unit_of]):
            pass
        data = [name for name in pins_of if name not in unit_of and name not in clock]
        if not settle(lambda name: spread(fanin[name], "drivers"), data):
            break

    # Place sinkless clock loads
    moved = True
    while moved:
        moved = False
        for name in sorted(clock & pins_of.keys()):
            if name not in unit_of and not sinks[name]:
                owners = {unit_of.get(driver, "?") for driver in fanin[name] if driver in clock}
                if len(owners) == 1 and "?" not in owners:
                    unit_of[name], rule_of[name] = owners.pop(), "driver of a clock load"
                    moved = True
    for name in rows:
        if name in unit_of:
            continue
        if name not in pins_of:
            unit_of[name], rule_of[name] = PHYSICAL, "physical"
        elif name in clock:
            unit_of[name], rule_of[name] = SHARED_CLOCK, "clock sinks in several units"
        else:
            unit_of[name], rule_of[name] = GLUE, "glue"
    return units, macros, unit_of, rule_of, sinks


# Group the registers

def register_name(instance, entries=False):
    if "." not in instance:
        return "(unnamed)" if re.fullmatch(r"_\d+_", instance) else re.sub(r"(_\d+)+$", "", instance)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    name = re.sub(r"_reg((\[\d+\])+)$", r"\1", name)
    return re.sub(r"\[\d+\]$" if entries else r"(\[\d+\])+$", "", name)


def register_groups(rows, groups, cells, activity, unit_of, sinks, macros, entries=False):
    flops, quiet, gates = [], defaultdict(list), []
    for name, (cell, internal, switching, leakage, total) in rows.items():
        library = cells.get(cell)
        if not library or name in macros:
            continue
        clock_pins = sorted(library["clocks"])
        if groups.get(name) == "clock" and cell.startswith("ICG"):
            rate = activity.get(f"{name}.{clock_pins[0]}", (0, 0))[0] if clock_pins else 0
            if rate > 0:
                gates.append(internal / rate)
            continue
        if groups.get(name) != "sequential":
            continue
        if len(clock_pins) != 1:
            raise Failure(f"the register {name} ({cell}) has {len(clock_pins)} clock pins in Liberty")
        clock_pin = f"{name}.{clock_pins[0]}"
        outputs = [f"{name}.{pin}" for pin, direction in library["pins"].items() if direction == "output"]
        if clock_pin not in activity or not any(output in activity for output in outputs):
            raise Failure(f"the register {name} has no activity at its clock pin or its output")
        clock_rate = activity[clock_pin][0]
        output_rate = max(activity[output][0] for output in outputs if output in activity)
        flops.append((name, cell, internal, switching, clock_rate, output_rate))
        if clock_rate > 0 and output_rate == 0:
            quiet[cell].append(internal / clock_rate)

    # Estimate each cell's clock pin energy from its flops whose output never toggles, because Liberty
    # gives that energy by state, supply pin and slew.
    energy, estimate = {}, {}
    for cell in {flop[1] for flop in flops}:
        if quiet[cell]:
            energy[cell], estimate[cell] = statistics.median(quiet[cell]), f"median of {len(quiet[cell])} holding"
        else:
            busy = [flop[2] / flop[4] for flop in flops if flop[1] == cell and flop[4] > 0]
            energy[cell], estimate[cell] = (min(busy), f"least of {len(busy)}, none holding") if busy else (0.0, "never clocked")
    gate_energy = statistics.median(gates) if gates else None

    members = defaultdict(list)
    group_of = {}
    for flop in flops:
        key = (unit_of[flop[0]], register_name(flop[0], entries))
        members[key].append(flop)
        group_of[flop[0]] = key
    # Count exclusive clock buffers
    buffers = defaultdict(lambda: [0, 0.0])
    behind_gate = set()
    for name, found in sinks.items():
        if rows[name][0].startswith("ICG"):
            behind_gate |= found
            continue
        keys = {group_of.get(sink) for sink in found}
        if len(keys) == 1 and None not in keys:
            key = keys.pop()
            buffers[key][0] += 1
            buffers[key][1] += rows[name][1] + rows[name][2]

    table = []
    for key, group_flops in members.items():
        clocked = [flop for flop in group_flops if flop[4] > 0]
        changes = [min(1.0, flop[5] / (flop[4] / 2)) for flop in clocked]
        clock_pins = sum(min(flop[2], energy[flop[1]] * flop[4]) for flop in group_flops)
        clock_rate = statistics.fmean(flop[4] for flop in clocked) if clocked else 0.0
        gate = gate_energy * clock_rate if gate_energy is not None else 0.0
        low = max(changes, default=0.0)
        high = min(1.0, sum(changes))
        gated = clock_pins + buffers[key][1]
        table.append({
            "unit": key[0], "group": key[1], "flops": len(group_flops),
            "gated": sum(flop[0] in behind_gate for flop in group_flops), "clock_ghz": clock_rate / 2e9,
            "internal_mw": sum(flop[2] for flop in group_flops) * 1e3, "clock_pin_mw": clock_pins * 1e3,
            "buffers": buffers[key][0], "buffers_mw": buffers[key][1] * 1e3,
            "change_mean": statistics.fmean(changes) if changes else 0.0, "change_low": low, "change_high": high,
            "gate_mw": gate * 1e3,
            "saving_high_mw": (gated * (1 - low) - gate) * 1e3, "saving_low_mw": (gated * (1 - high) - gate) * 1e3})
    table.sort(key=lambda group: (-group["saving_high_mw"], group["unit"], group["group"]))
    return table, energy, estimate, gate_energy


# Write tables

def milliwatts(rows, names, fixed):
    classes = dict.fromkeys(CLASSES, 0.0)
    for name in names:
        cell, internal, switching, leakage, total = rows[name]
        classes[names[name]] += (internal + switching) * 1e3
        classes["leakage"] += leakage * 1e3
        classes["macro"] += fixed.get(name, 0.0)
    return classes


def format_table(header, lines, align=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    align = align or ["<"] + [">"] * (len(header) - 1)
    text = []
    for line in [header, *lines]:
        text.append("  ".join(f"{str(cell):{side}{width}}" for cell, side, width in zip(line, align, widths)).rstrip())
    return text


def write_tsv(path, header, lines):
    with path.open("w") as handle:
        handle.write("\t".join(header) + "\n")
        for line in lines:
            handle.write("\t".join(str(cell) for cell in line) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run by unit, class, memory and register group")
    parser.add_argument("--run", required=True, help="the run folder of 'signoff run ... --out'")
    parser.add_argument("--netlist", required=True, help="the level's routed Verilog netlist")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for power.macro_mw")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                        help="the breakdown folder of a hardened block placed in this level")
    parser.add_argument("--out", required=True, help="the output folder")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except Failure as failure:
        print(f"power-breakdown: FAIL, {failure}", flush=True)
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"power-breakdown: FAIL, the script stopped on {type(error).__name__}: {error}", flush=True)
        return 1
    return 0


def run(arguments):
    folder = Path(arguments.run)
    output = Path(arguments.out)

    # Read the report and rows
    say(f"reading {folder}")
    report, figures, block_notes = read_report(folder)
    level = report.get("top") or report.get("name") or "level"
    rows = read_rows(folder / "power" / "instances.tsv")
    say(f"{len(rows)} power rows, {figures['power_mw']:.4f} mW in the report over {figures['workload_ns']:.1f} ns")
    groups, clocks = read_groups(folder / "power" / "clocks.log")
    say(f"{sum(group == 'sequential' for group in groups.values())} registers and "
        f"{sum(group == 'clock' for group in groups.values())} clock cells listed by the clock session")

    # Read the Liberty files
    cells = {}
    libraries = read_power_script(folder / "power" / "power.tcl", folder / "power")
    for path, own in libraries:
        read_liberty(path, own, cells)
    say(f"{len(libraries)} Liberty files, {len(cells)} cells")

    # Read the activity and the netlist
    activity = read_activity(folder / "activity" / "activity.tcl")
    say(f"{len(activity)} pin activities")
    top, ports, instances, aliases = read_netlist(Path(arguments.netlist))
    say(f"netlist {arguments.netlist}: module {top}, {len(instances)} instances, {len(ports)} port bits")
    if top != level:
        raise Failure(f"the netlist's module is {top}, but the run is of {level}")
    pins_of, drivers, loads = connect(instances, ports, aliases, cells, arguments.netlist)

    # Match the netlist to the rows
    missing = sorted(set(instances) - rows.keys())
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power row, for example {missing[0]}")
    physical = [name for name in rows if name not in instances]
    if any(rows[name][4] > 0 for name in physical):
        name = next(name for name in physical if rows[name][4] > 0)
        raise Failure(f"the row {name} ({rows[name][0]}) draws power but is not in the netlist")

    # Add fixed and block power
    fixed_cells = read_macro_power(arguments.config)
    blocks = {}
    for entry in arguments.block:
        if "=" not in entry:
            raise Failure(f"--block {entry} is not CELL=FOLDER")
        cell, block_folder = entry.split("=", 1)
        blocks[cell] = read_block(block_folder, cell)
    for cell, shown in block_notes.items():
        if cell not in blocks:
            raise Failure(f"the report counts each {cell} with its own run, so --block {cell}=FOLDER is needed")
        if f"{blocks[cell]['power']:.4g}" != shown:
            raise Failure(f"the report counts each {cell} with {shown} mW, the breakdown of "
                          f"{blocks[cell]['run']} has {blocks[cell]['power']:.4f} mW")
    fixed = {}
    for name, (cell, *_) in rows.items():
        if cell in blocks and cell in fixed_cells:
            raise Failure(f"{cell} has both a fixed power and its own run")
        if cell in blocks:
            fixed[name] = blocks[cell]["power"]
        elif cell in fixed_cells:
            if not cells.get(cell, {}).get("macro"):
                raise Failure(f"power.macro_mw names {cell}, which is no macro of the run")
            fixed[name] = fixed_cells[cell]

    # Reproduce the command's classes
    units, macros, unit_of, rule_of, sinks = place(rows, groups, cells, pins_of, drivers, loads)
    command_class = {name: "macro" if name in macros else groups.get(name, "combinational") for name in rows}
    reproduced = dict.fromkeys(COMMAND_CLASSES, 0.0)
    for name, row in rows.items():
        reproduced[command_class[name]] += row[4] * 1e3 + fixed.get(name, 0.0)
    reproduced["power"] = sum(row[4] for row in rows.values()) * 1e3 + sum(fixed.values())
    for index, part in enumerate(("internal", "switching", "leakage"), 1):
        reproduced[part] = sum(row[index] for row in rows.values()) * 1e3
    checks = []
    for part in ("power", "internal", "switching", "leakage", *COMMAND_CLASSES):
        key = "power_mw" if part == "power" else f"{part}_power_mw"
        difference = reproduced[part] - figures[key]
        checks.append((key, figures[key], reproduced[part], difference))
        say(f"{key}: report {figures[key]:.6f}, rows {reproduced[part]:.6f}, difference {difference:+.6f} mW")
    wrong = [check for check in checks if abs(check[3]) > TOLERANCE_MW]
    if wrong:
        raise Failure("the rows do not add up to the report: " + ", ".join(
            f"{key} {report_mw:.6f} mW in the report, {rows_mw:.6f} mW from the rows" for key, report_mw, rows_mw, _ in wrong))

    # Sum by unit and class
    members = defaultdict(dict)
    for name in rows:
        members[unit_of[name]][name] = command_class[name]
    rules = {}
    for unit, names in members.items():
        counted = Counter(rule_of[name] for name in names)
        rules[unit] = ", ".join(f"{rule} {count}" for rule, count in counted.most_common())
    order = sorted(units) + [unit for unit in (SHARED_CLOCK, GLUE, PHYSICAL) if unit in members]
    in_blocks = {name for name, row in rows.items() if row[0] in blocks}
    own_fixed = {name: mw for name, mw in fixed.items() if name not in in_blocks}
    table = []
    for unit in order:
        if unit not in members:
            continue
        names = members[unit]
        inside = [name for name in names if name in in_blocks]
        own = {"unit": unit, "parent": "", "instances": len(names), **milliwatts(rows, names, own_fixed), "rule": rules[unit]}
        expansion = []
        if inside:
            own.update(unit=f"{unit} (level's own cells)", parent=unit, instances=len(names) - len(inside))
            expansion.append(own)
            copies = Counter(rows[name][0] for name in inside)
            for cell, count in sorted(copies.items()):
                for block_unit in blocks[cell]["units"]:
                    if block_unit["unit"] == PHYSICAL:
                        continue
                    expansion.append({"unit": f"{unit}.{block_unit['unit']}", "parent": unit,
                                      "instances": block_unit["instances"] * count,
                                      **{part: block_unit[part] * count for part in CLASSES},
                                      "rule": f"the breakdown of {blocks[cell]['run']}"})
            parent = {"unit": unit, "parent": "", "instances": len(names),
                      **{part: sum(row[part] for row in expansion) for part in CLASSES},
                      "rule": f"{rules[unit]}; the block counts with its own run"}
        else:
            parent = own
        for row in [parent, *expansion]:
            row["total"] = sum(row[part] for part in CLASSES)
        table += [parent, *expansion]
    total = sum(row["total"] for row in table if not row["parent"])
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the units add up to {total:.6f} mW, the report has power_mw {figures['power_mw']:.6f}")
    say(f"{len(units)} units; glue {sum(row['total'] for row in table if row['unit'] == GLUE):.4f} mW, "
        f"shared clock tree {sum(row['total'] for row in table if row['unit'] == SHARED_CLOCK):.4f} mW")

    # Find memory duties
    memories, memory_pins = [], []
    for name in sorted(macros):
        cell = rows[name][0]
        if cell in blocks:
            continue
        library = cells[cell]
        power = rows[name][4] * 1e3 + fixed.get(name, 0.0)
        clock_mw = 0.0
        for pin, direction in sorted(library["pins"].items()):
            connected = any(entry[0] == pin for entry in pins_of.get(name, ()))
            if direction != "input" or not connected or pin in library["buses"]:
                continue
            if f"{name}.{pin}" not in activity:
                raise Failure(f"the pin {pin} of the memory {name} has no activity")
            rate, duty = activity[f"{name}.{pin}"]
            pin_mw = None
            if pin in library["clocks"]:
                if not library["energy"].get(pin):
                    raise Failure(f"the clock pin {pin} of {cell} has no internal power in {library['library']}")
                joules, sloped = library["energy"][pin]
                if sloped:
                    say(f"note: the clock pin energy of {cell} {pin} depends on slew, and its mean is used")
                pin_mw = joules * rate * 1e3
                clock_mw += pin_mw
            memory_pins.append((name, cell, pin, "clock" if pin in library["clocks"] else "input", rate / 1e9, duty * 100, pin_mw))
        if clock_mw > rows[name][1] * 1e3 * (1 + 1e-3):
            raise Failure(f"the clock pins of {name} would draw {clock_mw:.4f} mW, more than its internal power "
                          f"{rows[name][1] * 1e3:.4f} mW")
        memories.append((name, cell, unit_of[name], power, fixed.get(name, 0.0), clock_mw, 100 * clock_mw / power if power else 0.0))

    # Group the flops
    registers, energy, estimate, gate_energy = register_groups(rows, groups, cells, activity, unit_of, sinks, macros)
    entries = register_groups(rows, groups, cells, activity, unit_of, sinks, macros, entries=True)[0]
    say(f"{len(registers)} register groups; clock pin energy per edge: " +
        ", ".join(f"{cell} {joules * 1e15:.3f} fJ ({estimate[cell]})" for cell, joules in sorted(energy.items())))

    # Split the shared clock tree
    shared, shared_sinks = defaultdict(float), defaultdict(set)
    for name in rows:
        if unit_of[name] != SHARED_CLOCK:
            continue
        owners = Counter(unit_of[sink] for sink in sinks.get(name, ()))
        power = (rows[name][1] + rows[name][2]) * 1e3
        if not owners:
            shared["(no sink)"] += power
        for unit, count in owners.items():
            shared[unit] += power * count / sum(owners.values())
        for sink in sinks.get(name, ()):
            shared_sinks[unit_of[sink]].add(sink)
    shared = {unit: (len(shared_sinks[unit]), mw) for unit, mw in shared.items()}

    # Count clock network cells
    clock_cells = Counter(rows[name][0] for name in rows if command_class[name] == "clock")

    write_outputs(output, level, folder, arguments, figures, checks, table, memories, memory_pins, registers, entries,
                  shared, clock_cells, energy, estimate, gate_energy, clocks, blocks)
    say(f"PASS, {level} {figures['power_mw']:.4f} mW in {len([row for row in table if not row['parent']])} rows, "
        f"report in {output / 'report.txt'}")


def write_outputs(output, level, folder, arguments, figures, checks, table, memories, memory_pins, registers, entries,
                  shared, clock_cells, energy, estimate, gate_energy, clocks, blocks):
    output.mkdir(parents=True, exist_ok=True)
    with (output / "summary.tsv").open("w") as handle:
        for key, value in (("level", level), ("run", folder), ("netlist", arguments.netlist), ("config", arguments.config),
                           ("power_mw", repr(figures["power_mw"])), ("workload_ns", repr(figures["workload_ns"])),
                           ("tolerance_mw", TOLERANCE_MW)):
            handle.write(f"{key}\t{value}\n")
    write_tsv(output / "classes.tsv", ["figure", "report_mw", "rows_mw", "difference_mw"],
              [(key, f"{report_mw:.6f}", f"{rows_mw:.6f}", f"{difference:+.6f}") for key, report_mw, rows_mw, difference in checks])
    write_tsv(output / "units.tsv", ["unit", "parent", "instances", *[f"{part}_mw" for part in CLASSES], "total_mw", "rule"],
              [(row["unit"], row["parent"], row["instances"], *[f"{row[part]:.6f}" for part in CLASSES], f"{row['total']:.6f}", row["rule"])
               for row in table])
    write_tsv(output / "memories.tsv", ["instance", "cell", "unit", "power_mw", "fixed_mw", "clock_pins_mw", "clock_share_pct"],
              [(name, cell, unit, f"{power:.6f}", f"{fixed_mw:.6f}", f"{clock_mw:.6f}", f"{share:.2f}")
               for name, cell, unit, power, fixed_mw, clock_mw, share in memories])
    write_tsv(output / "memory_pins.tsv", ["instance", "cell", "pin", "kind", "toggles_per_ns", "duty_pct", "pin_power_mw"],
              [(name, cell, pin, kind, f"{rate:.6f}", f"{duty:.3f}", "" if pin_mw is None else f"{pin_mw:.6f}")
               for name, cell, pin, kind, rate, duty, pin_mw in memory_pins])
    register_columns = ["unit", "group", "flops", "gated", "clock_ghz", "internal_mw", "clock_pin_mw", "buffers", "buffers_mw",
                        "change_mean", "change_low", "change_high", "gate_mw", "saving_high_mw", "saving_low_mw"]
    for name, group_table in (("registers.tsv", registers), ("register_entries.tsv", entries)):
        write_tsv(output / name, register_columns,
                  [tuple(group[column] if isinstance(group[column], (str, int)) else f"{group[column]:.6f}"
                         for column in register_columns) for group in group_table])
    write_tsv(output / "shared_clock.tsv", ["unit", "sinks", "share_mw"],
              [(unit, count, f"{mw:.6f}") for unit, (count, mw) in sorted(shared.items())])

    # Write the readable report
    text = [f"Power breakdown of {level}", "",
            f"Run {folder}, netlist {arguments.netlist}.",
            f"Power {figures['power_mw']:.3f} mW over a workload of {figures['workload_ns']:.1f} ns. "
            f"Every sum below matches the report within {TOLERANCE_MW} mW.", "",
            "Report figures and the sums of the rows (mW)", ""]
    text += format_table(["figure", "report", "rows", "difference"],
                         [(key, f"{report_mw:.4f}", f"{rows_mw:.4f}", f"{difference:+.6f}") for key, report_mw, rows_mw, difference in checks])
    text += ["", "Units by class (mW). Leakage is its own class, so the others hold internal and switching power.", ""]
    text += format_table(["unit", "cells", *CLASSES, "total"],
                         [(("  " if row["parent"] else "") + row["unit"], row["instances"], *[f"{row[part]:.3f}" for part in CLASSES],
                           f"{row['total']:.3f}") for row in table])
    if shared:
        text += ["", "The shared clock tree split by the registers and macros that it clocks (internal and switching, mW)", ""]
        text += format_table(["unit", "sinks", "share"], [(unit, count, f"{mw:.3f}") for unit, (count, mw) in sorted(shared.items())])
    text += ["", "Cells placed by each rule", ""]
    text += format_table(["unit", "rules"], [(row["unit"], row["rule"]) for row in table if not row["parent"]], ["<", "<"])
    if memories:
        text += ["", "Memories (duty is the share of the whole workload with the pin high)", ""]
        duties = defaultdict(list)
        for name, cell, pin, kind, rate, duty, pin_mw in memory_pins:
            if kind == "input":
                duties[name].append(f"{pin} {duty:.2f} %")
        text += format_table(["instance", "unit", "power", "fixed", "clock pins", "clock share", "inputs high"],
                             [(name, unit, f"{power:.3f}", f"{fixed_mw:.3f}", f"{clock_mw:.3f}", f"{share:.1f} %", ", ".join(duties[name]))
                              for name, cell, unit, power, fixed_mw, clock_mw, share in memories],
                             ["<", "<", ">", ">", ">", ">", "<"])
    text += ["", "Register groups by the power that a clock gate could save (mW, first 25)", ""]
    text += format_table(["unit", "group", "flops", "gated", "clock pins", "buffers", "change max", "change sum", "saving high", "saving low"],
                         [(group["unit"], group["group"], group["flops"], group["gated"], f"{group['clock_pin_mw']:.4f}", f"{group['buffers_mw']:.4f}",
                           f"{group['change_low']:.3f}", f"{group['change_high']:.3f}", f"{group['saving_high_mw']:.4f}",
                           f"{group['saving_low_mw']:.4f}") for group in registers[:25]])
    text += ["", "Clock network cells", ""]
    text += format_table(["cell", "count"], sorted(clock_cells.items(), key=lambda item: -item[1]))
    text += ["", "Clocks: " + ", ".join(f"{source} {period:.4f} ns ({count} registers)" for source, period, count in dict.fromkeys(clocks)),
             "Clock pin energy per edge: " + ", ".join(f"{cell} {joules * 1e15:.3f} fJ ({estimate[cell]})" for cell, joules in sorted(energy.items())),
             "Clock gate cost per edge: " + (f"{gate_energy * 1e15:.3f} fJ (median of the level's clock gates)" if gate_energy else "none subtracted, the level has no clock gate"),
             "", "Rules", "",
             "A cell whose name begins with a unit belongs to that unit. Any other cell takes the unit of all of its loads,",
             "or else of all of its drivers, repeated until nothing changes. A clock cell takes the unit of all of the",
             "registers and macros that it clocks. The rest is glue, or the shared clock tree where a clock cell clocks",
             "more than one unit. Physical cells are in the rows but not in the netlist, and draw no power.",
             "A register group is the flops of one name in one unit, without bit indices and the synthesis suffix.",
             "Change max and change sum bound the share of cycles in which any of its flops changes. Saving high",
             "and saving low are the clock pin and exclusive buffer power times one less that share, less a clock gate.",
             "Gated counts the flops already behind a clock gate.",
             "register_entries.tsv keeps each entry of an array (every index but the last) as a group of its own."]
    if blocks:
        text += ["Each hardened block counts with the power of its own run, split as that run's breakdown."]
    (output / "report.txt").write_text("\n".join(text) + "\n")
    for line in text:
        print(line)


if __name__ == "__main__":
    sys.exit(main())
