#!/usr/bin/env python3
"""Cone of report_ready in a flat netlist."""

import argparse
import itertools
import os
import re
import sys

PORT = "report_ready"
REGISTERS = ("u_report.report_data", "u_report.report_valid", "u_report.holding_valid",
             "u_report.u_queue.read_pointer", "u_report.u_queue.count")
# Widths as in the RTL, with the report queue's DEPTH_LOG2 of 3. A missing bit is found only against these.
WIDTHS = {"u_report.report_data": 64, "u_report.report_valid": 1, "u_report.holding_valid": 1,
          "u_report.u_queue.read_pointer": 3, "u_report.u_queue.count": 4}
SELECT_GATE = re.compile(r"^sg13g2_(mux2|a22oi|a21o|nor2b|and2)_\d+$")
FLOP_NAME = re.compile(r"^(?P<register>[\w.]+?)(?:\[(?P<bit>\d+)\])?\$_DFF_\w+_$")


class Unreadable(Exception):
    pass


def say(message):
    print(f"check_report_ready: {message}", flush=True)


# Liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Unreadable(f"{path} line {line}: unparsed text")
    return tokens


# Parse groups into nested dictionaries: kind, arguments, simple attributes, child groups
def liberty_groups(tokens, path):
    root = {"kind": None, "arguments": [], "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced closing brace")
            stack.pop()
            index += 1
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if index + 1 >= count:
            raise Unreadable(f"{path}: ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[index + 2:end]).strip('"')
            stack[-1]["attributes"][token] = value
            index = end + 1 if end < count and tokens[end] == ";" else end
        elif following == "(":
            end = index + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            if end + 1 >= count:
                raise Unreadable(f"{path}: ends inside {token}")
            if tokens[end + 1] == "{":
                group = {"kind": token, "arguments": arguments, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            raise Unreadable(f"{path}: unparsed statement at {token} {following}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: ends inside a group")
    return root


# Evaluate a Liberty function for one assignment of its inputs
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!'*&+|^()])")


def function_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"unparsed function {text}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def evaluate(tokens, values):
    position = 0

    # Bind inversion first, then XOR, then AND (written or by juxtaposition), then OR
    def primary():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("function ends early")
        token = tokens[position]
        position += 1
        if token == "!":
            result = not primary()
        elif token == "(":
            result = either()
            if position >= len(tokens) or tokens[position] != ")":
                raise Unreadable("unbalanced function")
            position += 1
        elif token in ("0", "1"):
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            raise Unreadable(f"unknown function input {token}")
        while position < len(tokens) and tokens[position] == "'":
            result = not result
            position += 1
        return result

    def exclusive():
        nonlocal position
        result = primary()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            result = primary() != result
        return result

    def both():
        nonlocal position
        result = exclusive()
        while position < len(tokens) and tokens[position] not in ("+", "|", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            result = exclusive() and result
        return result

    def either():
        nonlocal position
        result = both()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            result = both() or result
        return result

    result = either()
    if position != len(tokens):
        raise Unreadable("unparsed function tail")
    return result


def truth_table(function, inputs):
    tokens = function_tokens(function)
    rows = itertools.product((False, True), repeat=len(inputs))
    return tuple(evaluate(tokens, dict(zip(inputs, bits))) for bits in rows)


# Sort each cell into a kind by its Liberty description
def read_cells(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no Liberty file {path}")
    with open(path) as file:
        root = liberty_groups(liberty_tokens(file.read(), path), path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    cells = {}
    for group in libraries[0]["groups"]:
        if group["kind"] != "cell" or len(group["arguments"]) != 1:
            continue
        name = group["arguments"][0]
        pins = {}
        functions = {}
        enables = set()
        for pin in group["groups"]:
            if pin["kind"] != "pin":
                continue
            direction = pin["attributes"].get("direction")
            if direction is None:
                raise Unreadable(f"{path}: pin {pin['arguments']} of {name} has no direction")
            for pin_name in pin["arguments"]:
                pins[pin_name] = direction
                if "function" in pin["attributes"]:
                    functions[pin_name] = pin["attributes"]["function"]
                if pin["attributes"].get("clock_gate_enable_pin") == "true":
                    enables.add(pin_name)
        inputs = sorted(pin for pin, direction in pins.items() if direction == "input")
        outputs = sorted(pin for pin, direction in pins.items() if direction == "output")
        kind = "logic"
        if any(child["kind"] in ("ff", "ff_bank") for child in group["groups"]):
            kind = "flop"
        elif any(child["kind"] in ("latch", "latch_bank", "statetable") for child in group["groups"]):
            kind = "clock gate" if "clock_gating_integrated_cell" in group["attributes"] else "latch"
        elif len(outputs) == 1 and outputs[0] in functions:
            table = truth_table(functions[outputs[0]], inputs)
            if len(inputs) == 1:
                kind = {(False, True): "buffer", (True, False): "inverter"}.get(table, "logic")
            elif inputs == ["A0", "A1", "S"] and table == truth_table("(!S*A0)+(S*A1)", inputs):
                kind = "mux"
        cells[name] = {"kind": kind, "pins": pins, "functions": functions, "enables": enables}
    if not cells:
        raise Unreadable(f"{path} describes no cells")
    return cells


# Netlist reader

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*"
                           r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def verilog_tokens(text, path):
    tokens = []
    lines = []
    line = 1
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if not (token[0].isspace() or token.startswith(("//", "/*", "(*"))):
            tokens.append(token)
            lines.append(line)
        line += token.count("\n")
    if position != len(text):
        raise Unreadable(f"{path} line {line}: unparsed text {text[position:position + 40]!r}")
    return tokens, lines


def is_name(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


def plain(token):
    return token[1:] if token[0] == "\\" else token


# Parse one flat module into declarations, assignments and instances
class Module:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Unreadable(f"no netlist {path}")
        with open(path) as file:
            self.tokens, self.lines = verilog_tokens(file.read(), path)
        self.path = path
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.assignments = []
        self.instances = {}
        self.name = None
        self.parse()

    def fail(self, message):
        index = min(self.position, len(self.tokens) - 1)
        line = self.lines[index] if self.tokens else 0
        raise Unreadable(f"{self.path} line {line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected {expected}, found {token}")
        self.position += 1
        return token

    def take_name(self):
        token = self.take()
        if not is_name(token):
            self.fail(f"expected a name, found {token}")
        return plain(token)

    def take_number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found {token}")
        return int(token)

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            self.take("module")
            modules += 1
            if modules > 1:
                self.fail("more than one module; a flat netlist is expected")
            self.name = self.take_name()
            self.take("(")
            while self.peek() != ")":
                token = self.peek()
                if token in DECLARATIONS:
                    self.fail("ANSI port declarations are not read")
                self.take_name()
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.item()
            self.take("endmodule")
        if modules == 0:
            self.fail("no module")

    def item(self):
        keyword = self.peek()
        if keyword in DECLARATIONS:
            self.take()
            if self.peek() == "wire":
                self.take()
            bits = None
            if self.peek() == "[":
                self.take()
                high = self.take_number()
                self.take(":")
                low = self.take_number()
                self.take("]")
                bits = (high, low)
            while True:
                name = self.take_name()
                if keyword in ("input", "output", "inout"):
                    self.directions[name] = keyword
                if name in self.ranges and self.ranges[name] != bits:
                    self.fail(f"{name} is declared twice with different widths")
                self.ranges[name] = bits
                if self.peek() != ",":
                    break
                self.take()
            self.take(";")
        elif keyword == "assign":
            self.take()
            while True:
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.assignments.append((target, source, self.lines[self.position - 1]))
                if self.peek() != ",":
                    break
                self.take()
            self.take(";")
        elif is_name(keyword):
            cell = self.take_name()
            if self.peek() == "#":
                self.fail(f"parameters on {cell} are not read")
            name = self.take_name()
            if name in self.instances:
                self.fail(f"instance {name} appears twice")
            connections = {}
            self.take("(")
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail(f"connection by position on {name}")
                self.take(".")
                pin = self.take_name()
                self.take("(")
                connections[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            self.instances[name] = (cell, connections)
        else:
            self.fail(f"unparsed statement at {keyword}")

    # Expressions stay as trees until every declaration is known
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concatenation", parts)
        if "'" in token:
            self.take()
            size = token.split("'")[0]
            if not size:
                self.fail(f"unsized constant {token}")
            return ("constant", int(size))
        name = self.take_name()
        if self.peek() != "[":
            return ("name", name)
        self.take()
        high = self.take_number()
        low = high
        if self.peek() == ":":
            self.take()
            low = self.take_number()
        self.take("]")
        return ("select", name, high, low)

    # Expand an expression into its bits, most significant first; constants give None
    def bits(self, expression):
        kind = expression[0]
        if kind == "concatenation":
            return [bit for part in expression[1] for bit in self.bits(part)]
        if kind == "constant":
            return [None] * expression[1]
        name = expression[1]
        declared = self.ranges.get(name)
        if kind == "name":
            if declared is None:
                return [name]
            high, low = declared
        else:
            if declared is None:
                raise Unreadable(f"{self.path}: {name} is selected but not declared as a bus")
            high, low = expression[2], expression[3]
            inside = sorted(declared)
            if not all(inside[0] <= index <= inside[1] for index in (high, low)):
                raise Unreadable(f"{self.path}: {name}[{high}:{low}] is outside its declaration")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Join every net to the cell pins on it, with assignments merged into one node
def connect(module, cells):
    bus_bits = {f"{name}[{index}]" for name, bits in module.ranges.items() if bits
                for index in range(min(bits), max(bits) + 1)}
    for name, bits in module.ranges.items():
        if bits is None and name in bus_bits:
            raise Unreadable(f"{module.path}: net {name} has the name of a bus bit")

    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    tied = set()
    for target, source, line in module.assignments:
        target_bits = module.bits(target)
        source_bits = module.bits(source)
        if len(target_bits) != len(source_bits):
            raise Unreadable(f"{module.path} line {line}: assignment of {len(source_bits)} bits to {len(target_bits)}")
        for target_bit, source_bit in zip(target_bits, source_bits):
            if target_bit is None:
                raise Unreadable(f"{module.path} line {line}: assignment to a constant")
            if source_bit is None:
                tied.add(target_bit)
            elif root(target_bit) != root(source_bit):
                parent[root(target_bit)] = root(source_bit)

    pins = {}
    for instance, (cell, connections) in module.instances.items():
        described = cells.get(cell)
        for pin, expression in connections.items():
            bits = module.bits(expression) if expression else []
            if described is not None:
                if pin not in described["pins"]:
                    raise Unreadable(f"{module.path}: {instance} ({cell}) has no pin {pin}")
                if len(bits) > 1:
                    raise Unreadable(f"{module.path}: {instance} ({cell}) pin {pin} takes {len(bits)} bits")
                direction = described["pins"][pin]
            else:
                direction = None
            for bit in bits:
                if bit is not None:
                    pins.setdefault(root(bit), []).append((instance, pin, direction))

    ports = {}
    for name, direction in module.directions.items():
        for bit in module.bits(("name", name)):
            ports.setdefault(root(bit), []).append((bit, direction))
    return {"pins": pins, "ports": ports, "root": root, "tied": {root(net) for net in tied}}


# Instances as cells with their input and output nets
def instance_pins(module, connection, instance):
    cell, connections = module.instances[instance]
    described = connection["cells"].get(cell)
    inputs = {}
    outputs = {}
    for pin, expression in connections.items():
        bits = module.bits(expression) if expression else []
        if bits and bits[0] is not None:
            net = connection["root"](bits[0])
            direction = described["pins"][pin] if described else None
            (outputs if direction == "output" else inputs)[pin] = net
    return inputs, outputs


def kind_of(connection, instance):
    cell = connection["module"].instances[instance][0]
    return connection["cells"][cell]["kind"] if cell in connection["cells"] else None


class Findings:
    def __init__(self):
        self.count = 0

    def add(self, message):
        self.count += 1
        if self.count <= 40:
            say(f"  {message}")
        elif self.count == 41:
            say("  further findings are not listed")


# Walk forward from the port and sort every pin the walk meets
def walk_cone(connection, findings):
    module = connection["module"]
    cells = connection["cells"]
    port = connection["root"](PORT)
    cone = {port: None}
    followed = set()
    ends = {}
    queue = [port]
    while queue:
        net = queue.pop()
        for bit, direction in connection["ports"].get(net, []):
            if bit != PORT:
                findings.add(f"{PORT} reaches the {direction} port {bit}")
        if net in connection["tied"]:
            findings.add(f"net {net} of the cone is tied to a constant")
        for instance, pin, direction in connection["pins"].get(net, []):
            cell = module.instances[instance][0]
            kind = kind_of(connection, instance)
            if direction == "output":
                if cone[net] != instance:
                    findings.add(f"net {net} of the cone is also driven by {instance} ({cell}) pin {pin}")
                continue
            if kind == "flop":
                match = FLOP_NAME.match(instance)
                register = bool(match) and match["register"] in REGISTERS
                if pin == "D" and register:
                    ends[instance] = net
                elif register:
                    findings.add(f"{PORT} reaches pin {pin} of {instance} ({cell}), not D")
                else:
                    findings.add(f"{PORT} reaches {instance} ({cell}) pin {pin}, a flop of none of the five registers")
                continue
            if kind == "clock gate":
                role = "enable" if pin in cells[cell]["enables"] else "pin"
                findings.add(f"{PORT} reaches the clock gate {instance} ({cell}), {role} {pin}")
                continue
            if kind == "mux" and pin != "S":
                findings.add(f"{PORT} reaches multiplexer {instance} ({cell}) on {pin}, not S")
                continue
            if kind not in ("buffer", "inverter") and not SELECT_GATE.match(cell):
                findings.add(f"{PORT} reaches {instance} ({cell}) pin {pin}, a cell the select may not use")
                continue
            if instance in followed:
                continue
            followed.add(instance)
            outputs = instance_pins(module, connection, instance)[1]
            if len(outputs) != 1:
                findings.add(f"{instance} ({cell}) in the cone has {len(outputs)} connected outputs")
            for output in outputs.values():
                if output not in cone:
                    cone[output] = instance
                    queue.append(output)
                elif cone[output] != instance:
                    findings.add(f"net {output} of the cone is driven by {cone[output]} and {instance}")
    return cone, followed, ends


# Follow a net back through buffers and inverters, stopping early at any of the given nets
def trace_back(connection, drivers, net, stops=()):
    inverted = False
    seen = set()
    while net not in stops and net in drivers and net not in seen:
        seen.add(net)
        instance = drivers[net]
        kind = kind_of(connection, instance)
        if kind not in ("buffer", "inverter"):
            return net, inverted, instance
        net = next(iter(instance_pins(connection["module"], connection, instance)[0].values()), None)
        inverted ^= kind == "inverter"
    return net, inverted, None


# Evaluate a bit's cone from its D pin for one value of ready, taken and held
def evaluate_bit(connection, cone, sources, net, values, visiting):
    if net == connection["root"](PORT):
        return values["ready"]
    if net in sources:
        name, inverted = sources[net]
        return values[name] != inverted
    instance = cone[net]
    if instance in visiting:
        raise Unreadable(f"combinational loop through {instance}")
    visiting.add(instance)
    described = connection["cells"][connection["module"].instances[instance][0]]
    inputs = instance_pins(connection["module"], connection, instance)[0]
    known = {pin: evaluate_bit(connection, cone, sources, input_net, values, visiting)
             for pin, input_net in inputs.items()}
    visiting.discard(instance)
    output = next(pin for pin, direction in described["pins"].items() if direction == "output")
    return evaluate(function_tokens(described["functions"][output]), known)


def register_bits():
    for register in REGISTERS:
        width = WIDTHS[register]
        for index in range(width):
            yield register, (f"[{index}]" if width > 1 else "")


# Check each register bit's select and clock
def check_bits(connection, cone, followed, ends, findings):
    module = connection["module"]
    root = connection["root"]
    port = root(PORT)
    drivers = {}
    for net, pins in connection["pins"].items():
        for instance, pin, direction in pins:
            if direction == "output":
                drivers[net] = instance

    # Find the flops by their RTL names
    flops = {}
    for instance, (cell, connections) in module.instances.items():
        match = FLOP_NAME.match(instance)
        if match and match["register"] in REGISTERS:
            if kind_of(connection, instance) != "flop":
                findings.add(f"{instance} is a {cell}, not a flop")
                continue
            flops[match["register"] + (f"[{match['bit']}]" if match["bit"] is not None else "")] = instance
    expected = {f"{register}{suffix}" for register, suffix in register_bits()}
    for name in sorted(set(flops) - expected):
        findings.add(f"{flops[name]} is no bit of the five registers")

    selected = {register: 0 for register in REGISTERS}
    forms = {}
    used = set()
    for register, suffix in register_bits():
        name = f"{register}{suffix}"
        instance = flops.get(name)
        if instance is None:
            findings.add(f"no flop for {name}")
            continue
        if instance not in ends:
            findings.add(f"{PORT} does not reach D of {instance}")
            continue

        # Take the bit's cone back from D to the port and the side inputs
        data = ends[instance]
        members = set()
        sides = set()
        stack = [data]
        while stack:
            net = stack.pop()
            if net == port:
                continue
            driver = cone.get(net)
            if driver is None:
                sides.add(net)
            elif driver not in members:
                members.add(driver)
                stack.extend(instance_pins(module, connection, driver)[0].values())
        used |= members

        # Name the side inputs by the kept next states
        kept = {root(f"{register}_taken{suffix}"): "taken", root(f"{register}_held{suffix}"): "held"}
        sources = {}
        for side in sorted(sides):
            source, inverted, stop = trace_back(connection, drivers, side, kept)
            if source in kept:
                sources[side] = (kept[source], inverted)
            else:
                findings.add(f"the select of {name} reads {side}, not {register}_taken{suffix}"
                             f" or {register}_held{suffix}")
        if len(sources) != len(sides) or {label for label, inverted in sources.values()} != {"taken", "held"}:
            findings.add(f"the select of {name} does not read exactly its two kept next states")
            continue

        gates = sorted(SELECT_GATE.match(module.instances[member][0])[1] for member in members
                       if kind_of(connection, member) not in ("buffer", "inverter"))
        if not 1 <= len(gates) <= 2:
            findings.add(f"the select of {name} has {len(gates)} gates")
            continue

        # Compare D with ready ? taken : held for every value of the three
        wrong = []
        for ready, taken, held in itertools.product((False, True), repeat=3):
            values = {"ready": ready, "taken": taken, "held": held}
            value = evaluate_bit(connection, cone, sources, data, values, set())
            if value != (taken if ready else held):
                wrong.append(f"ready {int(ready)} taken {int(taken)} held {int(held)} gives {int(value)}")
        if wrong:
            findings.add(f"D of {name} is not {PORT} ? taken : held, {wrong[0]}")
            continue

        # Check that the bit runs on the free clock
        clock = instance_pins(module, connection, instance)[0].get("CLK")
        source, inverted, stop = trace_back(connection, drivers, clock)
        if stop is not None or inverted or source != root("clk"):
            where = f"{stop} ({module.instances[stop][0]})" if stop else source
            findings.add(f"{instance} is clocked from {where}, not from clk through buffers")
            continue
        form = " and ".join(gates)
        forms[form] = forms.get(form, 0) + 1
        selected[register] += 1

    for instance in sorted(followed - used):
        findings.add(f"{instance} ({module.instances[instance][0]}) reads the cone of {PORT} but reaches no register")
    return selected, forms


def check(path, cells):
    findings = Findings()
    say(f"reading {path}")
    module = Module(path)
    connection = connect(module, cells)
    connection["module"] = module
    connection["cells"] = cells
    say(f"module {module.name}: {len(module.instances)} instances, {len(connection['pins'])} connected nets")
    if module.directions.get(PORT) != "input" or module.ranges.get(PORT) is not None:
        findings.add(f"{PORT} is not a one-bit input port")
        return findings.count

    cone, followed, ends = walk_cone(connection, findings)
    counts = {}
    for instance in followed:
        kind = kind_of(connection, instance)
        kind = kind if kind in ("buffer", "inverter") else "select gate"
        counts[kind] = counts.get(kind, 0) + 1
    say(f"cone of {PORT}: {len(cone)} nets, {counts.get('buffer', 0)} buffers, {counts.get('inverter', 0)} inverters,"
        f" {counts.get('select gate', 0)} select gates, {len(ends)} register D pins")

    selected, forms = check_bits(connection, cone, followed, ends, findings)
    for register in REGISTERS:
        say(f"{register}: {selected[register]} of {WIDTHS[register]} bits selected last by {PORT}")
    say("selects by gates: " + (", ".join(f"{form} {count}" for form, count in sorted(forms.items())) or "none"))
    return findings.count


def main():
    parser = argparse.ArgumentParser(description=f"{PORT}'s cone in a flat netlist")
    parser.add_argument("--liberty", required=True, help="Liberty file of the standard cells")
    parser.add_argument("netlists", nargs="+", help="flat gate-level netlists")
    arguments = parser.parse_args()

    say(f"accepted from {PORT}: buffers and inverters, one or two select gates (mux2 on S only, a22oi, a21o,"
        " nor2b, and2), buffers and inverters, then D of a bit of " + ", ".join(REGISTERS))
    say("accepted per bit: the gates' other inputs are the bit's _taken and _held nets, directly or through"
        f" buffers and inverters, D = {PORT} ? taken : held, and CLK comes from clk through buffers")
    say("fails on: any other cell or pin in the cone, a clock gate, another flop, a port, a missing bit,"
        " a cone cell that reaches no register, a missing or unreadable file")
    try:
        say(f"reading {arguments.liberty}")
        cells = read_cells(arguments.liberty)
        say(f"{len(cells)} cells described")
    except Unreadable as error:
        say(str(error))
        print("CHECK_REPORT_READY FAIL")
        return 1

    failed = 0
    for path in arguments.netlists:
        try:
            count = check(path, cells)
            verdict = "PASS" if count == 0 else f"FAIL, {count} finding{'s' if count > 1 else ''}"
        except Unreadable as error:
            say(str(error))
            count = 1
            verdict = "FAIL, not read"
        except Exception:
            print("CHECK_REPORT_READY FAIL")
            raise
        say(f"{path}: {verdict}")
        failed += count > 0
    print("CHECK_REPORT_READY " + ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
