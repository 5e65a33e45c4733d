#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_gate_merge.py  Netlist copy differs only by merged clock gates
# -----------------------------------------------------------------------------
"""Compares a flat netlist with an edited copy, in which the copies of clock
gates should be removed and their loads moved to the gates that they copy.

It passes only where the copy lacks exactly the expected number of gates
named with the prefix, adds nothing, and changes no connection but those
loads, each now on a gate whose test enable and clock come through buffers
and inverters (an even or odd count alike) from the same nets as those of
the removed copy, and whose enable is the same function as the copy's, over
every assignment of the nets at the edge of the two cones.
"""

import argparse
import re
import sys
from pathlib import Path

from netlist_logic import Logic, Undecided, read_liberty_list

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
GATE_INPUTS = ("ENA", "SE", "CLK")


def read(path):
    """({instance: (cell, {pin: net})}, set of declarations)."""
    text = Path(path).read_text()
    body = text.partition(");")[2]
    instances, declarations = {}, set()
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] == "endmodule":
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign"):
            declarations.add(" ".join(words))
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise ValueError(f"{path}: statement not read: {statement.strip()[:80]}")
        cell, name, connections = match.groups()
        instances[name] = (cell, {pin.group(1): " ".join(pin.group(2).split()) for pin in PIN.finditer(connections)})
    return instances, declarations


def check(original_path, edited_path, prefix, count, functions):
    original, original_declarations = read(original_path)
    edited, edited_declarations = read(edited_path)
    failures = []

    removed = sorted(original.keys() - edited.keys())
    added = sorted(edited.keys() - original.keys())
    copies = sorted(name for name, (cell, _) in original.items() if name.startswith(prefix) and cell.startswith("ICG"))
    if added:
        failures.append(f"{len(added)} instances added: {' '.join(added[:5])}")
    if removed != copies:
        extra = sorted(set(removed) - set(copies))
        kept = sorted(set(copies) - set(removed))
        failures.append(f"removed {len(removed)} instances, {len(copies)} copies expected"
                        + (f"; not a copy: {' '.join(extra[:5])}" if extra else "")
                        + (f"; copy kept: {' '.join(kept[:5])}" if kept else ""))
    if len(copies) != count:
        failures.append(f"{len(copies)} copies named {prefix}*, {count} expected")

    # Gates are judged in the original netlist, where every connection but
    # the moved loads is the same as in the copy (checked below).
    logic = Logic(original, functions)
    copy_of = {original[name][1]["GCLK"]: name for name in copies}
    gate_of = {pins["GCLK"]: name for name, (cell, pins) in original.items()
               if cell.startswith("ICG") and "GCLK" in pins and name not in copies}

    def same_gate(copy, gate):
        copy_pins, gate_pins = original[copy][1], original[gate][1]
        if any(logic.chain_source(copy_pins[pin]) != logic.chain_source(gate_pins[pin]) for pin in GATE_INPUTS[1:]):
            return False
        try:
            return logic.equal(copy_pins["ENA"], gate_pins["ENA"])
        except Undecided as error:
            failures.append(f"{copy} against {gate}: not decided, {error}")
            return False

    moved = 0
    for name in sorted(original.keys() & edited.keys() - set(copies)):
        cell, pins = original[name]
        new_cell, new_pins = edited[name]
        if cell != new_cell or pins.keys() != new_pins.keys():
            failures.append(f"{name}: cell or pins changed")
            continue
        for pin, net in pins.items():
            new_net = new_pins[pin]
            if new_net == net and net not in copy_of:
                continue
            if new_net == net:
                failures.append(f"{name}/{pin}: still on copy net {net}")
            elif net not in copy_of:
                failures.append(f"{name}/{pin}: moved from {net} to {new_net}, which no copy drove")
            elif new_net not in gate_of or not same_gate(copy_of[net], gate_of[new_net]):
                failures.append(f"{name}/{pin}: moved from copy net {net} to {new_net}, not a gate with the copy's inputs")
            else:
                moved += 1

    lost = original_declarations - edited_declarations
    wrong = sorted(line for line in lost if line.split()[-1] not in copy_of)
    if edited_declarations - original_declarations:
        failures.append("declarations added")
    if wrong:
        failures.append(f"declarations removed: {' '.join(wrong[:5])}")
    return failures, len(removed), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("original")
    parser.add_argument("edited")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files")
    arguments = parser.parse_args()

    try:
        functions = read_liberty_list(arguments.liberty)
        failures, removed, moved = check(arguments.original, arguments.edited, arguments.prefix, arguments.count,
                                         functions)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL gate merge not read: {error}")
        return 1
    print(f"FIGURE gates_removed {removed}")
    print(f"FIGURE pins_moved {moved}")
    for failure in failures:
        print(f"FAIL gate merge: {failure}")
    if failures:
        return 1
    print(f"PASS gate merge: {removed} copies removed, {moved} pins moved to their originals, nothing else changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
