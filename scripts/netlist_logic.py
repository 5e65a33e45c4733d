# -----------------------------------------------------------------------------
# netlist_logic.py  Logic cones of a flat gate netlist, compared exhaustively
# -----------------------------------------------------------------------------
"""Reads the combinational functions of the library's cells from Liberty and
compares two nets of a flat netlist as functions of the nets at the edge of
their cones: ports, undriven nets and the outputs of cells without a
combinational function (registers, latches, clock gates, macros and
partitions).

Two nets are equal only where every assignment of those edge nets gives the
same value, which is tried in full, all assignments at once, one bit each.
A cone with more edge nets than the limit is not decided, and that is never
taken as equal.
"""

import gzip
import re
from pathlib import Path

LIMIT = 22

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', re.M)
DIRECTION = re.compile(r'direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'(?<!_)function\s*:\s*"([^"]*)"\s*;')
SEQUENTIAL = re.compile(r'^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(', re.M)


class Undecided(Exception):
    """A comparison that could not be made in full."""


# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------
def read_functions(paths):
    """{cell: {output pin: function}} for the combinational outputs of every cell."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in CELL.finditer(text)] + [len(text)]
        for start, end in zip(starts, starts[1:]):
            block = text[start:end]
            name = CELL.match(block).group(1)
            outputs = {}
            if not SEQUENTIAL.search(block):
                pins = list(PIN.finditer(block)) + [None]
                for pin, following in zip(pins, pins[1:]):
                    piece = block[pin.end():following.start() if following else len(block)]
                    direction = DIRECTION.search(piece)
                    function = FUNCTION.search(piece)
                    if direction and direction.group(1) == "output" and function:
                        outputs[pin.group(1)] = function.group(1)
            functions[name] = outputs
    if not functions:
        raise ValueError("no cell read from the Liberty files")
    return functions


TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def to_python(function, pins):
    """The Liberty function as a Python expression over the pin names."""
    out = []
    for name, constant, other in TOKEN.findall(function):
        if name:
            if name not in pins:
                raise ValueError(f"function '{function}' names {name}, not an input")
            out.append(f"v[{name!r}]")
        elif constant:
            out.append("ALL" if constant == "1" else "0")
        elif other in "!":
            out.append("~")
        elif other in "*&":
            out.append("&")
        elif other in "+|":
            out.append("|")
        elif other == "^":
            out.append("^")
        elif other in "()":
            out.append(other)
        elif other.strip():
            raise ValueError(f"function '{function}': {other!r} not read")
    # Juxtaposed operands (an AND without '*') do not occur in this library.
    return " ".join(out)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Logic:
    """Cones of one flat netlist, given {instance: (cell, {pin: net}, ...)}."""

    def __init__(self, instances, functions):
        self.functions = functions
        self.drivers = {}
        self.compiled = {}
        for name, (cell, pins, *_) in instances.items():
            outputs = functions.get(cell)
            for pin, net in pins.items():
                if net.startswith("{"):
                    continue
                if outputs is not None and pin in outputs:
                    self.drivers[net] = (name, cell, pin, pins)
                elif outputs is None and pin in ("Y", "Q", "QN", "GCLK"):
                    self.drivers[net] = None

    def _function(self, cell, pin, pins):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(to_python(self.functions[cell][pin], pins), f"{cell}/{pin}", "eval")
        return self.compiled[key]

    def cone(self, net, stops=frozenset()):
        """(edge nets, every net) of the net's cone; a net in stops is taken
        as an edge net."""
        edge, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or (current in stops and current != net):
                edge.add(current)
                continue
            _, cell, pin, pins = driver
            for input_pin in self._inputs(cell, pin):
                stack.append(pins[input_pin])
        return edge, seen

    def chain_source(self, net):
        """The net that drives this one through buffers and inverters (cells
        whose function is A or !A), with the count of inverters on the way
        modulo 2: '+' even, '-' odd."""
        inverted, seen = False, set()
        while net not in seen and self.drivers.get(net) is not None:
            seen.add(net)
            _, cell, pin, pins = self.drivers[net]
            function = self.functions[cell][pin].replace(" ", "")
            if function == "!A":
                inverted = not inverted
            elif function != "A":
                break
            net = pins["A"]
        return f"{'-' if inverted else '+'}{net}"

    def support(self, net):
        """The edge nets of the net's cone."""
        return self.cone(net)[0]

    def _inputs(self, cell, pin):
        return sorted(set(re.findall(r"[A-Za-z_]\w*", self.functions[cell][pin])))

    def value(self, net, assignment, everything, memo):
        """The net's value, one bit for each assignment of the edge nets."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                memo[current] = assignment[current]
                stack.pop()
                continue
            _, cell, pin, pins = driver
            inputs = self._inputs(cell, pin)
            missing = [pins[name] for name in inputs if pins[name] not in memo]
            if missing:
                stack.extend(missing)
                continue
            v = {name: memo[pins[name]] for name in inputs}
            memo[current] = eval(self._function(cell, pin, inputs), {"ALL": everything}, {"v": v}) & everything
            stack.pop()
        return memo[net]

    def equal(self, first, second, limit=LIMIT):
        """True where the two nets give the same value for every assignment
        of the nets at the edge of their cones, False where one assignment
        differs; Undecided where the edge holds more than limit nets.

        Nets inside both cones are tried first as edge nets of their own:
        equal there, the two are equal for any values of those nets. Unequal
        there, the whole cones are tried, since the cut may have left out a
        relation between the shared nets."""
        if first == second:
            return True
        shared = self.cone(first)[1] & self.cone(second)[1]
        cut = sorted(self.cone(first, shared)[0] | self.cone(second, shared)[0])
        whole = sorted(self.support(first) | self.support(second))
        tried = []
        for edge in (cut, whole):
            if edge in tried:
                continue
            tried.append(edge)
            if len(edge) > limit:
                continue
            if self._equal_over(first, second, edge):
                return True
            if edge is whole:
                return False
        if len(whole) <= limit:
            return False
        raise Undecided(f"{first} and {second} rest on {len(cut)} nets at their shared cut and "
                        f"{len(whole)} at their edge, more than {limit}")

    def differ(self, first, second, width=1024, seed=1):
        """True where one of a set of random assignments of the edge nets
        gives the two nets different values: they then differ for certain.
        False says nothing. Each net is 1 with a chance of 1/2, then of 1/16
        and 15/16 and so on, so that wide ANDs and ORs are seen to switch."""
        import random
        generator = random.Random(seed)
        edge = sorted(self.support(first) | self.support(second))
        everything = (1 << width) - 1
        for depth in range(0, 8):
            for high in (False, True) if depth else (False,):
                assignment = {}
                for net in edge:
                    pattern = generator.getrandbits(width)
                    for _ in range(depth):
                        pattern = (pattern | generator.getrandbits(width)) if high else (pattern & generator.getrandbits(width))
                    assignment[net] = pattern
                memo = dict(assignment)
                if self.value(first, assignment, everything, memo) != self.value(second, assignment, everything, memo):
                    return True
        return False

    def _equal_over(self, first, second, edge):
        """Equal for every assignment of the edge nets, taken as free."""
        # Bit k of a net's pattern is bit 'index' of k: the patterns list
        # every assignment once (at least eight bits, some then twice).
        count = max(len(edge), 3)
        octets = 1 << (count - 3)
        everything = (1 << (8 * octets)) - 1
        assignment = {}
        for index, net in enumerate(edge):
            if index < 3:
                chunk = bytes([(0xAA, 0xCC, 0xF0)[index]])
            else:
                half = 1 << (index - 3)
                chunk = bytes(half) + b"\xff" * half
            assignment[net] = int.from_bytes(chunk * (octets // len(chunk)), "little")
        memo = dict(assignment)
        return self.value(first, assignment, everything, memo) == self.value(second, assignment, everything, memo)


# -----------------------------------------------------------------------------
# Registers, latches, clock gates and macros
# -----------------------------------------------------------------------------
GROUP = re.compile(r'^\s*(ff|latch)\s*\(([^)]*)\)\s*\{', re.M)
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
BUS = re.compile(r'^\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)', re.M)
GATE_KIND = re.compile(r'clock_gating_integrated_cell\s*:\s*"?(\w+)"?\s*;')
BRACE = re.compile(r"[{}]")
GATE_ROLE = re.compile(r'(clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)\s*:\s*true')


def _group_body(text, start):
    """The text between the brace that opens at start and its match."""
    depth, index = 0, text.index("{", start)
    for brace in BRACE.finditer(text, index):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[index + 1:brace.start()]
    raise ValueError("unbalanced braces in a Liberty group")


def read_storage(paths):
    """{cell: description} for every cell that holds state or has no
    function: registers and latches ('ff', 'latch'), clock gates ('gate')
    and macros ('macro').

    A register gives its clock expression ('clock'), its next state
    ('next') and its asynchronous controls ('async'); a latch its enable
    and data; a clock gate its clock, enable, test and output pins; a macro
    its output pins and clock pins. Every expression names input pins."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in CELL.finditer(text)] + [len(text)]
        for start, end in zip(starts, starts[1:]):
            block = text[start:end]
            if not SEQUENTIAL.search(block) and not GATE_KIND.search(block) and FUNCTION.search(block):
                continue
            name = CELL.match(block).group(1)
            pins = {}
            roles = {}
            for pin in BUS.finditer(block):
                body = _group_body(block, pin.end())
                top = re.sub(r"\{[^{}]*\}", "", body)
                while "{" in top:
                    top = re.sub(r"\{[^{}]*\}", "", top)
                attributes = dict(ATTRIBUTE.findall(top))
                pins[pin.group(2)] = attributes
                for role in GATE_ROLE.findall(top):
                    roles[role] = pin.group(2)
            inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
            outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
            group = GROUP.search(block)
            if group:
                attributes = dict(ATTRIBUTE.findall(_group_body(block, group.start())))
                if group.group(1) == "ff":
                    entry = {"kind": "ff", "clock": attributes["clocked_on"], "next": attributes["next_state"]}
                else:
                    entry = {"kind": "latch", "clock": attributes["enable"], "next": attributes["data_in"]}
                entry["async"] = " ".join(attributes[key] for key in ("clear", "preset") if key in attributes)
            elif GATE_KIND.search(block):
                entry = {"kind": "gate", "clock": roles["clock_gate_clock_pin"],
                         "enable": roles["clock_gate_enable_pin"], "test": roles.get("clock_gate_test_pin"),
                         "output": roles["clock_gate_out_pin"]}
            elif SEQUENTIAL.search(block):
                entry = {"kind": "unknown"}
            elif not any("function" in pins[pin] for pin in outputs):
                entry = {"kind": "macro", "clock": [pin for pin in inputs if pins[pin].get("clock") == "true"]}
            else:
                continue
            entry["inputs"] = inputs
            entry["outputs"] = outputs
            cells[name] = entry
    return cells


_COMPILED = {}


def depends(function, constants):
    """(value, pins): the constant value of a Liberty function (0 or 1)
    with some pins held, or None and the free pins on which it depends.
    Every assignment of the free pins is tried at once."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    free = [name for name in names if name not in constants]
    count = 1 << len(free)
    everything = (1 << count) - 1
    values = {name: (everything if constants[name] else 0) for name in names if name in constants}
    for index, name in enumerate(free):
        values[name] = sum(1 << k for k in range(count) if (k >> index) & 1)
    if function not in _COMPILED:
        _COMPILED[function] = compile(to_python(function, names), function, "eval")
    result = eval(_COMPILED[function], {"ALL": everything}, {"v": values})
    result &= everything
    if result == 0:
        return 0, []
    if result == everything:
        return 1, []
    needed = []
    for index, name in enumerate(free):
        low = everything & ~values[name]
        if ((result >> (1 << index)) ^ result) & low:
            needed.append(name)
    return None, needed


def read_liberty_list(paths):
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        raise ValueError(f"Liberty file not found: {missing[0]}")
    return read_functions(paths)
