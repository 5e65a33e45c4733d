#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_pins.py  Pins of a level's views against its layout
# -----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def read_def(path):
    pins = {}
    supplies = set()
    design = None
    units = None
    die = None
    in_pins = False
    entry = []

    def close(entry):
        text = " ".join(entry)
        name = plain(text.split()[1])
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        use = use.group(1) if use else "SIGNAL"
        if use in SUPPLY_USES:
            supplies.add(name)
        else:
            pins[name] = direction.group(1) if direction else "INOUT"

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = (max(numbers[0::2]) - min(numbers[0::2]), max(numbers[1::2]) - min(numbers[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1] == "PINS":
                if entry:
                    close(entry)
                break
            if words[0] == "-":
                if entry:
                    close(entry)
                entry = [line.strip()]
            elif entry:
                entry.append(line.strip())

    if design is None or units is None or die is None:
        fail(f"{path}: no DESIGN, UNITS or DIEAREA line")
    if not pins:
        fail(f"{path}: no signal pin")
    return design, pins, supplies, (die[0] / units, die[1] / units)


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
def read_lef(path, level):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path}: no macro {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {level} has no SIZE")
    pins = {}
    supplies = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name = plain(match.group(1))
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        use = re.search(r"USE\s+(\w+)", match.group(2))
        if use and use.group(1) in SUPPLY_USES:
            supplies.add(name)
        else:
            pins[name] = direction.group(1) if direction else "INOUT"
    return pins, supplies, (float(size.group(1)), float(size.group(2)))


def read_liberty(path, level):
    text = read_text(path)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if cells != [level]:
        fail(f"{path}: cells {cells}, where {level} alone is expected")
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\}', text, re.M | re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", match.group(2))
        pins[plain(match.group(1))] = direction.group(1).upper() if direction else "INOUT"
    supplies = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    return pins, supplies


def read_netlist(path, level):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path}: no module {level}")
    pins = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             module.group(2), re.M):
        kind, high, low, names = match.groups()
        for name in names.split(","):
            name = plain(name.strip())
            if high is None:
                pins[name] = kind.upper()
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    pins[f"{name}[{bit}]"] = kind.upper()
    return pins


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def compare(label, layout, view, problems):
    missing = sorted(set(layout) - set(view))
    extra = sorted(set(view) - set(layout))
    turned = sorted(name for name in set(layout) & set(view) if layout[name] != view[name])
    for name in missing[:10]:
        problems.append(f"{label}: pin {name} of the layout is missing")
    for name in extra[:10]:
        problems.append(f"{label}: pin {name} is not in the layout")
    for name in turned[:10]:
        problems.append(f"{label}: pin {name} is {view[name]}, and {layout[name]} in the layout")
    hidden = len(missing) + len(extra) + len(turned) - min(len(missing), 10) - min(len(extra), 10) \
        - min(len(turned), 10)
    if hidden:
        problems.append(f"{label}: {hidden} more differences")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    design, pins, supplies, die = read_def(arguments.layout)
    if design != level:
        fail(f"{arguments.layout} holds {design}, not {level}")
    problems = []

    lef_pins, lef_supplies, size = read_lef(arguments.lef, level)
    compare(arguments.lef, pins, lef_pins, problems)
    if lef_supplies != supplies:
        problems.append(f"{arguments.lef}: supply pins {sorted(lef_supplies)}, layout {sorted(supplies)}")
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        problems.append(f"{arguments.lef}: size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")

    for path in arguments.liberty:
        lib_pins, lib_supplies = read_liberty(path, level)
        compare(path, pins, lib_pins, problems)
        if lib_supplies and lib_supplies != supplies:
            problems.append(f"{path}: supply pins {sorted(lib_supplies)}, layout {sorted(supplies)}")

    compare(arguments.netlist, pins, read_netlist(arguments.netlist, level), problems)

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS pins {level}: {len(pins)} signal pins and {len(supplies)} supply pins of the layout, "
          f"die {die[0]:g} x {die[1]:g} um, agree with the LEF, {len(arguments.liberty)} Liberty views "
          f"and the netlist")


if __name__ == "__main__":
    main()
