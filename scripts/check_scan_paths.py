#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan_paths.py  Proof of the scan exceptions inside one clock
# -----------------------------------------------------------------------------
"""Proves on the final gate netlists that the multicycle, false path and
delay exceptions of each mode cover no path that a register of the same
clock captures.

Each mode's case analysis on its non-clock ports (test_mode, scan_en) is
propagated through the gates, and every input of a cell that can no longer
change its output is cut. A register pin is captured where the register's
next state, read from the Liberty, still depends on it. An exception is
proved where every endpoint that it reaches is held (not captured), or is
captured only by state that shift mode cannot observe. An endpoint
captured on the clock that launched the path fails, and one captured on
another clock is a crossing, which lies outside this proof.

In shift mode the state that the chains observe is found as the largest
set of registers and latches whose captured pins see only that set, the
scan inputs and constants. Every scan flop and lockup latch must be in it,
with every clock pin on the shift clock alone, and every scan output must
see that set alone. In the functional mode every scan flop must hold its
scan input unused.

A level given earlier is a black box in the later ones. Its own proof
gives, for each mode, the pins that its chains and clocks need, and the
parent must then drive those pins from its own chain state, its shift
clock and the case values that the child assumed.
"""

import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

from netlist_logic import depends, read_liberty_list, read_storage

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
IGNORED = ("set_clock_uncertainty", "set_driving_cell", "set_load", "set_timing_derate", "source",
           "set_output_delay", "set_input_transition", "set_max_transition", "set_max_fanout",
           "set_max_capacitance")


class Failure(Exception):
    """An input that could not be read, or a case that was not decided."""


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
ASSIGN = re.compile(r"assign\s+(\S+)\s*=\s*(\S+)\s*", re.S)
CONSTANT = re.compile(r"1'b([01])")


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """(module, {port bit: direction}, {instance: (cell, {pin: [nets]})},
    [(net, net)] assignments)."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"netlist not found: {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, one flat module expected")
    body = text.partition(");")[2]
    if "endmodule" not in body:
        raise Failure(f"{path}: no endmodule")
    body = body.rpartition("endmodule")[0]

    ports, vectors, instances, assignments = {}, {}, {}, []
    statements = body.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            match = DECLARATION.fullmatch(statement.strip())
            if not match:
                raise Failure(f"{path}: declaration not read: {statement.strip()[:80]}")
            kind, high, low, names = match.groups()
            for name in (plain(item) for item in names.split(",")):
                bits = [name]
                if high is not None:
                    vectors[name] = (int(high), int(low))
                    step = 1 if int(low) >= int(high) else -1
                    bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                if kind != "wire":
                    for bit in bits:
                        ports[bit] = kind
            continue
        if words[0] == "assign":
            match = ASSIGN.fullmatch(statement.strip())
            if not match:
                raise Failure(f"{path}: assignment not read: {statement.strip()[:80]}")
            assignments.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise Failure(f"{path}: statement not read: {statement.strip()[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for connection in CONNECTION.finditer(connections):
            pins[connection.group(1)] = expand(connection.group(2), vectors)
        if CONNECTION.sub("", connections).replace(",", "").strip():
            raise Failure(f"{path}: connections of {plain(name)} not read")
        instances[plain(name)] = (cell, pins)
    return modules[0], ports, instances, assignments


def expand(connection, vectors):
    """The nets of one pin connection, most significant first."""
    connection = connection.strip()
    if not connection:
        return []
    if connection.startswith("{"):
        return [plain(item) for item in connection[1:-1].split(",")]
    name = plain(connection)
    if name in vectors:
        high, low = vectors[name]
        step = 1 if low >= high else -1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
def tcl_words(text):
    """Words of one Tcl command; brackets and braces kept whole."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text.startswith("{*}", index):
            index += 3
        if index < len(text) and text[index] in "[{":
            opening = text[index]
            closing = "]" if opening == "[" else "}"
            depth = 0
            while index < len(text):
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
            if depth:
                raise Failure(f"unbalanced {opening} in: {text[:80]}")
            while index < len(text) and not text[index].isspace():
                index += 1
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
        words.append(text[start:index])
    return words


