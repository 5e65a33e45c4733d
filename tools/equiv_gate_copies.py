#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_gate_copies.py  Clock gate copies merged back into their originals
# -----------------------------------------------------------------------------
"""Writes a copy of a flat netlist in which every copy of a clock gate is
removed and its loads are moved to the gate that it copies.

The clock tree hooks give each SRAM a copy of its bin or bank clock gate,
with the same enable, test enable and ungated clock. A copy and its original
therefore give the same gated clock, timing aside, in every mode.

The test enable and the clock are traced back through buffers and inverters
to the net that drives the chain, and the count of inverters on the way is
kept: the clock tree builds its branches of buffers and of inverter pairs,
so a copy and its original may hang on different branches of one tree. The
enables are compared as functions, since timing repair may rebuild the
logic ahead of one of them: over the nets at the edge of both cones, every
assignment is tried (the Liberty files give the cells' functions), once
random assignments have set aside the originals that differ. A copy
that matches exactly one original in all three stops nothing; any other
copy, or a comparison that can't be made in full, stops the run, and
nothing is written.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist_logic import LIMIT, Logic, Undecided, read_liberty_list  # noqa: E402

GATE_INPUTS = ("ENA", "SE", "CLK")
GATE_OUTPUT = "GCLK"


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = ("input", "output", "inout", "wire", "assign")


def read_netlist(path):
    """(header, statements, {instance: (cell, {pin: net}), index of its statement})."""
    text = Path(path).read_text()
    if text.count("endmodule") != 1:
        raise ValueError(f"{path}: one flat module expected")
    header, separator, body = text.partition(");")
    if not separator:
        raise ValueError(f"{path}: no port list")
    statements = body.split(";")
    instances = {}
    for index, statement in enumerate(statements):
        words = statement.split()
        if not words or words[0] in DECLARATION or words[0] == "endmodule":
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise ValueError(f"{path}: statement not read: {statement.strip()[:80]}")
        cell, name, connections = match.groups()
        pins = {pin.group(1): pin.group(2) for pin in PIN.finditer(connections)}
        instances[name] = (cell, pins, index)
    return header, statements, instances


def net_map(instances, is_output):
    """({net: (instance, pin)} of drivers, {net: [(instance, pin)]} of loads), scalar nets only."""
    drivers, loads = {}, {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if net.startswith("{"):
                continue
            if is_output(cell, pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


# -----------------------------------------------------------------------------
# Copies and their originals
# -----------------------------------------------------------------------------
def is_buffer(cell):
    return cell.startswith("BUF")


def is_inverter(cell):
    return cell.startswith("INV")


def is_gate(cell):
    return cell.startswith("ICG")


def is_output(cell, pin):
    return pin in ("Y", "Q", "QN", "GCLK")


def source(net, instances, drivers):
    """The net that drives this one through buffers and inverters, with the
    count of inverters on the way modulo 2 ('+' even, '-' odd)."""
    seen = set()
    inverted = False
    while net in drivers and net not in seen:
        seen.add(net)
        name, _ = drivers[net]
        cell, pins, _ = instances[name]
        if is_inverter(cell):
            inverted = not inverted
        elif not is_buffer(cell):
            break
        net = pins["A"]
    return f"{'-' if inverted else '+'}{net}"


def pair_copies(instances, prefix, functions, limit):
    """[(copy, original)] for every clock gate whose name starts with prefix."""
    drivers, _ = net_map(instances, is_output)
    logic = Logic(instances, functions)

    def pins_of(name):
        _, pins, _ = instances[name]
        if any(pin not in pins for pin in (*GATE_INPUTS, GATE_OUTPUT)):
            raise ValueError(f"clock gate {name} lacks one of {', '.join(GATE_INPUTS)}, {GATE_OUTPUT}")
        return pins

    def traced(name):
        pins = pins_of(name)
        return tuple(source(pins[pin], instances, drivers) for pin in GATE_INPUTS[1:])

    gates = [name for name, (cell, _, _) in instances.items() if is_gate(cell)]
    originals = {}
    for name in gates:
        if not name.startswith(prefix):
            originals.setdefault(traced(name), []).append(name)
    pairs = []
    for name in sorted(gate for gate in gates if gate.startswith(prefix)):
        enable = pins_of(name)["ENA"]
        edge = logic.support(enable)
        found = []
        for original in originals.get(traced(name), []):
            other = pins_of(original)["ENA"]
            # A random assignment that tells them apart settles the pair;
            # any other pair must be proved equal or unequal in full.
            if logic.differ(enable, other):
                continue
            try:
                if logic.equal(enable, other, limit):
                    found.append(original)
            except Undecided as error:
                raise ValueError(f"copy {name} against {original}: {error}")
        if len(found) != 1:
            raise ValueError(f"copy {name} (enable {enable} on {len(edge)} edge nets, "
                             f"{', '.join(traced(name))}) matches {len(found)} original gates, 1 expected")
        pairs.append((name, found[0]))
    return pairs


# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------
def merge(header, statements, instances, pairs):
    """The netlist text with each copy removed and its output net renamed to its original's."""
    renamed, removed, wires = {}, set(), set()
    for copy, original in pairs:
        copy_net = instances[copy][1][GATE_OUTPUT]
        original_net = instances[original][1][GATE_OUTPUT]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", copy_net):
            raise ValueError(f"copy {copy} drives {copy_net}, which is not a plain name")
        renamed[copy_net] = original_net
        removed.add(instances[copy][2])
        wires.add(copy_net)
    kept = []
    for index, statement in enumerate(statements):
        words = statement.split()
        if index in removed or (len(words) == 2 and words[0] == "wire" and words[1] in wires):
            continue
        kept.append(statement)
    body = ";".join(kept)
    if renamed.keys() & set(re.findall(r"[\w$]+", header)):
        raise ValueError("a copy drives a port")

    # Escaped names are passed over whole, so that no part of one is renamed.
    def rename(match):
        return renamed.get(match.group(0), match.group(0))

    return header + ");" + re.sub(r"\\\S+|[A-Za-z_][\w$]*", rename, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", required=True, help="instance names of the copies")
    parser.add_argument("--report", required=True, help="one line for each copy and its original")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most edge nets tried in full")
    arguments = parser.parse_args()

    try:
        functions = read_liberty_list(arguments.liberty)
        header, statements, instances = read_netlist(arguments.netlist)
        pairs = pair_copies(instances, arguments.prefix, functions, arguments.limit)
        if not pairs:
            raise ValueError(f"no clock gate named {arguments.prefix}*")
        text = merge(header, statements, instances, pairs)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    Path(arguments.output).write_text(text)
    with open(arguments.report, "w") as report:
        report.write("# copy  original  loads moved\n")
        _, loads = net_map(instances, is_output)
        for copy, original in pairs:
            moved = loads.get(instances[copy][1][GATE_OUTPUT], [])
            report.write(f"{copy}  {original}  {' '.join(f'{name}/{pin}' for name, pin in moved)}\n")
    print(f"PASS {len(pairs)} clock gate copies merged into their originals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
