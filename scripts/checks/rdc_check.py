#!/usr/bin/env python3
# Reset-domain crossings in gate netlists

import argparse
import collections
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

STATE_VARIABLES = ("IQ", "IQ_N")
KEPT_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "timing", "type"}
GROUP_OPEN = re.compile(r"^(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{\s*$")
SIMPLE_ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;$")
COMPLEX_ATTRIBUTE = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
YOSYS_TIMEOUT = 1800


def count(number, noun, plural=None):
    return f"{number} {noun}" if number == 1 else f"{number} {plural or noun + 's'}"


def say(message):
    print(f"rdc-check: {message}", flush=True)


class CheckError(Exception):
    pass


# Liberty reading

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path):
    """Return the library group, keeping only the groups that the check reads."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    root = Group("root", "")
    stack = [root]
    skipped = 0
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        if skipped:
            skipped += line.count("{") - line.count("}")
            continue
        line = (pending + " " + line.strip()).strip() if pending else line.strip()
        pending = ""
        if not line:
            continue
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        opened = GROUP_OPEN.match(line)
        if opened:
            group = Group(opened.group(1), unquote(opened.group(2)))
            stack[-1].children.append(group)
            if opened.group(1) in KEPT_GROUPS:
                stack.append(group)
            else:
                skipped = 1
            continue
        if line == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{number}: a group closes that never opened")
            stack.pop()
            continue
        simple = SIMPLE_ATTRIBUTE.match(line)
        if simple:
            stack[-1].attributes[simple.group(1)] = unquote(simple.group(2))
            continue
        if COMPLEX_ATTRIBUTE.match(line):
            continue
        raise CheckError(f"{path}:{number}: can't read '{line[:80]}'")
    if skipped or pending or len(stack) != 1:
        raise CheckError(f"{path}: the file ends inside a group")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# Boolean functions of the Liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()])")


class Function:
    """A Liberty function, compiled to Python on 0 and 1."""

    def __init__(self, text):
        self.text = text
        self.tokens = self._tokenize(text)
        self.position = 0
        self.variables = []
        code = self._parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"can't read the function '{text}'")
        self.evaluate = eval(f"lambda v: ({code}) & 1")

    def _tokenize(self, text):
        tokens = []
        position = 0
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                raise CheckError(f"can't read the function '{text}'")
            tokens.append(match.group(1))
            position = match.end()
        return tokens

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _parse_or(self):
        terms = [self._parse_and()]
        while self._peek() in ("|", "+"):
            self._take()
            terms.append(self._parse_and())
        return " | ".join(f"({term})" for term in terms)

    def _parse_and(self):
        factors = [self._parse_xor()]
        while self._peek() is not None and self._peek() not in ("|", "+", ")"):
            if self._peek() in ("&", "*"):
                self._take()
            factors.append(self._parse_xor())
        return " & ".join(f"({factor})" for factor in factors)

    def _parse_xor(self):
        operands = [self._parse_not()]
        while self._peek() == "^":
            self._take()
            operands.append(self._parse_not())
        return " ^ ".join(f"({operand})" for operand in operands)

    def _parse_not(self):
        token = self._take()
        if token == "!":
            code = f"1 ^ ({self._parse_not()})"
        elif token == "(":
            code = self._parse_or()
            if self._take() != ")":
                raise CheckError(f"unbalanced parentheses in '{self.text}'")
        elif token in ("0", "1"):
            code = token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in self.variables:
                self.variables.append(token)
            code = f"v[{token!r}]"
        else:
            raise CheckError(f"can't read the function '{self.text}'")
        while self._peek() == "'":
            self._take()
            code = f"1 ^ ({code})"
        return code

    def pins(self):
        return [name for name in self.variables if name not in STATE_VARIABLES]

    def sensitivity(self, constants):
        """Return the pins that can change the value, and the value if it is constant."""
        free = [name for name in self.variables if name not in constants]
        values = dict(constants)
        seen = set()
        sensitive = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            values.update(zip(free, bits))
            result = self.evaluate(values)
            seen.add(result)
            for name in free:
                if name in STATE_VARIABLES or name in sensitive:
                    continue
                values[name] ^= 1
                if self.evaluate(values) != result:
                    sensitive.add(name)
                values[name] ^= 1
        constant = seen.pop() if len(seen) == 1 else None
        return sensitive, constant


# Cell models

class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.enables = {}
        self.state_outputs = []
        self.clock = None
        self.data = None
        self.clears = []
        self.gate_clock = None
        self.gate_inputs = []
        self.gate_output = None
        self.ports = {}
        self.widths = {}
        self.macro_clocks = {}
        self.problem = None

    def sensitivity(self, function, constants):
        key = (function.text, tuple(sorted(constants.items())))
        cache = CELL_SENSITIVITY.setdefault(self.name, {})
        if key not in cache:
            cache[key] = function.sensitivity(constants)
        return cache[key]


CELL_SENSITIVITY = {}


def cell_model(cell):
    model = CellModel(cell.name)
    try:
        for pin in cell.groups("pin"):
            direction = pin.get("direction")
            if direction == "input":
                model.inputs.append(pin.name)
            elif direction == "output":
                model.outputs.append(pin.name)
                if pin.get("function") is not None:
                    model.functions[pin.name] = Function(pin.get("function"))
                if pin.get("three_state") is not None:
                    model.enables[pin.name] = Function(pin.get("three_state"))
            elif direction == "internal":
                continue
            else:
                raise CheckError(f"pin {pin.name} has direction {direction}")
            if pin.get("clock_gate_clock_pin") == "true":
                model.gate_clock = pin.name
            if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true":
                model.gate_inputs.append(pin.name)
            if pin.get("clock_gate_out_pin") == "true":
                model.gate_output = pin.name
        flops = cell.groups("ff")
        latches = cell.groups("latch")
        if cell.get("clock_gating_integrated_cell") is not None:
            if not (model.gate_clock and model.gate_inputs and model.gate_output):
                raise CheckError("a clock gate without its clock, enable and output pins")
            model.kind = "gate"
        elif flops or latches:
            if len(flops) + len(latches) != 1:
                raise CheckError("more than one storage group")
            storage = (flops + latches)[0]
            if flops:
                model.kind = "flop"
                model.clock = Function(storage.get("clocked_on", ""))
                model.data = Function(storage.get("next_state", ""))
            else:
                model.kind = "latch"
                model.clock = Function(storage.get("enable", ""))
                model.data = Function(storage.get("data_in", ""))
            for name in ("clear", "preset"):
                if storage.get(name) is not None:
                    model.clears.append(Function(storage.get(name)))
            for output in model.outputs:
                function = model.functions.get(output)
                if function is None or not set(function.variables) <= set(STATE_VARIABLES):
                    raise CheckError(f"output {output} is not the stored state")
                model.state_outputs.append(output)
        elif cell.groups("statetable"):
            raise CheckError("a state table without a clock gate's pins")
        else:
            for output in model.outputs:
                if output not in model.functions:
                    raise CheckError(f"output {output} has no function")
    except CheckError as error:
        model.problem = str(error)
    return model


def macro_model(cell, types):
    """Model a hard macro from its Liberty: one sequential element per clock pin."""
    model = CellModel(cell.name)
    model.kind = "macro"
    entries = [(pin, None) for pin in cell.groups("pin")]
    for bus in cell.groups("bus"):
        width = types.get(bus.get("bus_type"))
        if width is None:
            raise CheckError(f"macro {cell.name}: bus {bus.name} has no known type")
        model.widths[bus.name] = width
        entries.append((bus, width))
    for group, width in entries:
        direction = group.get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"macro {cell.name}: pin {group.name} has direction {direction}")
        model.ports[group.name] = direction
        (model.inputs if direction == "input" else model.outputs).append(group.name)
        if group.get("clock") == "true":
            model.macro_clocks.setdefault(group.name, {"sampled": [], "outputs": []})
    roles = {}
    for group, width in entries:
        related = set()
        timings = group.groups("timing") + [timing for pin in group.groups("pin") for timing in pin.groups("timing")]
        for timing in timings:
            kind = timing.get("timing_type", "")
            pin = unquote(timing.get("related_pin", ""))
            if kind.startswith(("setup", "hold")) or kind in ("rising_edge", "falling_edge"):
                related.add(pin)
        roles[group.name] = related
    for name, related in roles.items():
        if name in model.macro_clocks:
            continue
        clocks = [pin for pin in related if pin in model.macro_clocks]
        if len(clocks) != 1:
            raise CheckError(f"macro {cell.name}: pin {name} is timed against {sorted(related) or 'no clock'}")
        role = "sampled" if model.ports[name] == "input" else "outputs"
        model.macro_clocks[clocks[0]][role].append(name)
    return model


def bus_types(library):
    types = {}
    for group in library.groups("type"):
        types[group.name] = (int(group.get("bit_from", 0)), int(group.get("bit_to", 0)))
    return types


def macro_stub(model):
    ports = sorted(model.ports)
    lines = [f"module {model.name} ({', '.join(ports)});"]
    for name in ports:
        width = model.widths.get(name)
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {model.ports[name]}{span} {name};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist reading

def run_yosys(arguments, out_dir, stub_path):
    script = [f"read_liberty -lib {arguments.liberty}", f"read_verilog -lib {stub_path}"]
    script += [f"read_verilog {netlist}" for netlist in arguments.netlist]
    script += [f"hierarchy -top {arguments.top}", "flatten -noscopeinfo", "check -noinit",
               f"write_json {out_dir}/design.json"]
    log_path = f"{out_dir}/yosys.log"
    command = ["yosys", "-q", "-l", log_path, "-p", "; ".join(script)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"Yosys ran past {YOSYS_TIMEOUT} s, log in {log_path}")
    if result.returncode != 0:
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        raise CheckError("Yosys could not read the netlists: " + " | ".join(lines[-4:]) + f" (log in {log_path})")
    warnings = []
    with open(log_path) as handle:
        for line in handle:
            if "Warning:" in line:
                warnings.append(line.strip())
    with open(f"{out_dir}/design.json") as handle:
        design = json.load(handle)
    return design, warnings


class Element:
    def __init__(self, name, cell, kind):
        self.name = name
        self.cell = cell
        self.kind = kind
        self.clock_bits = []
        self.clear_bits = []
        self.sampled = []
        self.outputs = []
        self.domain = None
        self.resets = set()


class Design:
    def __init__(self, module, models, arguments):
        self.module = module
        self.models = models
        self.clocks = arguments.clock
        self.resets = dict(arguments.reset)
        self.ties = dict(arguments.tie)
        self.problems = []
        self.names = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.constants = {}
        self.backward = collections.defaultdict(list)
        self.forward = collections.defaultdict(list)
        self.clear_forward = collections.defaultdict(list)
        self.elements = []
        self.element_of_output = {}
        self.single_input = {}
        self.port_bits = {}
        self.live_pins = {}
        self.physical = collections.Counter()

    def net(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    def read(self):
        for name, net in self.module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or not net.get("hide_name")):
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        for name, port in self.module["ports"].items():
            self.port_bits[name] = port["bits"]
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self._drive(bit, ("port", name, index))
        for name in list(self.clocks) + list(self.resets) + list(self.ties):
            if name not in self.port_bits:
                raise CheckError(f"the top has no port {name}")
        for name, home in self.resets.items():
            if home not in self.clocks:
                raise CheckError(f"reset {name} names {home}, which is no clock")
        unknown = collections.Counter()
        for name, cell in list(self.module["cells"].items()):
            model = self.models.get(cell["type"])
            if model is None and not cell["connections"]:
                self.physical[cell["type"]] += 1
                del self.module["cells"][name]
                continue
            if model is None or model.problem:
                unknown[cell["type"] + (f" ({model.problem})" if model is not None else "")] += 1
                continue
            for pin, bits in cell["connections"].items():
                if pin in model.outputs:
                    for index, bit in enumerate(bits):
                        self._drive(bit, ("cell", name, pin, index))
                elif pin in model.inputs:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.loads[bit].append((name, pin, index))
                else:
                    raise CheckError(f"cell {name} ({cell['type']}) connects pin {pin}, which its model lacks")
        if unknown:
            raise CheckError("unknown cells: " + ", ".join(f"{number} x {kind}" for kind, number in unknown.items()))

    def _drive(self, bit, driver):
        if not isinstance(bit, int):
            return
        if bit in self.drivers:
            self.problems.append(f"{self.net(bit)} has two drivers")
        self.drivers[bit] = driver

    def value(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        return self.constants.get(bit)

    def pin_constants(self, cell):
        known = {}
        for pin, bits in self.module["cells"][cell]["connections"].items():
            if len(bits) == 1:
                value = self.value(bits[0])
                if value is not None:
                    known[pin] = value
        return known

    # Propagate the tied ports and tie cells
    def propagate_constants(self):
        for name, value in self.ties.items():
            for bit in self.port_bits[name]:
                self.constants[bit] = value
        pending = collections.deque(name for name, cell in self.module["cells"].items()
                                    if self.models[cell["type"]].kind == "comb")
        queued = set(pending)
        while pending:
            name = pending.popleft()
            queued.discard(name)
            cell = self.module["cells"][name]
            model = self.models[cell["type"]]
            known = self.pin_constants(name)
            for output, function in model.functions.items():
                if output in model.enables:
                    continue
                bits = cell["connections"].get(output, [])
                if not bits or not isinstance(bits[0], int) or bits[0] in self.constants:
                    continue
                _, constant = model.sensitivity(function, {pin: known[pin] for pin in function.pins() if pin in known})
                if constant is None:
                    continue
                self.constants[bits[0]] = constant
                for load, _, _ in self.loads[bits[0]]:
                    if load not in queued and self.models[self.module["cells"][load]["type"]].kind == "comb":
                        pending.append(load)
                        queued.add(load)

    # Build the functional graph and the sequential elements
    def build(self):
        for name, cell in self.module["cells"].items():
            model = self.models[cell["type"]]
            known = self.pin_constants(name)
            connections = cell["connections"]

            def single(pin):
                bits = connections.get(pin, [])
                return bits[0] if len(bits) == 1 else None

            def live(function):
                sensitive, _ = model.sensitivity(function, {pin: known[pin] for pin in function.pins() if pin in known})
                return sorted(sensitive)

            if model.kind == "comb":
                for output, function in model.functions.items():
                    out_bit = single(output)
                    if not isinstance(out_bit, int):
                        continue
                    pins = live(function)
                    if output in model.enables:
                        pins = sorted(set(pins) | set(model.enables[output].pins()))
                    for pin in pins:
                        in_bit = single(pin)
                        self.backward[out_bit].append((in_bit, name, pin, output))
                        if isinstance(in_bit, int):
                            self.forward[in_bit].append((out_bit, name, pin))
                    if len(pins) == 1 and output not in model.enables:
                        self.single_input[out_bit] = (single(pins[0]), name, pins[0], output)
            elif model.kind in ("flop", "latch"):
                element = Element(name, name, model.kind)
                element.clock_bits = [(pin, single(pin)) for pin in model.clock.pins()]
                element.sampled = [(pin, single(pin)) for pin in live(model.data)]
                for clear in model.clears:
                    element.clear_bits += [(pin, single(pin)) for pin in live(clear)]
                element.outputs = [(pin, single(pin)) for pin in model.state_outputs if single(pin) is not None]
                self._add(element)
            elif model.kind == "gate":
                element = Element(name, name, "gate")
                element.clock_bits = [(model.gate_clock, single(model.gate_clock))]
                element.sampled = [(pin, single(pin)) for pin in model.gate_inputs if pin not in known]
                self._add(element)
                gated = single(model.gate_output)
                if isinstance(gated, int):
                    self.backward[gated].append((single(model.gate_clock), name, model.gate_clock, model.gate_output))
                    self.element_of_output[gated] = element
            elif model.kind == "macro":
                for clock, roles in sorted(model.macro_clocks.items()):
                    element = Element(f"{name} ({clock})", name, "macro")
                    element.clock_bits = [(clock, single(clock))]
                    for pin in roles["sampled"]:
                        element.sampled += [(pin, bit) for bit in connections.get(pin, [])]
                    for pin in roles["outputs"]:
                        element.outputs += [(pin, bit) for bit in connections.get(pin, [])]
                    self._add(element)

    def _add(self, element):
        self.elements.append(element)
        for pin, _ in element.clock_bits + element.clear_bits + element.sampled:
            self.live_pins[(element.cell, pin)] = element
        for pin, bit in element.outputs:
            if isinstance(bit, int):
                self.element_of_output[bit] = element
        for pin, bit in element.clear_bits:
            if isinstance(bit, int):
                for _, out_bit in element.outputs:
                    if isinstance(out_bit, int):
                        self.clear_forward[bit].append((out_bit, element.name, pin))

    # Find combinational loops
    def loops(self):
        nodes = {bit for bit in self.backward if bit not in self.element_of_output}
        indegree = collections.Counter()
        for bit in nodes:
            indegree[bit] = sum(1 for in_bit, _, _, _ in self.backward[bit] if in_bit in nodes)
        ready = collections.deque(bit for bit in nodes if indegree[bit] == 0)
        done = set()
        while ready:
            bit = ready.popleft()
            done.add(bit)
            for out_bit, _, _ in self.forward.get(bit, []):
                if out_bit in nodes:
                    indegree[out_bit] -= 1
                    if indegree[out_bit] == 0:
                        ready.append(out_bit)
        return sorted(self.net(bit) for bit in nodes - done)

    # Trace each clock pin to a clock port
    def trace_clock(self, bit, memo, active):
        if bit is None:
            return {"an unconnected pin"}
        if isinstance(bit, str):
            return {f"constant {bit}"}
        if bit in memo:
            return memo[bit]
        if bit in active:
            return {f"a loop through {self.net(bit)}"}
        active.add(bit)
        driver = self.drivers.get(bit)
        if bit in self.constants:
            roots = {f"constant {self.constants[bit]}"}
        elif driver is None:
            roots = {f"undriven {self.net(bit)}"}
        elif driver[0] == "port":
            roots = {driver[1]}
        elif bit in self.element_of_output and self.element_of_output[bit].kind != "gate":
            roots = {f"the output of {self.element_of_output[bit].name}"}
        else:
            roots = set()
            for in_bit, _, _, _ in self.backward.get(bit, []):
                roots |= self.trace_clock(in_bit, memo, active)
            if not roots:
                roots = {f"no live input at {self.net(bit)}"}
        active.discard(bit)
        memo[bit] = roots
        return roots

    def assign_domains(self):
        memo = {}
        failures = []
        for element in self.elements:
            roots = set()
            for pin, bit in element.clock_bits:
                roots |= self.trace_clock(bit, memo, set())
            if len(roots) == 1 and next(iter(roots)) in self.clocks:
                element.domain = next(iter(roots))
            else:
                failures.append(f"{element.name}: clock reaches {', '.join(sorted(roots)) or 'nothing'}")
        return failures

    # Mark what each reset clears, through logic and through the clear of every element
    def reach(self, reset):
        marked = set()
        pending = collections.deque(bit for bit in self.port_bits[reset] if isinstance(bit, int))
        marked.update(pending)
        while pending:
            bit = pending.popleft()
            for out_bit, _, _ in self.forward.get(bit, []) + self.clear_forward.get(bit, []):
                if out_bit not in marked:
                    marked.add(out_bit)
                    pending.append(out_bit)
        return marked

    def source_of(self, bit):
        driver = self.drivers.get(bit)
        if bit in self.element_of_output:
            element = self.element_of_output[bit]
            pin = next((pin for pin, out_bit in element.outputs if out_bit == bit), "GCLK")
            return element, f"{element.name}/{pin}"
        if driver is not None and driver[0] == "port":
            width = len(self.port_bits[driver[1]])
            return None, f"port {driver[1]}" + (f"[{driver[2]}]" if width > 1 else "")
        return None, None

    # Find one path from a source that the reset clears to an element's pin
    def path(self, bit, marked):
        parents = {bit: None}
        pending = collections.deque([bit])
        while pending:
            current = pending.popleft()
            element, label = self.source_of(current)
            if label is not None:
                steps = []
                walk = current
                while parents[walk] is not None:
                    next_bit, cell, pin, output = parents[walk]
                    kind = self.module["cells"][cell]["type"].replace("sky130_fd_sc_hd__", "")
                    steps.append(f"{cell} ({kind} {pin}->{output})")
                    walk = next_bit
                return element, label, steps
            for in_bit, cell, pin, output in self.backward.get(current, []):
                if isinstance(in_bit, int) and in_bit in marked and in_bit not in parents:
                    parents[in_bit] = (current, cell, pin, output)
                    pending.append(in_bit)
        return None, self.net(bit), []

    # Recognize the first stage of a two-flop synchronizer
    # Buffers and inverters count as wire on both sides, because hold repair puts them there.
    def first_stage(self, element):
        if element.kind != "flop" or len(element.sampled) != 1:
            return None
        bit = element.sampled[0][1]
        while isinstance(bit, int) and bit in self.single_input and bit not in self.element_of_output:
            bit = self.single_input[bit][0]
        if not isinstance(bit, int) or self.source_of(bit)[1] is None:
            return None
        sinks = []
        pending = [out_bit for _, out_bit in element.outputs if isinstance(out_bit, int)]
        seen = set(pending)
        while pending:
            bit = pending.pop()
            for load, pin, _ in self.loads.get(bit, []):
                if self.models[self.module["cells"][load]["type"]].kind != "comb":
                    if (load, pin) in self.live_pins:
                        sinks.append((load, pin, bit))
                    continue
                through = [out_bit for out_bit, cell, in_pin in self.forward.get(bit, [])
                           if cell == load and in_pin == pin]
                if through and all(out_bit in self.single_input for out_bit in through):
                    for out_bit in through:
                        if out_bit not in seen:
                            seen.add(out_bit)
                            pending.append(out_bit)
                elif through:
                    sinks.append((load, pin, bit))
            for name, bits in self.port_bits.items():
                if bit in bits and self.module["ports"][name]["direction"] != "input":
                    sinks.append((f"port {name}", None, bit))
        if len(sinks) != 1:
            return None
        load, pin, bit = sinks[0]
        second = self.live_pins.get((load, pin))
        if second is None or second.kind != "flop" or second is element or second.domain != element.domain:
            return None
        if [(pin, bit)] != second.sampled:
            return None
        return second


# Rule

def check(design, reset_reach, report):
    violations = []
    exemptions = []
    for element in design.elements:
        element.resets = {reset for reset, marked in reset_reach.items()
                          if any(bit in marked for _, bit in element.clear_bits)}
    for element in design.elements:
        found = {}
        for pin, bit in element.sampled:
            if not isinstance(bit, int):
                continue
            for reset, marked in reset_reach.items():
                if bit in marked and reset not in element.resets and design.resets[reset] != element.domain:
                    found.setdefault(reset, (pin, bit))
        if not found:
            continue
        second = design.first_stage(element)
        cleared = ", ".join(sorted(element.resets)) or "no reset"
        for reset, (pin, bit) in sorted(found.items()):
            _, label, steps = design.path(bit, reset_reach[reset])
            if second is not None:
                exemptions.append(f"exempt {element.name} ({element.domain}), first synchronizer stage before "
                                  f"{second.name}: samples {label}, which {reset} clears")
                continue
            line = (f"violation {element.name} ({element.domain}, cleared by {cleared}) samples {label}, "
                    f"which {reset} clears, at pin {pin}")
            route = " -> ".join([label] + steps + [f"{element.name}/{pin}"])
            violations.append((element.domain, reset, element.name, line, route))
    for line in exemptions:
        say(line)
        report.write(line + "\n")
    for _, _, _, line, route in sorted(violations):
        say(line)
        say(f"  path {route}")
        report.write(f"{line}\n  path {route}\n")
    return violations, exemptions


def parse_pair(text, separator):
    if separator not in text:
        raise argparse.ArgumentTypeError(f"expected NAME{separator}VALUE, got {text}")
    name, value = text.split(separator, 1)
    return name, value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", default="lpe_top")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], type=lambda text: parse_pair(text, "="))
    parser.add_argument("--tie", action="append", default=[],
                        type=lambda text: (parse_pair(text, "=")[0], int(parse_pair(text, "=")[1])))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.clock = arguments.clock or ["clk", "hclk"]
    arguments.reset = arguments.reset or [("rst_n", "clk"), ("hresetn", "hclk")]
    arguments.tie = arguments.tie or [("test_mode", 0), ("scan_en", 0)]

    os.makedirs(arguments.out, exist_ok=True)
    verdict_path = f"{arguments.out}/verdict.txt"
    report_path = f"{arguments.out}/report.txt"
    for path in (verdict_path, report_path):
        if os.path.exists(path):
            os.remove(path)
    inputs = " with ".join(arguments.netlist)
    start = time.time()

    def finish(passed, message):
        verdict = f"rdc-check: {'PASS' if passed else 'FAIL'}, {message} ({inputs})"
        print(verdict, flush=True)
        with open(verdict_path, "w") as handle:
            handle.write(verdict + "\n")
        sys.exit(0 if passed else 1)

    try:
        for path in arguments.netlist + [arguments.liberty] + arguments.macro_liberty:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        if shutil.which("yosys") is None:
            raise CheckError("yosys is not on the path")

        # Read the cell and macro libraries
        say(f"reading {arguments.liberty}")
        models = {}
        library = read_liberty(arguments.liberty)
        for cell in library.groups("cell"):
            models[cell.name] = cell_model(cell)
        stubs = []
        for path in arguments.macro_liberty:
            say(f"reading {path}")
            macro_library = read_liberty(path)
            for cell in macro_library.groups("cell"):
                model = macro_model(cell, bus_types(macro_library))
                models[model.name] = model
                stubs.append(macro_stub(model))
                clocks = ", ".join(f"{clock} samples {' '.join(roles['sampled'])}, drives {' '.join(roles['outputs'])}"
                                   for clock, roles in sorted(model.macro_clocks.items()))
                say(f"macro {model.name}: {clocks}")
        flops = sum(1 for model in models.values() if model.kind in ("flop", "latch", "gate"))
        say(f"{len(models)} cell models, {flops} of them sequential, in {time.time() - start:.1f} s")
        stub_path = f"{arguments.out}/macros.v"
        with open(stub_path, "w") as handle:
            handle.write("".join(stubs))

        # Read and flatten the netlists
        say(f"flattening {inputs} in Yosys")
        design_json, warnings = run_yosys(arguments, arguments.out, stub_path)
        module = design_json["modules"].get(arguments.top)
        if module is None:
            raise CheckError(f"no module {arguments.top} after flattening")
        say(f"{len(module['cells'])} cells after flattening, in {time.time() - start:.1f} s")

        # Build the graph
        design = Design(module, models, arguments)
        design.read()
        for warning in warnings[:20]:
            say(f"Yosys: {warning}")
        if warnings:
            raise CheckError(f"Yosys gave {count(len(warnings), 'warning')} while reading the netlists")
        design.propagate_constants()
        design.build()
        if design.problems:
            raise CheckError("; ".join(design.problems[:5]))

        # Name the cells without pins
        # Tap and filler cells have no Liberty model, and without pins they carry no signal.
        if design.physical:
            say("cells without pins or Liberty model: " + ", ".join(
                f"{number} x {kind}" for kind, number in sorted(design.physical.items())))
        loops = design.loops()
        if loops:
            raise CheckError(f"{count(len(loops), 'net')} on combinational loops, among them {', '.join(loops[:5])}")
        counts = collections.Counter(element.kind for element in design.elements)
        say(f"{count(counts['flop'], 'flip-flop')}, {count(counts['latch'], 'latch', 'latches')}, "
            f"{count(counts['gate'], 'clock gate')}, {count(counts['macro'], 'macro port')}, "
            f"{count(len(design.constants), 'constant net')} with "
            + ", ".join(f"{name} = {value}" for name, value in design.ties.items()))

        # Find each element's clock
        failures = design.assign_domains()
        for failure in failures[:20]:
            say(f"no clock domain for {failure}")
        if failures:
            raise CheckError(f"{count(len(failures), 'element')} without a traceable clock domain")
        domains = collections.Counter(element.domain for element in design.elements)
        say("elements per domain: " + ", ".join(f"{name} {domains[name]}" for name in design.clocks))
        idle = [name for name in design.clocks if domains[name] == 0]
        if idle:
            raise CheckError(f"no element is clocked by {', '.join(idle)}")

        # Find what each reset clears
        reset_reach = {reset: design.reach(reset) for reset in design.resets}
        for reset, marked in reset_reach.items():
            if not any(bit in marked for element in design.elements for _, bit in element.clear_bits):
                raise CheckError(f"{reset} clears no element")
        for element in design.elements:
            for pin, bit in element.clock_bits + element.clear_bits + element.sampled:
                if isinstance(bit, int) and bit not in design.drivers and bit not in design.constants:
                    design.problems.append(f"{element.name}/{pin} is undriven")
                if bit is None or bit in ("x", "z"):
                    design.problems.append(f"{element.name}/{pin} is unconnected or unknown")
        if design.problems:
            for problem in design.problems[:20]:
                say(problem)
            raise CheckError(f"{count(len(design.problems), 'pin')} without a driver")
        with open(report_path, "w") as report:
            violations, exemptions = check(design, reset_reach, report)
            for reset, home in design.resets.items():
                cleared = collections.Counter(element.domain for element in design.elements if reset in element.resets)
                line = f"{reset} (home {home}) clears " + ", ".join(
                    f"{cleared[name]} in {name}" for name in design.clocks)
                say(line)
                report.write(line + "\n")
            per_reset = collections.Counter((domain, reset) for domain, reset, _, _, _ in violations)
            for (domain, reset), number in sorted(per_reset.items()):
                line = f"{count(number, 'element')} of {domain} {'samples' if number == 1 else 'sample'} what {reset} clears"
                say(line)
                report.write(line + "\n")
        say(f"{count(len(violations), 'violation')}, {count(len(exemptions), 'exempt synchronizer stage')}, "
            f"{count(len(design.elements), 'element')}, in {time.time() - start:.1f} s, report in {report_path}")
    except CheckError as error:
        finish(False, str(error))
    except Exception as error:
        traceback.print_exc()
        finish(False, f"the check stopped on {type(error).__name__}: {error}")
    if violations:
        elements = len({name for _, _, name, _, _ in violations})
        finish(False, f"{count(elements, 'element')} {'samples' if elements == 1 else 'sample'} "
                      f"what another domain's reset clears")
    finish(True, f"no element samples what another domain's reset clears, "
                 f"{count(len(exemptions), 'synchronizer stage')} exempt")


if __name__ == "__main__":
    main()