def read_commands(path):
    """[(line number, words)] of every command, with foreach bodies
    repeated and if bodies taken as run."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"constraints not found: {path}")
    commands = []
    for number, text in join_lines(path.read_text().split("\n")):
        commands.extend(unfold(number, text))
    return commands


def join_lines(lines, offset=0):
    """(first line number, text) of each command, continued lines joined
    and braced bodies kept on lines of their own."""
    joined, buffer, first, continued = [], "", 0, False
    for number, line in enumerate(lines, 1 + offset):
        stripped = line.strip()
        if not buffer and (not stripped or stripped.startswith("#")):
            continue
        if not buffer:
            first = number
        buffer += (" " if continued else "\n") + stripped.rstrip("\\")
        continued = stripped.endswith("\\")
        if continued or buffer.count("{") > buffer.count("}") or buffer.count("[") > buffer.count("]"):
            continue
        joined.append((first, buffer.strip()))
        buffer = ""
    if buffer:
        raise Failure(f"command not closed at line {first}")
    return joined


def unfold(number, text):
    words = tcl_words(text)
    if words and words[0] == "foreach" and len(words) == 4:
        variable, values, body = words[1], words[2].strip("{}").split(), words[3][1:-1]
        out = []
        for value in values:
            substituted = re.sub(r"\$\{?" + variable + r"\}?(?!\w)", value, body)
            for line, command in join_lines(substituted.split("\n"), number - 1):
                out.extend(unfold(line, command))
        return out
    if words and words[0] == "if" and len(words) == 3:
        return [item for line, command in join_lines(words[2][1:-1].split("\n"), number - 1)
                for item in unfold(line, command)]
    return [(number, words)]


def glob_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


class Constraints:
    """Clocks, case values, input delays and exceptions of one SDC."""

    def __init__(self, path, level):
        self.path = Path(path)
        self.level = level
        self.variables = {}
        self.clocks = {}
        self.cases = {}
        self.input_clocks = {}
        self.exceptions = []
        for number, words in read_commands(path):
            self._command(number, words)

    def _objects(self, word):
        """('ports'|'cells'|'pins'|'clocks', [names]) for an object word."""
        if word.startswith("{*}"):
            word = word[3:]
        if word.startswith("$"):
            value = self.variables.get(word[1:])
            if value is None:
                raise Failure(f"{self.path.name}: variable {word} not set")
            return value
        if word.startswith("["):
            words = tcl_words(word[1:-1])
            command = words[0]
            if command == "get_pins" and "-of_objects" in words:
                return ("pins", self._register_pins(words))
            names = []
            for item in words[1:]:
                if item.startswith("-"):
                    continue
                names.extend(item.strip("{}").split())
            if command == "get_ports":
                return ("ports", [name for pattern in names for name in self.level.match_ports(pattern)])
            if command == "get_cells":
                return ("cells", [name for pattern in names for name in self.level.match_cells(pattern)])
            if command == "get_pins":
                return ("pins", [pin for pattern in names for pin in self.level.match_pins(pattern)])
            if command == "get_clocks":
                return ("clocks", names)
            if command == "all_clocks":
                return ("clocks", list(self.clocks))
            if command == "at_mean_arrival":
                return ("arrival", names)
            if command in ("all_inputs", "all_outputs", "get_lib_cells"):
                return ("other", [])
            raise Failure(f"{self.path.name}: object command not read: {command}")
        return ("words", [word])

    def _register_pins(self, words):
        """Pins of edge-triggered registers, by the one form that the SDCs use."""
        objects = words[words.index("-of_objects") + 1]
        filters = words[words.index("-filter") + 1] if "-filter" in words else ""
        match = re.fullmatch(r"\{?\s*lib_pin_name\s*==\s*(\w+)\s*\}?", filters)
        if tcl_words(objects[1:-1]) != ["all_registers", "-edge_triggered"] or not match:
            raise Failure(f"{self.path.name}: pin query not read: {' '.join(words)[:80]}")
        return [(name, match.group(1)) for name, (cell, bits) in self.level.instances.items()
                if self.level.kind[name] == "ff" and match.group(1) in bits]

    def _command(self, number, words):
        command = words[0]
        if command == "set" and len(words) == 3:
            self.variables[words[1]] = self._objects(words[2])
        elif command == "create_clock":
            name = words[words.index("-name") + 1]
            kind, ports = self._objects(words[-1])
            self.clocks[name] = ports
        elif command == "set_case_analysis":
            kind, ports = self._objects(words[2])
            for port in ports:
                self.cases[port] = int(words[1])
        elif command == "set_input_delay":
            clock = None
            for index, word in enumerate(words):
                if word == "-clock":
                    clock = words[index + 1]
                elif word.startswith("{*}$"):
                    kind, names = self._objects(word)
                    if kind == "arrival":
                        clock = names[0]
            kind, ports = self._objects(words[-1])
            for port in ports:
                self.input_clocks[port] = clock
        elif command in EXCEPTIONS:
            self.exceptions.append(self._exception(number, words))
        elif command in IGNORED:
            pass
        else:
            raise Failure(f"{self.path.name}:{number}: command not read: {' '.join(words)[:80]}")

    def _exception(self, number, words):
        entry = {"line": number, "command": words[0], "flags": [], "from": None, "to": None,
                 "text": " ".join(words)}
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("-from", "-to"):
                entry[word[1:]] = self._objects(words[index + 1])
                index += 2
            elif word in ("-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
                raise Failure(f"{self.path.name}:{number}: {word} is not handled")
            elif word.startswith("-"):
                entry["flags"].append(word)
                index += 1
            elif re.fullmatch(r"[\d.]+", word):
                entry["flags"].append(word)
                index += 1
            else:
                raise Failure(f"{self.path.name}:{number}: word not read: {word}")
        return entry


# -----------------------------------------------------------------------------
# Level under one mode
# -----------------------------------------------------------------------------
class Level:
    """One flat netlist with its cells' functions and one mode's constants."""

    def __init__(self, netlist, functions, storage, boxes):
        self.name, self.ports, instances, assignments = netlist
        self.functions, self.storage, self.boxes = functions, storage, boxes
        self.instances, self.kind, self.outputs = {}, {}, {}
        self.drivers, self.loads = {}, defaultdict(list)
        self.unconnected = 0
        for name, (cell, pins) in instances.items():
            self._place(name, cell, pins)
        for index, (target, source) in enumerate(assignments):
            self._place(f"assign {index}", "assign", {"A": [source], "Y": [target]})
        self.constants, self.relevant_cache, self.source_cache = {}, {}, {}

    def _place(self, name, cell, pins):
        if cell == "assign":
            kind, outputs = "comb", {"Y"}
        elif cell in self.boxes:
            kind = "box"
            outputs = {bit for bit, direction in self.boxes[cell].level.ports.items() if direction == "output"}
        elif cell in self.storage and self.storage[cell]["kind"] != "unknown":
            kind, outputs = self.storage[cell]["kind"], set(self.storage[cell]["outputs"])
        elif self.functions.get(cell):
            kind, outputs = "comb", set(self.functions[cell])
        elif not any(pins.values()):
            self.unconnected += 1
            kind, outputs = "empty", set()
        else:
            raise Failure(f"{self.name}: cell {cell} of {name} has no function in the Liberty files")
        bits = {}
        for pin, nets in pins.items():
            if len(nets) == 1 and (kind != "box" or pin in self.boxes[cell].level.ports):
                bits[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    bits[f"{pin}[{len(nets) - 1 - offset}]"] = net
        if kind == "box":
            unknown = set(bits) - set(self.boxes[cell].level.ports)
            if unknown:
                raise Failure(f"{self.name}: {name} connects {sorted(unknown)[0]}, not a pin of {cell}")
        elif kind == "macro":
            known = set(self.storage[cell]["inputs"]) | set(self.storage[cell]["outputs"])
            unknown = {bit.partition("[")[0] for bit in bits} - known
            if unknown:
                raise Failure(f"{self.name}: {name} connects {sorted(unknown)[0]}, not a pin of {cell}")
        self.instances[name] = (cell, bits)
        self.kind[name] = kind
        self.outputs[name] = sorted(pin for pin in bits if pin.partition("[")[0] in outputs or pin in outputs)
        for pin, net in bits.items():
            if pin in self.outputs[name]:
                if CONSTANT.fullmatch(net):
                    raise Failure(f"{self.name}: output {name}/{pin} is tied to {net}")
                if net in self.drivers:
                    raise Failure(f"{self.name}: net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    # -------------------------------------------------------------------------
    # Matching of constraint patterns
    # -------------------------------------------------------------------------
    def match_ports(self, pattern):
        regex = glob_pattern(pattern)
        found = [port for port in self.ports if regex.fullmatch(port)]
        if not found:
            found = [port for port in self.ports if regex.fullmatch(port.partition("[")[0])]
        return found

    def match_cells(self, pattern):
        regex = glob_pattern(pattern)
        return [name for name in self.instances if regex.fullmatch(name) and not name.startswith("assign ")]

    def match_pins(self, pattern):
        cell_pattern, _, pin_pattern = pattern.rpartition("/")
        cells, pins = glob_pattern(cell_pattern), glob_pattern(pin_pattern)
        return [(name, pin) for name, (cell, bits) in self.instances.items()
                if cells.fullmatch(name) for pin in bits if pins.fullmatch(pin)]

    # -------------------------------------------------------------------------
    # Constants and cut inputs
    # -------------------------------------------------------------------------
    def set_mode(self, cases):
        """Propagate the case values through the gates."""
        self.constants, self.relevant_cache, self.source_cache = {"1'b0": 0, "1'b1": 1}, {}, {}
        work = ["1'b0", "1'b1"]
        for port, value in cases.items():
            if self.ports.get(port) != "input":
                raise Failure(f"{self.name}: case value on {port}, which is no input")
            self.constants[port] = value
            work.append(port)
        for name, kind in self.kind.items():
            if kind == "comb" and not any(re.search(r"[A-Za-z_]", self._function(name, pin))
                                          for pin in self.outputs[name]):
                work.extend(self._evaluate(name))
        seen = set()
        while work:
            net = work.pop()
            for name, pin in self.loads.get(net, ()):
                if self.kind[name] == "comb" and (name, net) not in seen:
                    seen.add((name, net))
                    work.extend(self._evaluate(name))

    def _function(self, name, pin):
        cell = self.instances[name][0]
        return "A" if cell == "assign" else self.functions[cell][pin]

    def _held(self, name, function):
        """Constant pins of an instance that its function names."""
        bits = self.instances[name][1]
        held = {}
        for variable in set(re.findall(r"[A-Za-z_]\w*", function)):
            net = bits.get(variable)
            if net is None:
                raise Failure(f"{self.name}: {name} leaves pin {variable} open")
            if net in self.constants:
                held[variable] = self.constants[net]
        return held

    def _evaluate(self, name):
        changed = []
        bits = self.instances[name][1]
        for pin in self.outputs[name]:
            net = bits[pin]
            if net in self.constants:
                continue
            function = self._function(name, pin)
            value, _ = depends(function, self._held(name, function))
            if value is not None:
                self.constants[net] = value
                changed.append(net)
        return changed

    def relevant(self, name, pin):
        """Input pins of the instance on which the output pin still depends."""
        key = (name, pin)
        if key not in self.relevant_cache:
            kind = self.kind[name]
            cell, bits = self.instances[name]
            if kind == "comb":
                function = self._function(name, pin)
                self.relevant_cache[key] = depends(function, self._held(name, function))[1]
            elif kind == "gate":
                gate = self.storage[cell]
                enable = " + ".join(item for item in (gate["enable"], gate["test"]) if item)
                value, needed = depends(enable, self._held(name, enable))
                self.relevant_cache[key] = [gate["clock"]] + ([] if value == 1 else needed)
            else:
                self.relevant_cache[key] = []
        return self.relevant_cache[key]

    # -------------------------------------------------------------------------
    # Registers and latches
    # -------------------------------------------------------------------------
    def captured(self, name):
        """(captured pins, clock pins) of a register or latch in this mode."""
        cell = self.instances[name][0]
        entry = self.storage[cell]
        _, needed = depends(entry["next"], self._held(name, entry["next"]))
        controls = set(re.findall(r"[A-Za-z_]\w*", entry["async"]))
        value, clocks = depends(entry["clock"], self._held(name, entry["clock"]))
        return set(needed) | controls, set(clocks)

    def role(self, name, pin):
        """What becomes of a value that reaches this pin: 'held' (no state
        takes it), 'captured', 'clock', 'macro' or, for a black box, the
        role inside it."""
        kind = self.kind[name]
        if kind in ("ff", "latch"):
            captured, clocks = self.captured(name)
            return "clock" if pin in clocks else "captured" if pin in captured else "held"
        if kind == "macro":
            cell = self.instances[name][0]
            return "clock" if pin in self.storage[cell]["clock"] else "macro"
        if kind == "box":
            return self.boxes[self.instances[name][0]].input_role(pin)
        raise Failure(f"{self.name}: {name}/{pin} is no endpoint")

    # -------------------------------------------------------------------------
    # Cones
    # -------------------------------------------------------------------------
    def sources(self, net):
        """The sources of a net's cone with the cut inputs left out:
        ('port', name), ('state', instance), ('box', instance, pin),
        ('undriven', net)."""
        stack = [net]
        cache = self.source_cache
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in self.constants:
                cache[current] = frozenset()
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                kind = "port" if self.ports.get(current) == "input" else "undriven"
                cache[current] = frozenset([(kind, current)])
                stack.pop()
                continue
            name, pin = driver
            kind = self.kind[name]
            if kind in ("ff", "latch", "macro"):
                cache[current] = frozenset([("state", name)])
                stack.pop()
                continue
            if kind == "box":
                cache[current] = frozenset([("box", name, pin)])
                stack.pop()
                continue
            bits = self.instances[name][1]
            inputs = [bits[item] for item in self.relevant(name, pin)]
            missing = [item for item in inputs if item not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = frozenset().union(*(cache[item] for item in inputs))
            stack.pop()
        return cache[net]

    def cone_nets(self, nets):
        """Every net of the cones of the nets, with the cut inputs left out."""
        seen, work = set(), list(nets)
        while work:
            net = work.pop()
            if net in seen or net in self.constants:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is not None and self.kind[driver[0]] in ("comb", "gate"):
                bits = self.instances[driver[0]][1]
                work.extend(bits[item] for item in self.relevant(*driver))
        return seen

    def forward(self, nets):
        """Endpoints reached from the nets through the gates with their cut
        inputs left out: (instance, pin) and ('port', name) for outputs."""
        endpoints, seen, work = set(), set(), list(nets)
        while work:
            net = work.pop()
            if net in seen or net in self.constants:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                endpoints.add(("port", net))
            for name, pin in self.loads.get(net, ()):
                kind = self.kind[name]
                bits = self.instances[name][1]
                if kind in ("comb", "gate"):
                    for output in self.outputs[name]:
                        if pin in self.relevant(name, output):
                            work.append(bits[output])
                elif kind == "box":
                    endpoints.add((name, pin))
                    box = self.boxes[self.instances[name][0]]
                    work.extend(bits[output] for output in box.feedthrough(pin) if output in bits)
                else:
                    endpoints.add((name, pin))
        return endpoints

    def clock_of(self, name):
        """The clock ports that reach a register, latch or macro, or None
        where something else reaches its clock pins."""
        cell, bits = self.instances[name]
        kind = self.kind[name]
        if kind == "macro":
            pins = self.storage[cell]["clock"]
        else:
            pins = self.captured(name)[1]
        return self.clock_of_nets([bits[pin] for pin in pins])

    def clock_of_nets(self, nets):
        """The clock ports behind the nets, traced as a timer propagates a
        clock: through gates and the clock pins of clock gates. None where
        the trace ends elsewhere."""
        found, work, seen = set(), list(nets), set()
        while work:
            net = work.pop()
            if net in seen or net in self.constants:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                if self.ports.get(net) != "input":
                    return None
                found.add(net)
                continue
            name, pin = driver
            kind = self.kind[name]
            cell, bits = self.instances[name]
            if kind == "comb":
                work.extend(bits[item] for item in self.relevant(name, pin))
            elif kind == "gate":
                work.append(bits[self.storage[cell]["clock"]])
            else:
                return None
        return frozenset(found)


# -----------------------------------------------------------------------------
# Proof of one level in one mode
# -----------------------------------------------------------------------------
class Proof:
    """The facts of one level in one mode, and its summary as a black box."""

    def __init__(self, level, constraints, other, scan_inputs, scan_outputs, log):
        self.level, self.constraints, self.log = level, constraints, log
        self.failures, self.lines = [], []
        clock_ports = {port for sdc in (constraints, other) for ports in sdc.clocks.values() for port in ports}
        self.cases = {port: value for port, value in constraints.cases.items() if port not in clock_ports}
        self.free_clocks = sorted(port for port in constraints.cases if port in clock_ports)
        level.set_mode(self.cases)
        self.scan_inputs = [port for port in level.ports if level.ports[port] == "input" and scan_inputs.fullmatch(port)]
        self.scan_outputs = [port for port in level.ports if level.ports[port] == "output" and scan_outputs.fullmatch(port)]
        self.mode = "shift" if len(constraints.clocks) == 1 else "func"
        self.chain_state = set()
        self.chain_nets = set()
        self.needs = {}
        self._role_cache, self._feed_cache, self._output_cache = {}, {}, {}

    def fail(self, text):
        self.failures.append(text)
        self.log(f"FAIL {self.level.name} {self.mode}: {text}")

    # -------------------------------------------------------------------------
    # Child levels, seen from the parent
    # -------------------------------------------------------------------------
    def check_boxes(self):
        """Each black box's pins carry what its own proof assumed."""
        level = self.level
        for name, kind in sorted(level.kind.items()):
            if kind != "box":
                continue
            child = level.boxes[level.instances[name][0]]
            bits = level.instances[name][1]
            for pin, need in sorted(child.needs.items()):
                net = bits.get(pin)
                if net is None:
                    self.fail(f"{name}/{pin} is open, and the partition's proof needs it ({need})")
                elif need in (0, 1):
                    if level.constants.get(net) != need:
                        self.fail(f"{name}/{pin} is not held at {need} by the case values")
                elif need == "clock":
                    if level.sources(net) != frozenset(("port", port) for port in self.shift_clock):
                        self.fail(f"{name}/{pin} is not driven by the shift clock alone")
                elif need == "chain":
                    bad = [source for source in level.sources(net) if not self.allowed(source)]
                    if bad:
                        self.fail(f"{name}/{pin} sees {describe(bad[0])}, which is not chain state")

    def input_role(self, pin):
        """The worst role of the endpoints that an input port reaches."""
        if pin not in self._role_cache:
            roles = set()
            for endpoint in self.level.forward([pin]):
                if endpoint[0] == "port":
                    continue
                role = self.level.role(*endpoint)
                if self.mode == "shift" and role == "captured" and endpoint[0] not in self.chain_state:
                    role = "unobserved"
                roles.add(role)
            order = ("clock", "captured", "unobserved", "macro", "held")
            self._role_cache[pin] = next((role for role in order if role in roles), "held")
        return self._role_cache[pin]

    def feedthrough(self, pin):
        """Output ports that an input port reaches through gates alone."""
        if pin not in self._feed_cache:
            self._feed_cache[pin] = sorted(endpoint[1] for endpoint in self.level.forward([pin])
                                           if endpoint[0] == "port")
        return self._feed_cache[pin]

    def output_clean(self, pin):
        """True where an output port sees chain state and scan inputs alone."""
        if pin not in self._output_cache:
            sources = self.level.sources(pin)
            self._output_cache[pin] = all(self.allowed(source) for source in sources)
            if self._output_cache[pin]:
                for source in sources:
                    if source[0] == "port":
                        self.needs.setdefault(source[1], "chain")
        return self._output_cache[pin]

    # -------------------------------------------------------------------------
    # Shift mode
    # -------------------------------------------------------------------------
    def allowed(self, source):
        kind = source[0]
        if kind == "port":
            return source[1] in self.scan_inputs
        if kind == "state":
            return source[1] in self.chain_state
        if kind == "box":
            name, pin = source[1], source[2]
            return self.level.boxes[self.level.instances[name][0]].output_clean(pin)
        return False

    def prove_shift(self):
        level = self.level
        self.shift_clock = [port for ports in self.constraints.clocks.values() for port in ports]
        elements = sorted(name for name, kind in level.kind.items() if kind in ("ff", "latch"))
        capture, clocks = {}, {}
        held_scan, scan_flops = 0, 0
        for name in elements:
            cell, bits = level.instances[name]
            captured, clock_pins = level.captured(name)
            capture[name] = frozenset().union(*(level.sources(bits[pin]) for pin in captured)) if captured else frozenset()
            clocks[name] = clock_pins
            if "SI" in bits and "SE" in bits:
                scan_flops += 1
                if captured == {"SI"} and bits["SE"] in level.constants:
                    held_scan += 1
                else:
                    self.fail(f"scan flop {name} takes {sorted(captured)} with SE on {bits['SE']}")

        # Largest set of state that sees only itself, scan inputs and constants
        self.chain_state = set(elements)
        changed = True
        while changed:
            changed = False
            for name in list(self.chain_state):
                if not all(self.allowed(source) for source in capture[name]):
                    self.chain_state.discard(name)
                    changed = True
        unobserved = [name for name in elements if name not in self.chain_state]
        for name in unobserved:
            if level.kind[name] == "latch" or "SI" in level.instances[name][1]:
                bad = [source for source in capture[name] if not self.allowed(source)]
                self.fail(f"{name} takes {describe(bad[0]) if bad else 'unobserved state'} in shift mode")

        # Clock pins of the chain state
        bad_clocks = 0
        for name in sorted(self.chain_state):
            bits = level.instances[name][1]
            # Every source counts here, clock gate enables included, so a
            # gate that scan_en does not hold open fails.
            found = frozenset().union(*(level.sources(bits[pin]) for pin in clocks[name]))
            if found != frozenset(("port", port) for port in self.shift_clock):
                bad_clocks += 1
                if bad_clocks <= 5:
                    seen = sorted(describe(source) for pin in clocks[name] for source in level.sources(bits[pin]))
                    self.fail(f"clock of {name} sees {', '.join(seen[:3]) or 'nothing'}")

        # Scan outputs
        for port in self.scan_outputs:
            bad = [source for source in level.sources(port) if not self.allowed(source)]
            if bad:
                self.fail(f"{port} sees {describe(bad[0])}, which is not chain state")
            elif not level.sources(port):
                self.fail(f"{port} is constant in shift mode")

        self.check_boxes()

        # What a parent must give this level's pins
        for name in self.chain_state:
            bits = level.instances[name][1]
            captured, clock_pins = level.captured(name)
            for pin in captured:
                for source in level.sources(bits[pin]):
                    if source[0] == "port":
                        self.needs[source[1]] = "chain"
            for pin in clock_pins:
                for source in level.sources(bits[pin]):
                    if source[0] == "port":
                        self.needs[source[1]] = "clock"
        for port in self.scan_outputs:
            for source in level.sources(port):
                if source[0] == "port":
                    self.needs[source[1]] = "chain"
        self.needs.update(self.cases)

        # Nets on a chain path, for exceptions that name gate pins
        starts = list(self.scan_outputs)
        for name in self.chain_state:
            bits = level.instances[name][1]
            captured, clock_pins = level.captured(name)
            starts.extend(bits[pin] for pin in captured | clock_pins)
        self.chain_nets = level.cone_nets(starts)

        latches = sum(1 for name in self.chain_state if level.kind[name] == "latch")
        flops = len(self.chain_state) - latches
        self.log(f"FIGURE scan_paths_{level.name}_shift_chain_flops {flops}")
        self.log(f"FIGURE scan_paths_{level.name}_shift_chain_latches {latches}")
        self.log(f"FIGURE scan_paths_{level.name}_shift_unobserved {len(unobserved)}")
        boxes = sum(1 for kind in level.kind.values() if kind == "box")
        macros = sum(1 for kind in level.kind.values() if kind == "macro")
        self.log(f"FACT {level.name} shift: {held_scan} of {scan_flops} scan flops take SI alone "
                 f"({self.case_text()}); {flops} flops and {latches} latches see only chain state, "
                 f"{len(self.scan_inputs)} scan inputs and constants; {len(unobserved)} registers unobserved; "
                 f"every clock pin of the chain state sees {'/'.join(self.shift_clock)} alone"
                 f"{'' if not bad_clocks else f' but for {bad_clocks}'}; {len(self.scan_outputs)} scan outputs "
                 f"see chain state alone; {macros} macros and {boxes} partitions")

    # -------------------------------------------------------------------------
    # Functional mode
    # -------------------------------------------------------------------------
    def prove_func(self):
        level = self.level
        held, scan_flops = 0, 0
        for name, kind in sorted(level.kind.items()):
            if kind != "ff":
                continue
            bits = level.instances[name][1]
            if "SI" not in bits:
                continue
            scan_flops += 1
            captured, _ = level.captured(name)
            if "SI" in captured:
                self.fail(f"scan flop {name} takes SI with SE on {bits['SE']}")
            else:
                held += 1
        self.check_boxes()
        self.needs.update(self.cases)
        self.log(f"FIGURE scan_paths_{level.name}_func_scan_held {held}")
        self.log(f"FACT {level.name} func: {held} of {scan_flops} scan flops leave SI unused ({self.case_text()})")

    def case_text(self):
        text = ", ".join(f"{port} = {value}" for port, value in sorted(self.cases.items()))
        return text + (f"; {', '.join(self.free_clocks)} left free" if self.free_clocks else "")

    # -------------------------------------------------------------------------
    # Exceptions
    # -------------------------------------------------------------------------
    def launch_clocks(self, source):
        """Clock ports that launch from a source, 'async' for a port with no
        input delay, None where unknown."""
        level = self.level
        kind = source[0]
        if kind == "port":
            clock = self.constraints.input_clocks.get(source[1])
            if clock is None:
                return "async"
            return frozenset(self.constraints.clocks.get(clock, []))
        if kind == "state":
            return level.clock_of(source[1])
        if kind == "box":
            name, pin = source[1], source[2]
            child = level.boxes[level.instances[name][0]]
            inner = set()
            for inner_source in child.level.sources(pin):
                found = child.launch_clocks(inner_source)
                if not isinstance(found, frozenset):
                    return found
                inner |= found
            return self.map_box_clocks(name, inner)
        return None

    def map_box_clocks(self, name, ports):
        bits = self.level.instances[name][1]
        mapped = set()
        for port in ports:
            found = self.level.clock_of_nets([bits[port]]) if port in bits else None
            if found is None:
                return None
            mapped |= found
        return frozenset(mapped)

    def capture_clocks(self, endpoint):
        level = self.level
        name, pin = endpoint
        if level.kind[name] == "box":
            child = level.boxes[level.instances[name][0]]
            inner = set()
            for inner_endpoint in child.level.forward([pin]):
                if inner_endpoint[0] == "port":
                    return None
                if child.level.role(*inner_endpoint) in ("held",):
                    continue
                found = child.level.clock_of(inner_endpoint[0])
                if found is None:
                    return None
                inner |= found
            return self.map_box_clocks(name, inner)
        return level.clock_of(name)

    def prove_exception(self, entry):
        level = self.level
        where = f"{self.constraints.path.name}:{entry['line']}"
        label = f"{self.mode} {where} {entry['command']} {' '.join(entry['flags'])}".strip()
        start = time.time()
        from_kind, from_names = entry["from"] or (None, None)
        to_kind, to_names = entry["to"] or (None, None)

        # Launch points of the exception
        sources = None
        if from_kind == "ports":
            sources = {("port", name) for name in from_names}
        elif from_kind == "cells":
            sources = {("state", name) for name in from_names if level.kind.get(name) in ("ff", "latch", "macro")}
        elif from_kind is not None:
            raise Failure(f"{where}: -from {from_kind} not handled")
        if sources is not None and not sources:
            self.fail(f"{where}: -from matches no port or register")
            return

        # Endpoints reached, with each one's launch points. A gate's pin is
        # no endpoint, and the timer ignores it in -to.
        reached = []
        counts = defaultdict(int)
        problems = []
        if to_kind == "pins":
            if not to_names:
                self.fail(f"{where}: -to matches no pin")
                return
            for name, pin in to_names:
                if level.kind[name] in ("comb", "gate", "empty"):
                    # The timer ends the exception's paths at such a pin and
                    # cuts every other path through it, so no chain path
                    # may pass there.
                    bits = level.instances[name][1]
                    on_chain = [output for output in level.outputs[name]
                                if pin in level.relevant(name, output) and bits[output] in self.chain_nets]
                    if on_chain:
                        problems.append(f"{name}/{pin} lies on a chain path, which the timer cuts there")
                    counts["gate pins"] += 1
                    continue
                role = level.role(name, pin)
                if role == "held":
                    reached.append(((name, pin), role, None))
                    continue
                launch = level.sources(level.instances[name][1][pin])
                if sources is not None:
                    launch = launch & sources
                reached.append(((name, pin), role if launch else "unreached", launch))
        elif sources is not None and to_kind in ("clocks", None):
            if to_kind == "clocks":
                capture_ports = frozenset(port for clock in to_names for port in self.constraints.clocks.get(clock, []))
                launches = [self.launch_clocks(source) for source in sources]
                if all(isinstance(found, frozenset) and not (found & capture_ports) for found in launches):
                    self.report(label, entry, "outside", f"{len(sources)} registers on {self.clock_names(launches)} "
                                f"to {', '.join(to_names)}, a crossing between clocks")
                    return
            nets = set()
            for source in sources:
                if source[0] == "port":
                    nets.add(source[1])
                else:
                    cell, bits = level.instances[source[1]]
                    nets.update(bits[pin] for pin in level.outputs[source[1]])
            for endpoint in level.forward(nets):
                net = endpoint[1] if endpoint[0] == "port" else level.instances[endpoint[0]][1][endpoint[1]]
                role = "output" if endpoint[0] == "port" else level.role(*endpoint)
                if role == "held":
                    reached.append((endpoint, role, None))
                    continue
                if to_kind == "clocks" and role != "output":
                    found = self.capture_clocks(endpoint)
                    if found is not None and not (found & capture_ports):
                        continue
                reached.append((endpoint, role, (level.sources(net) & sources) or sources))
        else:
            raise Failure(f"{where}: -to {to_kind or 'missing'} not handled with this -from")

        # Judgement of each endpoint
        for endpoint, role, launch in reached:
            if role in ("held", "unreached"):
                counts[role] += 1
            elif self.mode == "shift" and role in ("macro", "unobserved"):
                counts["unobserved"] += 1
            elif self.mode == "shift" and role == "captured" and endpoint[0] != "port" \
                    and level.kind[endpoint[0]] in ("ff", "latch") and endpoint[0] not in self.chain_state:
                counts["unobserved"] += 1
            elif self.mode == "shift":
                origin = sorted(describe(source) for source in launch)[0] if launch else "the constraint"
                problems.append(f"{describe_endpoint(endpoint)} is {role} in shift mode, from {origin}")
            else:
                capture = None if role in ("output", "clock") else self.capture_clocks(endpoint)
                launches = [self.launch_clocks(source) for source in launch]
                if any(found == "async" for found in launches) and all(
                        found == "async" or (isinstance(found, frozenset) and capture is not None
                                             and not (found & capture)) for found in launches):
                    counts["asynchronous"] += 1
                elif capture is not None and all(isinstance(found, frozenset) and not (found & capture)
                                                 for found in launches):
                    counts["crossing"] += 1
                else:
                    problems.append(f"{describe_endpoint(endpoint)} is {role} on the launch clock "
                                    f"({self.clock_names(launches)} to {self.clock_names([capture])})")
        order = ("held", "unobserved", "unreached", "crossing", "asynchronous", "gate pins")
        summary = ", ".join(f"{counts[kind]} {kind}" for kind in order if counts[kind])
        total = len(reached)
        if problems:
            for problem in problems[:50]:
                self.fail(f"{where}: {problem}")
            self.report(label, entry, "FAIL", f"{len(problems)} pins not proved, of {total} endpoint pins"
                        + (f"; {summary}" if summary else ""))
        elif not total:
            self.fail(f"{where}: the exception reaches no endpoint")
            self.report(label, entry, "FAIL", "no endpoint reached")
        elif counts["crossing"] + counts["asynchronous"] + counts["unreached"] == total:
            self.report(label, entry, "outside", f"{total} endpoint pins, none inside one clock: {summary}")
        else:
            held = "SE = 1 selects SI" if self.mode == "shift" else "SE = 0 leaves SI unused"
            self.report(label, entry, "PROVED", f"{total} endpoint pins, none captured inside one clock: {summary} "
                        f"(held: {held})")
        self.lines[-1] += f" [{time.time() - start:.1f} s]"

    def clock_names(self, found):
        names = set()
        for item in found:
            if item is None:
                names.add("unknown")
            elif item == "async":
                names.add("no clock")
            else:
                for port in item:
                    clock = [name for name, ports in self.constraints.clocks.items() if port in ports]
                    names.add(clock[0] if clock else port)
        return "/".join(sorted(names))

    def report(self, label, entry, verdict, text):
        source = entry["text"]
        if len(source) > 110:
            source = source[:107] + "..."
        line = f"{verdict} {self.level.name} {label}: {text}"
        self.lines.append(line)
        self.log(line)
        self.log(f"    {source}")


