#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION = "sde_correlator"
CHAINS = {"sde_correlator": 4, "priego_sde": 20}
CLOCKS = ("clk", "hclk")
HELD_HIGH = ("rst_n", "hresetn", "scan_en", "test_mode")
PERIOD = 40
SPARE_BITS = 64


class Fault(Exception):
    pass


# LIBERTY

def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    children.append((name, arguments) + group())
            if tokens[position] == ";":
                position += 1
        position += 1
        return attributes, children

    cells = {}
    while position < len(tokens):
        if tokens[position] == "cell" and tokens[position + 1] == "(":
            name = tokens[position + 2].strip('"')
            position += 5
            cells[name] = group()
        else:
            position += 1
    return cells


def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise Fault(f"Liberty function '{text}' cannot be read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def product():
        terms = [factor()]
        while peek() not in (None, "+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def factor():
        token = take()
        if token == "!":
            return "~" + factor()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            value = token
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = either()
    if position != len(tokens):
        raise Fault(f"Liberty function '{text}' cannot be read")
    return result


def complete_sum(names, on, care):
    primes = []
    for cube in itertools.product((0, 1, None), repeat=len(names)):
        covered = [m for m in itertools.product((0, 1), repeat=len(names))
                   if all(c is None or c == v for c, v in zip(cube, m))]
        if any(m not in on and m in care for m in covered) or not any(m in on for m in covered):
            continue
        primes.append(cube)
    primes = [p for p in primes if not any(q != p and all(a is None or a == b for a, b in zip(q, p)) for q in primes)]
    if not primes:
        return "1'b0"
    terms = []
    for cube in primes:
        literals = [name if value else "~" + name for name, value in zip(names, cube) if value is not None]
        terms.append(" & ".join(literals) or "1'b1")
    return " | ".join(f"({term})" for term in terms)


# A cell's output is unknown only where its unknown inputs can change it.
# Verilog operators are more pessimistic, for example on a mux whose select
# is unknown and whose inputs are equal.
def truth_primitive(name, expression):
    python = expression.replace("1'b0", "0").replace("1'b1", "1")
    names = list(dict.fromkeys(re.findall(r"[A-Za-z_]\w*", python)))
    function = eval(f"lambda {', '.join(names)}: ({python}) & 1")
    rows = []
    for levels in itertools.product("01x", repeat=len(names)):
        choices = [(0, 1) if level == "x" else (int(level),) for level in levels]
        results = {function(*values) for values in itertools.product(*choices)}
        rows.append(f"    {' '.join(levels)} : {results.pop() if len(results) == 1 else 'x'} ;")
    text = [f"primitive {name} (out, {', '.join(names)});", "  output out;", f"  input {', '.join(names)};",
            "  table"] + rows + ["  endtable", "endprimitive"]
    return "\n".join(text) + "\n", names


# Combinational logic, flops and latches are tables, which Icarus runs several
# times faster than continuous assignments. Flops change Q 1 ns after the
# clock so that no flop behind a deeper branch of the zero-delay clock tree
# samples a value from the same edge.
def cell_model(name, cell, primitives):
    _, children = cell
    pins = {}
    for kind, arguments, attributes, _ in children:
        if kind in ("bus", "bundle"):
            raise Fault(f"cell {name} has a bus pin")
        if kind == "pin":
            for pin in arguments:
                pins[pin] = attributes
    # Ports
    ports = [pin for pin, attributes in pins.items() if attributes.get("direction") != "internal"]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")
    functions = {pin: (pins[pin].get("function") or pins[pin].get("state_function") or "").strip()
                 for pin in ports if pins[pin]["direction"] in ("output", "inout")}

    def signal(expression, label, drive=None):
        if re.fullmatch(r"[A-Za-z_]\w*|1'b[01]", expression):
            if drive:
                lines.append(f"  assign {drive} = {expression};")
            return expression
        primitive = f"scan_shift_{name}_{label}"
        text, inputs = truth_primitive(primitive, expression)
        primitives.append(text)
        if not drive:
            drive = f"cell_{label}"
            lines.append(f"  wire {drive};")
        lines.append(f"  {primitive} ({drive}, {', '.join(inputs)});")
        return drive

    # State nets
    renamed = {}

    def state_nets(state, inverse):
        driven = next((pin for pin, function in functions.items() if function == state), None)
        if driven:
            renamed[state] = driven
        else:
            lines.append(f"  wire {state};")
        target = driven or state
        if any(re.search(rf"\b{inverse}\b", function) for function in functions.values()):
            lines.append(f"  wire {inverse};")
            lines.append(f"  not ({inverse}, {target});")
        return target

    # Flops, latches and clock gates
    for kind, arguments, group, _ in children:
        if kind == "ff":
            clock = signal(liberty_expression(group["clocked_on"]), "clock")
            clear = signal(liberty_expression(group.get("clear", "0")), "clear")
            preset = signal(liberty_expression(group.get("preset", "0")), "preset")
            next_state = signal(liberty_expression(group["next_state"]), "next")
            target = state_nets(*arguments)
            lines.append(f"  scan_shift_flop #1 ({target}, {clock}, {clear}, {preset}, {next_state});")
        elif kind == "latch":
            if "preset" in group:
                raise Fault(f"{name}: a latch with preset is not modelled")
            enable = signal(liberty_expression(group["enable"]), "enable")
            clear = signal(liberty_expression(group.get("clear", "0")), "clear")
            data = signal(liberty_expression(group["data_in"]), "data")
            target = state_nets(*arguments)
            lines.append(f"  scan_shift_latch ({target}, {enable}, {clear}, {data});")
        elif kind == "statetable":
            inputs, state = arguments[0].split(), arguments[1]
            on, off, hold = set(), set(), set()
            rows = [re.split(r"\s*:\s*", row.strip()) for row in group["table"].split(",")]
            for values in itertools.product((0, 1), repeat=len(inputs)):
                for row in rows:
                    levels, result = row[0].split(), row[2]
                    if any(level not in ("L", "H", "-") for level in levels) or result not in ("L", "H", "N"):
                        raise Fault(f"statetable of {name} has edges or unknowns")
                    if all(level == "-" or (level == "H") == bool(value) for level, value in zip(levels, values)):
                        {"L": off, "H": on, "N": hold}[result].add(values)
                        break
            # The clock gate's table either holds or follows its inputs: a latch.
            enable = signal(f"~({complete_sum(inputs, hold, on | off | hold)})", "enable")
            data = signal(complete_sum(inputs, on, on | off), "data")
            lines += [f"  wire {state};", f"  scan_shift_latch ({state}, {enable}, 1'b0, {data});"]

    # Outputs
    for pin, function in functions.items():
        if not function or renamed.get(function) == pin:
            continue
        for state, driven in renamed.items():
            function = re.sub(rf"\b{state}\b", driven, function)
        if "three_state" in pins[pin]:
            lines.append(f"  assign {pin} = ({liberty_expression(pins[pin]['three_state'])}) ? 1'bz : "
                         f"{liberty_expression(function)};")
        else:
            signal(liberty_expression(function), pin, drive=pin)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Cells:
    def __init__(self, liberty):
        self.liberty = liberty

    def pins(self, master):
        if master not in self.liberty:
            return {}
        return {pin: attributes for kind, arguments, attributes, _ in self.liberty[master][1]
                if kind == "pin" for pin in arguments}

    def pin_direction(self, master, pin):
        return self.pins(master).get(pin, {}).get("direction")

    def kinds(self, master):
        return {kind for kind, *_ in self.liberty.get(master, ({}, []))[1]}

    def sequential(self, master):
        return bool(self.kinds(master) & {"ff", "latch", "statetable"})

    def is_scan_flop(self, master):
        return "ff" in self.kinds(master) and "SCD" in self.pins(master)

    def data_pins(self, master):
        if "ff" in self.kinds(master):
            return {"D"}
        return {pin for pin, attributes in self.pins(master).items()
                if attributes.get("clock_gate_enable_pin") == "true"}

    def single_output(self, master):
        outputs = [pin for pin, attributes in self.pins(master).items() if attributes.get("direction") == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def role(self, master, pin):
        kinds = self.kinds(master)
        if "ff" in kinds:
            return "flop" if pin == "SCD" else None
        if "latch" in kinds:
            return "latch" if pin == "D" else None
        pins = self.pins(master)
        inputs = [name for name, attributes in pins.items() if attributes.get("direction") == "input"]
        output = self.single_output(master)
        if inputs != [pin] or output is None or "three_state" in pins[output]:
            return None
        function = re.sub(r"[\s()]", "", pins[output].get("function", ""))
        if function == pin:
            return "buffer"
        if function in (f"!{pin}", f"{pin}'"):
            return "inverter"
        return None

    def state_outputs(self, master):
        return {pin: attributes["function"].strip() == "IQN" for pin, attributes in self.pins(master).items()
                if attributes.get("direction") == "output" and attributes.get("function", "").strip() in ("IQ", "IQN")}


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.wires = []
        self.instances = []
        self.assigns = []

    def bits(self, signal):
        if signal not in self.range:
            return [signal]
        high, low = self.range[signal]
        step = -1 if high >= low else 1
        return [f"{signal}[{i}]" for i in range(high, low + step, step)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)
    position = 0
    modules = {}

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Fault(f"{path} ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Fault(f"{path}: '{expected}' expected, found '{token}'")
        position += 1
        return token

    def expression(module):
        token = take()
        if token == "{":
            bits = expression(module)
            while tokens[position] == ",":
                take()
                bits += expression(module)
            take("}")
            return bits
        if "'" in token:
            width, value = token.split("'")
            width, digits = int(width or 32), value[1:].replace("_", "").lower()
            if value[0].lower() != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return ["1'b" + digit for digit in digits.rjust(width, "0")[-width:]]
        if tokens[position] == "[":
            take()
            high = low = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        return module.bits(token)

    while position < len(tokens):
        take("module")
        module = Module(take())
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                module.ports.append(token)
        take(")")
        take(";")
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take(":")
                    span = (high, int(take()))
                    take("]")
                while True:
                    signal = take()
                    if span:
                        module.range[signal] = span
                    if keyword == "wire":
                        module.wires.append(signal)
                    else:
                        module.direction[signal] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                instance = take()
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    take(")")
                    if tokens[position] == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((keyword, instance, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


# CHAIN TRACING

class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.traced = {}
        self.kept = None
        self.nets = Nets()
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.nets.join(first, second)
        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        self.cell_of = {}
        self.inputs_of = {}
        self.scan_outs = {self.nets.find(bit): bit for bit in module.bits("scan_out")}
        for master, name, pins in module.instances:
            self.cell_of[name] = master
            self.inputs_of[name] = []
            for pin, bits in pins.items():
                if master in blocks:
                    direction = blocks[master].module.direction.get(pin)
                    names = blocks[master].module.bits(pin)
                else:
                    direction = cells.pin_direction(master, pin)
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for pin_bit, bit in zip(names, bits):
                    net = self.nets.find(bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                        self.inputs_of[name].append((pin_bit, net))
                    elif direction == "output":
                        self.outputs[(name, pin_bit)] = net
                        self.drivers[net] = name

    def scan_flops(self):
        return sum(self.blocks[master].scan_flops() if master in self.blocks else self.cells.is_scan_flop(master)
                   for master in self.cell_of.values())

    # Next chain stops, past buffers and inverters
    def stops(self, starts):
        found, seen = [], set()
        pending = list(starts)
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outs:
                found.append(("port", self.scan_outs[net], inverted))
            for instance, pin in self.loads.get(net, []):
                master = self.cell_of[instance]
                if master in self.blocks:
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("block", (instance, pin), inverted))
                    continue
                role = self.cells.role(master, pin)
                if role in ("flop", "latch"):
                    found.append((role, instance, inverted))
                elif role in ("buffer", "inverter"):
                    output = self.cells.single_output(master)
                    if (instance, output) in self.outputs:
                        pending.append((self.outputs[(instance, output)], inverted ^ (role == "inverter")))
        return found

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        if self.module.direction.get("scan_in") != "input" or start not in self.module.bits("scan_in"):
            raise Fault(f"has no input port {start}")
        length, inverted, through, visited = 0, False, [], set()
        starts, last = [(self.nets.find(start), False)], start
        while True:
            found = self.stops(starts)
            if not found:
                raise Fault(f"is cut after {last}")
            if len(found) > 1:
                raise Fault(f"forks after {last} into {', '.join(str(stop[1]) for stop in found[:4])}")
            kind, what, parity = found[0]
            inverted ^= parity
            if kind == "port":
                if what != f"scan_out[{chain}]":
                    raise Fault(f"ends at {what}")
                return length, inverted, through
            if what in visited:
                raise Fault(f"loops back to {what}")
            visited.add(what)
            if kind == "block":
                instance, pin = what
                index = int(pin[len("scan_in["):-1])
                inner_length, inner_inverted, _ = self.blocks[self.cell_of[instance]].chain(index)
                length += inner_length
                inverted ^= inner_inverted
                through.append(f"{instance} chain {index}")
                out = f"scan_out[{index}]"
                if (instance, out) not in self.outputs:
                    raise Fault(f"leaves {instance} at an open {out}")
                starts, last = [(self.outputs[(instance, out)], False)], f"{instance}/{out}"
                continue
            length += kind == "flop"
            outputs = self.cells.state_outputs(self.cell_of[what])
            starts = [(self.outputs[(what, pin)], inverting) for pin, inverting in outputs.items()
                      if (what, pin) in self.outputs]
            last = what

    def chain(self, index):
        if index not in self.traced:
            try:
                self.traced[index] = self.trace(index)
            except Fault as fault:
                self.traced[index] = fault
        result = self.traced[index]
        if isinstance(result, Fault):
            raise Fault(f"{self.module.name} chain {index} {result}")
        return result

    # SIMULATED CONE
    # Only instances that reach a scan output, or a flop, latch or clock gate
    # pin other than functional data, are simulated; the data pins are tied
    # unknown, so a flop that leaves shift mode spoils its chain.
    def needed(self, instance):
        master = self.cell_of[instance]
        if master in self.blocks:
            wanted = self.blocks[master].cone()[1]
            return [(pin, net) for pin, net in self.inputs_of[instance] if pin in wanted]
        data = self.cells.data_pins(master)
        return [(pin, net) for pin, net in self.inputs_of[instance] if pin not in data]

    def cone(self):
        if self.kept is not None:
            return self.kept, self.wanted
        self.kept = {name for name, master in self.cell_of.items()
                     if master in self.blocks or self.cells.sequential(master)}
        pending = list(self.scan_outs)
        for name in self.kept:
            pending += [net for _, net in self.needed(name)]
        ports = {self.nets.find(bit): bit for port in self.module.ports
                 if self.module.direction.get(port) == "input" for bit in self.module.bits(port)}
        self.wanted, seen = set(), set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                self.wanted.add(ports[net])
            driver = self.drivers.get(net)
            if driver is not None and driver not in self.kept:
                self.kept.add(driver)
                pending += [net for _, net in self.needed(driver)]
        return self.kept, self.wanted


# SIMULATION

def verilog_bits(bits):
    names = [bit + " " if bit.startswith("\\") else bit for bit in bits]
    return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"


def write_cone(design, handle):
    module = design.module
    kept = design.cone()[0]
    handle.write(f"module {module.name} ({', '.join(module.ports)});\n")
    for signal in module.ports + module.wires:
        kind = module.direction.get(signal, "wire")
        span = "[{}:{}] ".format(*module.range[signal]) if signal in module.range else ""
        handle.write(f"  {kind} {span}{verilog_bits([signal])};\n")
    for left, right in module.assigns:
        handle.write(f"  assign {verilog_bits(left)} = {verilog_bits(right)};\n")
    for master, name, pins in module.instances:
        if name not in kept:
            continue
        data = design.cells.data_pins(master)
        connections = []
        for pin, bits in pins.items():
            if pin in data:
                connections.append(f".{pin}(1'bx)")
            else:
                connections.append(f".{pin}({verilog_bits(bits) if bits else ''})")
        handle.write(f"  {master} {verilog_bits([name])} ({', '.join(connections)});\n")
    handle.write("endmodule\n")


# SRAM stubs, outputs undriven
def sram_stub(master):
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", master + ".v")
    if not os.path.isfile(path):
        raise Fault(f"no model for {master}")
    with open(path) as handle:
        head = handle.read().split("`ifdef")[0]
    declarations = re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*(\w+)\s*;", head, flags=re.M)
    lines = [f"module {master} ({', '.join(name for _, _, name in declarations)});"]
    lines += [f"  {direction} {span + ' ' if span else ''}{name};" for direction, span, name in declarations]
    return "\n".join(lines + ["endmodule"]) + "\n"


def wrapper(module, chains):
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif module.direction.get(port) != "input":
            connections.append(f"    .{port}()")
        elif port in CLOCKS:
            connections.append(f"    .{port}(clock)")
        elif port in HELD_HIGH:
            connections.append(f"    .{port}({width}'b{'1' * width})")
        else:
            connections.append(f"    .{port}({width}'b0)")
    lines = [
        "module scan_shift_dut (",
        "  input clock,",
        f"  input [{chains - 1}:0] scan_in,",
        f"  output [{chains - 1}:0] scan_out",
        ");",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run(command, log, timeout):
    started = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Fault(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise Fault(f"{command[0]} cannot be run: {error}")
    if status != 0:
        raise Fault(f"{command[0]} exited with {status}, see {log}")
    print(f"{command[0]}: {time.time() - started:.0f} s", flush=True)
    with open(log) as handle:
        return handle.read()


def simulate(designs, netlists, chains, traced, liberty, work, timeout):
    if netlists:
        sources = netlists
        used = {master for design in designs for master in design.cell_of.values()}
    else:
        sources = [os.path.join(work, "cone.v")]
        with open(sources[0], "w") as handle:
            for design in designs:
                write_cone(design, handle)
        used = {design.cell_of[name] for design in designs for name in design.cone()[0]}
    # Models and wrapper
    models, primitives = ["`timescale 1ns/10ps\n"], []
    for master in sorted(used - {design.module.name for design in designs}):
        if master in liberty:
            models.append(cell_model(master, liberty[master], primitives))
        else:
            models.append(sram_stub(master))
    with open(os.path.join(work, "cells.v"), "w") as handle:
        handle.write("\n".join(models + primitives))
    with open(os.path.join(work, "dut.v"), "w") as handle:
        handle.write(wrapper(designs[-1].module, chains))

    # Expected lengths
    cycles = 2 * max(length for length, _, _ in traced.values()) + SPARE_BITS
    with open(os.path.join(work, "expected.hex"), "w") as handle:
        for index in range(chains):
            length, inverted, _ = traced.get(index, (0, False, None))
            handle.write(f"{int(inverted) << 31 | length:08x}\n")

    # Compile and shift
    program = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb",
         f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.CYCLES={cycles}", f"-Pscan_shift_tb.PERIOD={PERIOD}",
         os.path.join(ROOT, "tb", "scan_shift_primitives.v"), os.path.join(work, "cells.v")] + sources +
        [os.path.join(work, "dut.v"), os.path.join(ROOT, "tb", "scan_shift_tb.sv")],
        os.path.join(work, "compile.log"), timeout)
    output = run(["vvp", "-n", program, "+expected=" + os.path.join(work, "expected.hex")],
                 os.path.join(work, "simulate.log"), timeout)
    if "shift done" not in output:
        raise Fault("the bench did not finish, see simulate.log")
    results = {}
    for match in re.finditer(r"^chain (\d+) compared (\d+) wrong (\d+) unknown (\d+) first (-?\d+)$", output, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    return results, cycles


# CHECK

def check(level, netlists, work, liberty_path, timeout, whole):
    chains = CHAINS[level]
    os.makedirs(work, exist_ok=True)
    for path in [liberty_path] + netlists:
        if not os.path.isfile(path):
            raise Fault(f"{path} cannot be read")
    liberty = read_liberty(liberty_path)
    cells = Cells(liberty)
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    for name in {level, PARTITION}:
        if name not in modules:
            raise Fault(f"no module {name} in {' '.join(netlists)}")
    blocks = {} if level == PARTITION else {PARTITION: Design(modules[PARTITION], cells, {})}
    design = Design(modules[level], cells, blocks)

    # Trace
    traced, faults = {}, {}
    for index in range(chains):
        try:
            traced[index] = design.chain(index)
        except Fault as fault:
            faults[index] = str(fault)
    on_chains = sum(length for length, _, _ in traced.values())
    print(f"{level}: {design.scan_flops()} scan flops, {on_chains} on traced chains", flush=True)

    # Simulate
    results, cycles = {}, 0
    if traced:
        designs = list(blocks.values()) + [design]
        results, cycles = simulate(designs, netlists if whole else None, chains, traced, liberty, work, timeout)
    # Verdicts
    failed = 0
    for index in range(chains):
        if index in faults:
            print(f"chain {index:2d}  length    -  FAIL  {faults[index]}")
            failed += 1
            continue
        length, inverted, through = traced[index]
        notes = through + (["inverted"] if inverted else [])
        result = results.get(index)
        if result is None:
            verdict = "FAIL  no result from the bench"
        else:
            compared, wrong, unknown, first = result
            if compared != cycles - length:
                verdict = f"FAIL  {compared} bits compared, {cycles - length} expected"
            elif wrong or unknown:
                verdict = f"FAIL  {wrong} wrong and {unknown} unknown of {compared} bits, first at cycle {first}"
            else:
                verdict = f"PASS  {compared} bits"
        failed += not verdict.startswith("PASS")
        print(f"chain {index:2d}  length {length:4d}  {verdict}" + (f"  ({', '.join(notes)})" if notes else ""))
    print(f"scan shift {level}: {chains - failed} passed, {failed} failed")
    return failed == 0


# SELF-TEST
# Each case damages a copy of the partition netlist, and the check must then
# fail with a line that matches its pattern.
CASES = {
    "scan_shift_chain_cut": r"is cut after",
    "scan_shift_chains_crossed": r"ends at scan_out",
    "scan_shift_clear_held": r"FAIL  [1-9]\d* wrong",
    "scan_shift_scan_enable_low": r"and [1-9]\d* unknown",
    "scan_shift_gate_test_low": r"and [1-9]\d* unknown",
}


def selftest(netlist, work, liberty_path, timeout):
    # Damage and start
    checks = {}
    for name in ["clean"] + list(CASES):
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "netlist.v")
        if name == "clean":
            shutil.copyfile(netlist, copy)
        elif subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cases", name + ".py"), netlist, copy]).returncode:
            checks[name] = None
            continue
        command = [sys.executable, os.path.abspath(__file__), PARTITION, copy, "--work", folder,
                   "--liberty", liberty_path, "--timeout", str(timeout)]
        log = open(os.path.join(folder, "check.log"), "w")
        checks[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)

    # Collect
    failures = 0
    for name, started in checks.items():
        if started is None:
            print(f"FAIL  {name}: the damage could not be applied")
            failures += 1
            continue
        process, log = started
        status = process.wait()
        log.close()
        with open(log.name) as handle:
            output = handle.read()
        if name == "clean":
            good = status == 0
        else:
            good = status != 0 and re.search(CASES[name], output) is not None
        print(f"{'PASS' if good else 'FAIL'}  {name}: the check exited with {status}")
        for line in [line for line in output.splitlines() if "FAIL" in line][:2]:
            print(f"        {line}")
        failures += not good
    print(f"scan shift self-test: {len(checks) - failures} passed, {failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [options] LEVEL [NETLIST ...]\n       %(prog)s [options] --selftest [PARTITION_NETLIST]",
        epilog="LEVEL is sde_correlator or priego_sde. priego_sde takes the top netlist and then the partition "
               "netlist; netlists default to build/LEVEL/6_final.v. --whole simulates every cell instead of the "
               "cone that reaches the chains, clocks, resets and enables (about three times slower). --selftest "
               "checks a clean copy of the partition netlist and the copies damaged by tests/cases/scan_shift_*.py, "
               "and fails unless the clean copy passes and every damaged copy fails for its own reason.")
    parser.add_argument("words", nargs="*", metavar="LEVEL NETLIST")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--whole", action="store_true")
    parser.add_argument("--work", help="output folder, build/scan_shift/LEVEL by default")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()
    build = os.path.join(ROOT, "build")

    if arguments.selftest:
        netlist = (arguments.words or [os.path.join(build, PARTITION, "6_final.v")])[0]
        if not os.path.isfile(netlist):
            print(f"FAIL  scan shift self-test: {netlist} cannot be read")
            return 1
        work = arguments.work or os.path.join(build, "scan_shift", "selftest")
        return 0 if selftest(netlist, work, arguments.liberty, arguments.timeout) else 1

    if not arguments.words or arguments.words[0] not in CHAINS:
        parser.error(f"the first argument must be one of {', '.join(CHAINS)}")
    level, netlists = arguments.words[0], arguments.words[1:]
    netlists = netlists or [os.path.join(build, level, "6_final.v")]
    if level != PARTITION and len(netlists) == 1:
        netlists.append(os.path.join(build, PARTITION, "6_final.v"))
    work = arguments.work or os.path.join(build, "scan_shift", level)
    try:
        return 0 if check(level, netlists, work, arguments.liberty, arguments.timeout, arguments.whole) else 1
    except Fault as fault:
        print(f"FAIL  scan shift {level}: {fault}")
    except Exception as error:
        print(f"FAIL  scan shift {level}: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
