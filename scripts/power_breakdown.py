#!/usr/bin/env python3
"""Power breakdown of the sign-off power table."""

import argparse
import collections
import csv
import json
import math
import os
import random
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("flops", "spare flops", "clock buffers, ungated tree", "clock buffers under gates", "clock gates", "logic",
           "macros", "decap", "tie", "antenna", "fill")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
MEMORY_CLOCK_BUFFER = re.compile(r"^memory_clock_buffer_")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
STAGE = re.compile(r"^u_stage\d+$")
# Full-rate flops are those whose clock pin toggles within this fraction of the clock port's rate
FULL_RATE_TOLERANCE = 1e-3
# Above this many inputs a D cone is not evaluated for every input value
EXACT_LEAVES = 16
SAMPLES = 1 << 16


def fail(message):
    print(f"power_breakdown: {message}")
    print("POWER_BREAKDOWN FAIL")
    sys.exit(1)


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")


# Read the per-instance power table
def read_power(path):
    rows = {}
    with open(path, newline="") as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                name, cell = fields[index[0]], fields[index[1]]
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                fail(f"{path} line {number} is unparsed: {line.strip()[:120]}")
            if not name or not cell or not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number} is unparsed: {line.strip()[:120]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                fail(f"{path} line {number}: {name} total {values[3]:g} W is not the sum of its parts")
            if name in rows:
                fail(f"{path} line {number}: {name} is listed twice")
            rows[name] = (cell, *values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


# Read the toggle rates of the activity file, by pin or port
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            if not line.strip():
                continue
            # The file ends with the loop that applies the rates to pins and ports, which holds no rate
            if line.startswith("foreach {objects setter}") and "sta::set_power_pin_activity" in line:
                break
            match = ACTIVITY_LINE.match(line.strip())
            try:
                rate = float(match.group(2)) if match else None
            except ValueError:
                rate = None
            if rate is None or not math.isfinite(rate) or rate < 0.0:
                fail(f"{path} line {number} is unparsed: {line.strip()[:120]}")
            rates[match.group(1).replace("\\", "")] = rate
    if not rates:
        fail(f"{path} holds no activity")
    return rates


# Read cells, pin directions and functions from a Liberty file
LIBERTY_TOKEN = re.compile(r'(?P<open>(?P<group>\w+)\s*\((?P<arguments>[^()]*)\)\s*\{)'
                           r'|(?P<complex>\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;?)'
                           r'|(?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;)'
                           r'|(?P<close>\}\s*;?)|(?P<space>\s+)')


def read_liberty(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{path} line {text.count(chr(10), 0, position) + 1} is unparsed")
        position = match.end()
        if match.group("open"):
            kind = match.group("group")
            argument = match.group("arguments").strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell" and len(stack) == 2:
                cells[argument] = {"pins": {}, "functions": {}, "sequential": False, "clock": None, "gate": None}
            elif len(stack) == 3 and stack[1][0] == "cell" and kind in ("ff", "latch", "statetable"):
                cells[stack[1][1]]["sequential"] = True
        elif match.group("close"):
            if not stack:
                fail(f"{path}: unbalanced closing brace")
            stack.pop()
        elif match.group("simple") and len(stack) >= 2 and stack[1][0] == "cell":
            cell = cells[stack[1][1]]
            key, value = match.group("key"), match.group("value").strip('"')
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["gate"] = {"clock": None, "out": None}
            elif len(stack) == 3 and stack[2][0] == "ff" and key == "clocked_on":
                cell["clock"] = value.strip()
            elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                pin = stack[2][1]
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["functions"][pin] = value
                elif key in ("clock_gate_clock_pin", "clock_gate_out_pin") and value == "true":
                    cell.setdefault("gate_pins", {})[key] = pin
    if stack:
        fail(f"{path} ends inside a group")
    for name, cell in cells.items():
        if cell["gate"] is not None:
            pins = cell.get("gate_pins", {})
            cell["gate"] = {"clock": pins.get("clock_gate_clock_pin"), "out": pins.get("clock_gate_out_pin")}
            if None in cell["gate"].values():
                fail(f"clock gate {name} in {path} has no clock or output pin")
    if not cells:
        fail(f"{path} holds no cell")
    return cells


# Turn a Liberty function into a function of truth tables, which are bit masks under an all-ones mask
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def compile_function(text, cell):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"unparsed function {text} of {cell}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0
    inputs = []

    # Inversion binds first, then XOR, then AND (written or by juxtaposition), then OR
    def primary():
        nonlocal index
        token = tokens[index]
        index += 1
        if token == "!":
            result = f"(~{primary()})"
        elif token == "(":
            result = either()
            if tokens[index] != ")":
                fail(f"unbalanced function {text} of {cell}")
            index += 1
        elif token in ("0", "1"):
            result = "0" if token == "0" else "mask"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                inputs.append(token)
            result = f"v[{token!r}]"
        else:
            fail(f"unparsed function {text} of {cell}")
        while tokens[index] == "'":
            index += 1
            result = f"(~{result})"
        return result

    def exclusive():
        nonlocal index
        result = primary()
        while tokens[index] == "^":
            index += 1
            result = f"({result} ^ {primary()})"
        return result

    def product():
        nonlocal index
        result = exclusive()
        while tokens[index] in ("*", "&") or (tokens[index] and tokens[index] not in ("+", "|", ")", "^", "'")):
            if tokens[index] in ("*", "&"):
                index += 1
            result = f"({result} & {exclusive()})"
        return result

    def either():
        nonlocal index
        result = product()
        while tokens[index] in ("+", "|"):
            index += 1
            result = f"({result} | {product()})"
        return result

    expression = either()
    if tokens[index] is not None:
        fail(f"unparsed function {text} of {cell}")
    return inputs, eval(f"lambda v, mask: ({expression}) & mask", {"__builtins__": {}})


# Read the instances and connections of a flat netlist
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){},]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path} does not hold exactly one flat module")
    statements = text.split(";")
    instances = {}
    inputs = set()
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "input":
                names = [net_name(name) for name in declaration.group(5).split(",")]
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    names = [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
                inputs.update(names)
            continue
        if statement.startswith("assign"):
            fail(f"{path} holds an assign statement, which this script does not follow: {statement[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path} holds an unparsed statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            if nets.startswith("{"):
                pins[pin] = [net_name(net) for net in nets[1:-1].split(",")]
            else:
                pins[pin] = [net_name(nets)] if nets.strip() else []
        if CONNECTION.sub("", body).replace(",", "").strip():
            fail(f"{path}: unparsed connections of {name}: {body[:120]}")
        instances[net_name(name)] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, inputs


# Follow the clock from its port through buffers to the flops, macros and clock gates
def trace_clock(port, instances, loads, cells, buffers):
    ungated, gated, gate_of = set(), set(), {}
    reached = collections.Counter()
    pending = [(port, None)]
    visited = set()
    while pending:
        net, gate = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            library = cells.get(cell)
            if library and library["gate"] and pin == library["gate"]["clock"]:
                reached["clock gate"] += 1
                pending += [(out, name) for out in pins.get(library["gate"]["out"], [])]
            elif cell in buffers and pin == buffers[cell][0]:
                (gated if gate else ungated).add(name)
                gate_of[name] = gate
                pending += [(out, gate) for out in pins.get(buffers[cell][1], [])]
            elif library and library["sequential"] and pin == library["clock"]:
                reached["flop"] += 1
            elif not library and MACRO_CELL.match(cell) and pin.endswith("CLK"):
                reached["macro"] += 1
            else:
                fail(f"the clock reaches {name} ({cell}) pin {pin}, which is no buffer, clock gate, flop or macro clock")
    return ungated, gated, gate_of, reached


# Build the truth table of one variable among count variables
def variable_mask(index, count):
    width = 1 << count
    period = 1 << (index + 1)
    block = ((1 << (1 << index)) - 1) << (1 << index)
    return block * (((1 << width) - 1) // ((1 << period) - 1))


# Decide whether a flop's D is a feedback multiplexer, that is whether some value of the other inputs of its D cone
# makes D follow Q. The answer is "whole cone" or "paths from Q" when it was decided by evaluating every input value,
# "witness" when random values found one that holds, and "undecided" otherwise.
def holds_own_value(flop, instances, driver, cells, functions, depends_on_q, generator):
    q_net = instances[flop][1]["Q"][0]
    d_net = instances[flop][1]["D"][0]

    def is_gate(net):
        source = driver.get(net)
        if net == q_net or not source or source[0] is None:
            return False
        cell = instances[source[0]][0]
        return cell in functions and not cells[cell]["sequential"]

    def collect(cut):
        leaves, order, seen = [], [], set()
        stack = [(d_net, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if net != q_net and (not is_gate(net) or (cut and not depends_on_q(net, q_net))):
                leaves.append(net)
                continue
            if net == q_net:
                continue
            stack.append((net, True))
            name, pin = driver[net]
            cell, pins = instances[name]
            for input_pin in functions[cell][pin][0]:
                stack.append((pins[input_pin][0], False))
        return leaves, order

    def evaluate(values, order, mask):
        cofactors = []
        for q_value in (0, mask):
            value = dict(values)
            value[q_net] = q_value
            for net in order:
                name, pin = driver[net]
                cell, pins = instances[name]
                inputs, function = functions[cell][pin]
                try:
                    value[net] = function({input_pin: value[pins[input_pin][0]] for input_pin in inputs}, mask)
                except KeyError:
                    fail(f"the D cone of {flop} holds a combinational loop at {name}")
            cofactors.append(value[d_net])
        return cofactors[1] & ~cofactors[0] & mask

    def exhaustive(leaves, order):
        count = len(leaves)
        mask = (1 << (1 << count)) - 1
        return evaluate({net: variable_mask(index, count) for index, net in enumerate(leaves)}, order, mask) != 0

    leaves, order = collect(cut=False)
    if len(leaves) <= EXACT_LEAVES:
        return exhaustive(leaves, order), "whole cone"

    # Cut the cone at the nets that do not depend on Q. Every value of the whole cone is then one of the cut cone,
    # so a cut cone that never follows Q proves that the whole cone does not either.
    cut_leaves, cut_order = collect(cut=True)
    if len(cut_leaves) <= EXACT_LEAVES + 4 and not exhaustive(cut_leaves, cut_order):
        return False, "paths from Q"
    mask = (1 << SAMPLES) - 1
    if evaluate({net: generator.getrandbits(SAMPLES) for net in leaves}, order, mask):
        return True, "witness"
    return False, "undecided"


def megawatts(value):
    return value * 1e3


def blank():
    return [0, 0.0, 0.0, 0.0, 0.0]


def tally(names, power):
    values = blank()
    for name in names:
        row = power[name]
        values[0] += 1
        for position in range(4):
            values[position + 1] += row[position + 1]
    return values


# Connect the nets of the netlist. Macro pins are taken as loads, since only their clock pins matter here.
def connect(instances, inputs, cells):
    driver = {net: (None, net) for net in inputs}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = cells[cell]["pins"] if cell in cells else {}
        for pin, nets in pins.items():
            if cell in cells and pin not in directions:
                fail(f"{name} ({cell}) has a pin {pin} that the Liberty cell lacks")
            for net in nets:
                if directions.get(pin) == "output":
                    if net in driver:
                        fail(f"net {net} has two drivers, {driver[net][0]} and {name}")
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return driver, loads


# Compile the functions of the combinational cells, and find the buffers and inverters among them
def cell_functions(cells):
    functions = {}
    buffers = {}
    for name, cell in cells.items():
        if cell["sequential"] or cell["gate"]:
            continue
        outputs = [pin for pin, direction in cell["pins"].items()
                   if direction == "output" and pin in cell["functions"]]
        functions[name] = {pin: compile_function(cell["functions"][pin], name) for pin in outputs}
        if len(outputs) == 1 and len(functions[name][outputs[0]][0]) == 1:
            source = functions[name][outputs[0]][0][0]
            if re.fullmatch(rf"\(?!?\(?{source}\)?\)?", cell["functions"][outputs[0]].replace(" ", "")):
                buffers[name] = (source, outputs[0])
    return functions, buffers


# Sort an instance into its class
def class_of(name, cell, cells, ungated, gated):
    library = cells.get(cell)
    if library is None:
        return "macros"
    if library["gate"]:
        return "clock gates"
    if library["sequential"]:
        return "spare flops" if SPARE_FLOP.match(name) else "flops"
    if name in ungated:
        return "clock buffers, ungated tree"
    if name in gated:
        return "clock buffers under gates"
    if cell.startswith("sg13g2_decap_"):
        return "decap"
    if cell.startswith("sg13g2_fill_"):
        return "fill"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if cell.startswith("sg13g2_antenna"):
        return "antenna"
    return "logic"


# Compare the classes with the sign-off's own split of the same table
REPORT_FIGURES = (("power_mw", CLASSES),
                  ("clock_power_mw", ("clock buffers, ungated tree", "clock buffers under gates", "clock gates")),
                  ("sequential_power_mw", ("flops", "spare flops")),
                  ("macro_power_mw", ("macros",)),
                  ("combinational_power_mw", ("logic", "decap", "tie", "antenna", "fill")))


def compare_report(path, by_class):
    need_file(path, "sign-off report")
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
    except (ValueError, KeyError, TypeError):
        figures = None
    if not isinstance(figures, dict):
        fail(f"{path} holds no figures")
    for figure, classes in REPORT_FIGURES:
        ours = megawatts(sum(by_class[name][4] for name in classes))
        theirs = figures.get(figure)
        if not isinstance(theirs, (int, float)):
            fail(f"{path} has no figure {figure}")
        summed = "all classes" if classes == CLASSES else " + ".join(classes)
        if abs(ours - theirs) > 1e-6 * abs(theirs) + 1e-9:
            fail(f"{figure} is {theirs:.6f} mW in {path}, but {ours:.6f} mW from {summed}")
        say(f"{figure} {theirs:.3f} mW in the sign-off report equals {summed}")


# Name the unit of an instance: its first hierarchy level, or its stage inside the FFT
def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "(no unit)"
    if parts[0] == "u_fft":
        return f"u_fft.{parts[1]}" if len(parts) > 2 and STAGE.match(parts[1]) else "u_fft (other)"
    return parts[0]


# Name the register of a flop: its name without the synthesis suffix and without any index
def register_group(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_\w+_$", "", name))


# Find whether a net depends on a flop's Q through combinational cells
def q_dependence(instances, driver, functions):
    known = {}

    def depends_on_q(net, q_net):
        key = (net, q_net)
        if key not in known:
            stack, seen, found = [net], set(), False
            while stack:
                current = stack.pop()
                if current == q_net:
                    found = True
                    break
                if current in seen:
                    continue
                seen.add(current)
                source = driver.get(current)
                if not source or source[0] is None:
                    continue
                cell, pins = instances[source[0]]
                if cell in functions and source[1] in functions[cell]:
                    stack += [pins[pin][0] for pin in functions[cell][source[1]][0]]
            known[key] = found
        return known[key]

    return depends_on_q


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off table by class, unit and register group")
    parser.add_argument("power", help="instances.tsv of the sign-off power check")
    parser.add_argument("--activity", required=True, help="activity.tcl that the power check read")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for pin directions and functions")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--groups", type=int, default=20, help="register groups to list")
    parser.add_argument("--csv", required=True, help="table of the figures to write")
    parser.add_argument("--report", help="report.json of the same sign-off run, whose power figures are compared")
    args = parser.parse_args()

    # Read the inputs
    for path, what in ((args.power, "power table"), (args.activity, "activity file"), (args.netlist, "netlist"),
                       (args.liberty, "Liberty file"), (args.report, "sign-off report")):
        if path is not None:
            need_file(path, what)
    power = read_power(args.power)
    say(f"{len(power):,} instances from {args.power}")
    activity = read_activity(args.activity)
    say(f"{len(activity):,} activity entries from {args.activity}")
    cells = read_liberty(args.liberty)
    say(f"{len(cells)} cells from {args.liberty}")
    instances, inputs = read_netlist(args.netlist)
    say(f"{len(instances):,} instances from {args.netlist}")

    # Match the table with the netlist
    missing = sorted(name for name in power if name not in instances)
    extra = sorted(name for name in instances if name not in power)
    if missing or extra:
        fail(f"{len(missing)} instances of the table are not in the netlist (first {missing[:3]}), "
             f"{len(extra)} of the netlist not in the table (first {extra[:3]})")
    for name, (cell, *_) in power.items():
        if instances[name][0] != cell:
            fail(f"{name} is {cell} in the table but {instances[name][0]} in the netlist")
        if cell not in cells and not MACRO_CELL.match(cell):
            fail(f"{name}: no Liberty cell {cell}")
        if cell in cells and cells[cell]["sequential"] and not cells[cell]["gate"]:
            for pin in ("D", "Q", cells[cell]["clock"]):
                if len(instances[name][1].get(pin) or []) != 1:
                    fail(f"{name} ({cell}) has no connected pin {pin}")
    functions, buffers = cell_functions(cells)
    driver, loads = connect(instances, inputs, cells)
    if args.clock not in inputs:
        fail(f"the netlist has no input port {args.clock}")

    # Trace the clock tree and sort the instances into classes
    ungated, gated, gate_of, reached = trace_clock(args.clock, instances, loads, cells, buffers)
    memory_buffers = sorted(name for name in ungated if MEMORY_CLOCK_BUFFER.match(name))
    say(f"clock tree from {args.clock}: {len(ungated)} buffers up to the clock gates, {reached['clock gate']} clock "
        f"gates, {len(gated)} buffers under them; it reaches {reached['flop']:,} flop and {reached['macro']} macro "
        f"clock pins")
    kind = {name: class_of(name, row[0], cells, ungated, gated) for name, row in power.items()}
    members = collections.defaultdict(list)
    for name in power:
        members[kind[name]].append(name)
    sequential = members["flops"] + members["spare flops"]
    if reached["flop"] != len(sequential):
        fail(f"the clock tree reaches {reached['flop']} flop clock pins, but the table holds {len(sequential)} flops")

    # Sum the classes and check them against the table
    table = tally(power, power)
    by_class = {name: tally(members[name], power) for name in CLASSES}
    summed = [sum(values[position] for values in by_class.values()) for position in range(5)]
    if summed[0] != table[0] or abs(summed[4] - table[4]) > 1e-9 * abs(table[4]):
        fail(f"the classes hold {summed[0]} instances and {megawatts(summed[4]):.6f} mW, "
             f"the table {table[0]} and {megawatts(table[4]):.6f} mW")
    print()
    print(f"{'class':<30}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>10}{'total mW':>10}{'share':>8}")
    for name in CLASSES + ("table",):
        count, internal, switching, leakage, total = by_class.get(name, table)
        print(f"{name:<30}{count:>8,}{megawatts(internal):>10.3f}{megawatts(switching):>11.3f}"
              f"{megawatts(leakage):>10.4f}{megawatts(total):>10.3f}{100.0 * total / table[4]:>7.1f}%")
    memory = tally(memory_buffers, power)
    say(f"the classes add up to the table's total: {summed[0]:,} instances, {megawatts(summed[4]):.3f} mW")
    if args.report:
        compare_report(args.report, by_class)
    say(f"the ungated tree includes the {memory[0]} memory clock buffers, {megawatts(memory[4]):.3f} mW")

    # Measure the clock rate at every flop's clock pin
    clock_rate = activity.get(args.clock)
    if clock_rate is None:
        fail(f"no activity for the clock port {args.clock} in {args.activity}")
    if clock_rate <= 0.0:
        fail(f"the clock port {args.clock} does not toggle in {args.activity}")
    ratio = {}
    for name in sequential:
        pin = f"{name}.{cells[power[name][0]]['clock']}"
        if pin not in activity:
            fail(f"no activity for the clock pin {pin} in {args.activity}")
        ratio[name] = activity[pin] / clock_rate

    # Sum by unit, with the clock buffers under each unit's own gates beside it
    by_unit = collections.defaultdict(list)
    for name in power:
        by_unit[unit_of(name)].append(name)
    under = collections.defaultdict(list)
    for name in gated:
        under[unit_of(gate_of[name])].append(name)
    stages = sorted((unit for unit in by_unit if unit.startswith("u_fft.")),
                    key=lambda unit: int(unit.split("stage")[1]))
    fft = stages + [unit for unit in by_unit if unit == "u_fft (other)"]
    by_unit["u_fft"] = sum((by_unit[unit] for unit in fft), [])
    under["u_fft"] = sum((under[unit] for unit in fft), [])
    others = sorted((unit for unit in by_unit if not unit.startswith("u_fft") and unit != "(no unit)"),
                    key=lambda unit: -tally(by_unit[unit], power)[4])
    listing = (["u_fft"] if fft else []) + fft + others + (["(no unit)"] if "(no unit)" in by_unit else [])
    print()
    print(f"{'unit':<24}{'cells':>8}{'total mW':>10}{'share':>8}{'flops':>7}{'flop mW':>9}{'gates mW':>10}"
          f"{'macro mW':>10}{'other mW':>10}{'buffers under its gates':>26}")
    unit_rows = []
    for unit in listing:
        names = by_unit[unit]
        row = {"all": tally(names, power), "under its gates": tally(under[unit], power)}
        for name in ("flops", "clock gates", "macros"):
            row[name] = tally([member for member in names if kind[member] == name], power)
        other = row["all"][4] - row["flops"][4] - row["clock gates"][4] - row["macros"][4]
        label = f"  {unit}" if unit in fft else unit
        buffers_text = f"{row['under its gates'][0]:,} {megawatts(row['under its gates'][4]):.3f} mW" \
            if row["under its gates"][0] else ""
        print(f"{label:<24}{row['all'][0]:>8,}{megawatts(row['all'][4]):>10.3f}"
              f"{100.0 * row['all'][4] / table[4]:>7.1f}%{row['flops'][0]:>7,}{megawatts(row['flops'][4]):>9.3f}"
              f"{megawatts(row['clock gates'][4]):>10.3f}{megawatts(row['macros'][4]):>10.3f}"
              f"{megawatts(other):>10.3f}{buffers_text:>26}")
        unit_rows.append((unit, row))
    if "(no unit)" in by_unit:
        say("cells without a unit name: " + ", ".join(
            f"{name} {count:,} ({megawatts(total):.3f} mW)" for name in CLASSES
            for count, *_, total in [tally([member for member in by_unit["(no unit)"] if kind[member] == name],
                                           power)] if count))
    say("the clock buffers of the tree carry no unit name, so those under each unit's own clock gates are given "
        "beside it")

    # Group the flops by register
    groups = collections.defaultdict(list)
    for name in members["flops"]:
        groups[register_group(name)].append(name)
    ranked = sorted(groups, key=lambda group: (-tally(groups[group], power)[4], group))
    print()
    print(f"{'register group':<56}{'flops':>7}{'total mW':>10}{'uW/flop':>9}{'clock':>8}")
    group_rows = []
    for group in ranked[:args.groups]:
        values = tally(groups[group], power)
        clock = sum(ratio[name] for name in groups[group]) / values[0]
        print(f"{group:<56}{values[0]:>7,}{megawatts(values[4]):>10.3f}{1e6 * values[4] / values[0]:>9.2f}"
              f"{100.0 * clock:>7.1f}%")
        group_rows.append((group, values, clock))
    listed = sum(values[4] for _, values, _ in group_rows)
    say(f"{len(groups):,} register groups; the {len(group_rows)} listed draw {megawatts(listed):.3f} mW, "
        f"{100.0 * listed / by_class['flops'][4]:.1f}% of the flops' {megawatts(by_class['flops'][4]):.3f} mW "
        f"('clock' is the mean share of {args.clock}'s edges that reach a group's clock pins)")

    # Find the full-rate flops that can hold their own value through D
    full_rate = sorted(name for name in sequential if abs(ratio[name] - 1.0) <= FULL_RATE_TOLERANCE)
    candidates = [name for name in full_rate if kind[name] == "flops"]
    depends_on_q = q_dependence(instances, driver, functions)
    generator = random.Random(1)
    feedback = []
    undecided = []
    methods = collections.Counter()
    mux2 = 0
    for name in candidates:
        source = driver.get(instances[name][1]["D"][0])
        if source and source[0] and instances[source[0]][0].startswith("sg13g2_mux2"):
            data = instances[source[0]][1].get("A0", []) + instances[source[0]][1].get("A1", [])
            mux2 += instances[name][1]["Q"][0] in data
        found, method = holds_own_value(name, instances, driver, cells, functions, depends_on_q, generator)
        methods[method] += 1
        if found:
            feedback.append(name)
        elif method == "undecided":
            undecided.append(name)
    if undecided:
        fail(f"{len(undecided)} full-rate flops are undecided, neither shown to hold nor shown not to "
             f"(first {undecided[:3]})")
    feedback_units = collections.defaultdict(list)
    for name in feedback:
        feedback_units[unit_of(name)].append(name)
    print()
    print(f"{'feedback multiplexer flops':<30}{'flops':>7}{'total mW':>10}  registers")
    feedback_rows = []
    for unit in sorted(feedback_units, key=lambda unit: -tally(feedback_units[unit], power)[4]) + ["all"]:
        names = feedback if unit == "all" else feedback_units[unit]
        values = tally(names, power)
        registers = collections.Counter(register_group(name) for name in names)
        listed = "" if unit == "all" else ", ".join(
            f"{register.split('.', 1)[1]} {count}" for register, count in sorted(registers.items(), key=lambda item: (
                -item[1], item[0])))
        print(f"{unit:<30}{values[0]:>7,}{megawatts(values[4]):>10.3f}  {listed}")
        feedback_rows.append((unit, values))
        if unit != "all":
            for register in sorted(registers):
                feedback_rows.append((register, tally([name for name in names if register_group(name) == register],
                                                      power)))
    say(f"{len(full_rate)} flops are clocked on every edge "
        f"({sum(1 for name in full_rate if kind[name] == 'spare flops')} of them spares), and {len(feedback)} of the "
        f"{len(candidates)} others can hold their own value through D")
    say("decided by " + ", ".join(f"{method} {methods[method]}" for method in ("whole cone", "paths from Q", "witness")))
    say(f"{mux2} of the {len(candidates)} take D straight from a mux2 cell with Q on a data input")

    # Count the flops' clock edges that the workload gates off
    print()
    edge_rows = []
    for label, names in (("all flops", sequential), ("flops without spares", members["flops"])):
        delivered = sum(ratio[name] for name in names)
        share = 1.0 - delivered / len(names)
        print(f"{label:<22}{len(names):>7,} flops, {delivered:>10,.1f} of {len(names):,} edges a cycle reach "
              f"them, {100.0 * share:.1f}% gated off")
        edge_rows.append((label, len(names), delivered, share))
    say(f"{args.clock} toggles at {clock_rate / 2e6:.3f} MHz (two transitions a cycle) in {args.activity}")

    # Write the figures
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["section", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                         "share_percent", "per_cell_uw", "clock_percent"])

        def write(section, name, values, clock=""):
            count, internal, switching, leakage, total = values
            writer.writerow([section, name, count, f"{megawatts(internal):.6f}", f"{megawatts(switching):.6f}",
                             f"{megawatts(leakage):.6f}", f"{megawatts(total):.6f}",
                             f"{100.0 * total / table[4]:.3f}", f"{1e6 * total / count:.4f}" if count else "", clock])

        write("total", "table", table)
        for name in CLASSES:
            write("class", name, by_class[name])
        write("class detail", "memory clock buffers", memory)
        for unit, row in unit_rows:
            for key in ("all", "flops", "clock gates", "macros", "under its gates"):
                write(f"unit {key}", unit, row[key])
        for group, values, clock in group_rows:
            write("register group", group, values, f"{100.0 * clock:.3f}")
        for unit, values in feedback_rows:
            write("feedback multiplexer flops", unit, values, "100.000")
        for label, count, delivered, share in edge_rows:
            writer.writerow(["clock edges gated off", label, count, "", "", "", "", f"{100.0 * share:.3f}", "",
                             f"{100.0 * delivered / count:.3f}"])
    say(f"wrote {args.csv}")
    print("POWER_BREAKDOWN PASS")


if __name__ == "__main__":
    main()