def describe(source):
    if source[0] == "port":
        return f"input {source[1]}"
    if source[0] == "state":
        return f"register {source[1]}"
    if source[0] == "box":
        return f"partition pin {source[1]}/{source[2]}"
    return f"undriven net {source[1]}"


def describe_endpoint(endpoint):
    if endpoint[0] == "port":
        return f"output {endpoint[1]}"
    return f"{endpoint[0]}/{endpoint[1]}"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST",
                        help="a level and its final netlist; earlier levels are black boxes in later ones")
    parser.add_argument("--constraints", required=True, help="folder of NAME.MODE.sdc")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' and macros' Liberty files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--scan-in", default="scan_in*")
    parser.add_argument("--scan-out", default="scan_out*")
    arguments = parser.parse_args()

    def log(text):
        print(text, flush=True)

    started = time.time()
    failures = 0
    proved = 0
    try:
        functions = read_liberty_list(arguments.liberty)
        storage = read_storage(arguments.liberty)
        scan_inputs, scan_outputs = glob_pattern(arguments.scan_in), glob_pattern(arguments.scan_out)
        children = {mode: {} for mode in arguments.modes}
        for item in arguments.level:
            name, _, path = item.partition("=")
            netlist = read_netlist(path)
            if netlist[0] != name:
                raise Failure(f"{path} holds module {netlist[0]}, not {name}")
            log(f"READ {name}: {len(netlist[2])} instances, {len(netlist[1])} port bits "
                f"({time.time() - started:.0f} s)")
            for mode in arguments.modes:
                level = Level(netlist, functions, storage, children[mode])
                constraints = Constraints(Path(arguments.constraints) / f"{name}.{mode}.sdc", level)
                other_mode = [other for other in ("func", "shift") if other != mode][0]
                other = Constraints(Path(arguments.constraints) / f"{name}.{other_mode}.sdc", level)
                proof = Proof(level, constraints, other, scan_inputs, scan_outputs, log)
                if proof.mode != mode:
                    raise Failure(f"{constraints.path.name} has {len(constraints.clocks)} clocks, "
                                  f"which is not a {mode} mode")
                if level.unconnected:
                    log(f"NOTE {name}: {level.unconnected} cells without connections left out")
                if mode == "shift":
                    proof.prove_shift()
                else:
                    proof.prove_func()
                for entry in constraints.exceptions:
                    proof.prove_exception(entry)
                proved += sum(1 for line in proof.lines if line.startswith("PROVED"))
                failures += len(proof.failures)
                children[mode][name] = proof
                log(f"DONE {name} {mode} ({time.time() - started:.0f} s)")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan paths not decided: {error}")
        return 1
    log(f"FIGURE scan_paths_proved {proved}")
    log(f"FIGURE scan_paths_seconds {time.time() - started:.0f}")
    if failures:
        print(f"FAIL scan paths: {failures} findings")
        return 1
    print(f"PASS scan paths: {proved} exceptions proved, the rest crossings or asynchronous inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
