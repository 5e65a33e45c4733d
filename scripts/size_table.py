#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# size_table.py  Cells of a level by unit and by kind
# -----------------------------------------------------------------------------
"""Counts one level's cells by unit in the synthesized netlist and by kind
in the final layout, and writes the tables as CSV and reStructuredText.

Registers and wrapper cells carry their hierarchy in their names. Every
other gate of the netlist is given to the units whose registers, macros or
named cells it feeds, and shared equally where it feeds several. Gates that
feed only ports and partition pins are given to the units that feed them.
"""

import argparse
import collections
import csv
import gzip
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
# Each rule is a pattern of the instance name, whose first group is the root
# of the unit's instance, and the unit's name. The first rule that matches
# binds.
UNITS = {
    "fxu": [
        (r"(g_ingress\[\d+\]\.u_ingress)\.", "Source ingress FIFOs"),
        (r"(u_alloc)\.", "Allocator and crossbar"),
        (r"(g_bin\[\d+\]\.u_bin)\.", "Bins"),
        (r"(u_local_queue)\.", "Local queue"),
        (r"(u_visit_arb)\.", "Visited arbiter"),
        (r"(g_bank\[\d+\]\.u_bank)\.", "Visited banks"),
        (r"(g_egress\[\d+\]\.u_egress)\.", "Return egress"),
        (r"(g_bin\[\d+\]\.g_far|g_rx\[\d+\]\.g_spine|g_egress\[\d+\]\.g_far|u_clear_stage)\.", "Spine stages"),
        (r"(g_config\[\d+\]\.g_(?:far|near)|g_config\[\d+\])\.", "Configuration stages"),
        (r"(g_status\[\d+\])\.", "Status pipes"),
        (r"(u_regs)\.", "APB registers and counters"),
        (r"(u_visit_events|u_idle_monitor|u_send_idle_monitor)\.", "Events and idle monitors"),
        (r"(u_xrst_tree|u_xrst_sync|u_frst_sync|u_arst_sync)\.", "Reset tree and synchronizers"),
        (r"(u_enable_sync|u_slice_base_sync)\.", "Configuration synchronizers"),
        (r"(u_xclk_mux|u_fclk_mux|u_aclk_mux)\.", "Clock roots"),
        (r"(u_port\d+)$", "Port partitions"),
    ],
    "fxu_port": [
        (r"(u_collect)\.", "Batch collection"),
        (r"(u_sort)\.", "Sorting network"),
        (r"(u_pack)\.", "Packing and delta coding"),
        (r"(u_link_tx)\.", "Link send"),
        (r"(u_link_rx)\.", "Link receive"),
        (r"(u_decode)\.", "Decoder"),
        (r"(u_error_cross|u_discard_cross|u_link_up_sync)\.", "Event and status crossings"),
        (r"(u_xclk_xrst_sync|u_xclk_prst_sync|u_pclk_xrst_sync|u_pclk_prst_sync)\.", "Reset synchronizers"),
        (r"(u_pclk_mux)\.", "Clock roots"),
        (r"()(?:tx_id_q|tx_valid_q|rx_ready_q|cfg_\w+_q|stat_\w+|link_up_q)[\[$]", "Port registers"),
    ],
}

# Kinds of layout instances, by name, after macros, physical cells and the
# synthesized cells are taken out. Hold repair names its buffers hold<N>, and
# the hold ECO eco_hold<N>.
KINDS = [
    (r"hold\d+$", "Hold buffers (flow)"),
    (r"eco_hold\d*$", "Hold buffers (ECO)"),
    (r"(clkbuf_|clkload|clkinv|cts_|clock_tap_|scan_clock_)", "Clock tree"),
    (r"(rebuffer|split|repeater|eco_scan_out|eco_shift)\d*", "Repair buffers, timing"),
    (r"(load_slew|max_length|max_cap|wire)\d", "Repair buffers, slew and length"),
    (r"(input|output)\d+$", "Port buffers"),
    (r"remap\d+$", "Gates remapped by repair"),
    (r"scan_(lockup|in_buffer|out_buffer)_", "Scan lockup latches and buffers"),
]
PHYSICAL = [
    (r"(TAP_|PHY_EDGE_ROW_)", "Taps and end caps"),
    (r"FILLER_", "Fill and decap"),
]
TIE_MASTER = r"TIE(HI|LO)x"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def open_text(path):
    try:
        return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)
    except OSError as error:
        fail(f"{path} cannot be read: {error}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unescaped(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
Cell = collections.namedtuple("Cell", "area outputs kind")


def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        area = 0.0
        outputs = set()
        kind = "logic"
        with open_text(path) as handle:
            for line in handle:
                text = line.split("/*")[0]
                if depth == 1:
                    match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if match:
                        cell, area, outputs, kind = match.group(1), 0.0, set(), "logic"
                elif depth == 2 and cell:
                    match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if match:
                        pin = match.group(2)
                    elif re.match(r"\s*area\s*:", text):
                        area = float(re.search(r":\s*([-\d.eE+]+)", text).group(1))
                    elif re.match(r"\s*ff\s*\(", text):
                        kind = "flop"
                    elif re.match(r"\s*latch\s*\(", text) and kind == "logic":
                        kind = "latch"
                    elif re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                        kind = "clock gate"
                elif depth == 3 and pin and re.match(r"\s*direction\s*:\s*output", text):
                    outputs.add(pin)
                depth += text.count("{") - text.count("}")
                if depth == 1 and cell:
                    cells[cell] = Cell(area, frozenset(outputs), kind)
                    cell = None
                if depth <= 2:
                    pin = None
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open_text(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


# -----------------------------------------------------------------------------
# Synthesized netlist
# -----------------------------------------------------------------------------
def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1])
        return [plain(part) for part in parts]
    return [plain(expression)] if expression else []


def read_netlist(path, level, cells):
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{re.escape(level)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path}: no module {level}")
    body = match.group(1)

    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    inputs, outputs = set(), set()
    statements = re.split(r";\s*\n", body)
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declared = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
            direction, high, low, names = declared.groups()
            for name in names.split(","):
                name = plain(name)
                bits = [name] if high is None else \
                    [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (inputs if direction == "input" else outputs).update(bits)
            continue
        if head in ("wire", "assign", "endmodule"):
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"{path}: statement not understood: {statement[:120]}")
        master, name, pins = instance.group(1), plain(instance.group(2)), instance.group(3)
        if master not in cells:
            fail(f"{path}: {name} is a {master}, which no Liberty file gives")
        instances[name] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            for net in split_nets(expression):
                if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", net):
                    continue
                if pin in cells[master].outputs:
                    drivers[net] = name
                else:
                    loads[net].append(name)
    if not instances:
        fail(f"{path}: no instance in {level}")
    return instances, drivers, loads, inputs, outputs


# -----------------------------------------------------------------------------
# Units of the netlist
# -----------------------------------------------------------------------------
def unit_of(name, rules):
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            rest = name[match.end(1):].lstrip(".")
            parts = re.split(r"\.(?![^\[]*\])", rest)
            if match.group(1) and len(parts) > 1:
                part = re.sub(r"\[\d+\]", "[*]", parts[0])
            else:
                part = "own registers and gates"
            return unit, part, match.group(1)
    return None


def attribute(instances, drivers, loads, cells, rules):
    """Gives each gate of the netlist a share of one or more units."""
    named = {}
    roots = collections.defaultdict(set)
    anonymous = set()
    for name, master in instances.items():
        found = unit_of(name, rules)
        if found:
            named[name] = found[:2]
            roots[found[0]].add(found[2])
        elif re.fullmatch(r"_\d+_|\w+_\d+", name) and cells[master].kind == "logic":
            anonymous.add(name)
        else:
            fail(f"instance {name} ({master}) is in no unit")

    keys = sorted(set(named.values()))
    bit = {key: 1 << index for index, key in enumerate(keys)}
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for net, driver in drivers.items():
        for load in loads.get(net, []):
            fanout[driver].add(load)
            fanin[load].add(driver)

    def order(edges):
        # Gates in an order in which every gate follows those that it feeds
        waiting = {name: sum(1 for other in edges[name] if other in anonymous) for name in anonymous}
        ready = [name for name, count in waiting.items() if count == 0]
        reverse = collections.defaultdict(list)
        for name in anonymous:
            for other in edges[name]:
                if other in anonymous:
                    reverse[other].append(name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for other in reverse[name]:
                waiting[other] -= 1
                if waiting[other] == 0:
                    ready.append(other)
        if len(result) != len(anonymous):
            fail(f"{len(anonymous) - len(result)} gates lie on a loop without a register")
        return result

    def masks(edges):
        mask = {}
        for name in order(edges):
            value = 0
            for other in edges[name]:
                value |= mask[other] if other in anonymous else bit.get(named.get(other), 0)
            mask[name] = value
        return mask

    # Partitions take no share of the top's gates: their pins are ends only.
    partitions = {key for key in keys if key[0] == "Port partitions"}
    skip = sum(bit[key] for key in partitions)
    down = masks(fanout)
    up = masks(fanin)
    shares = collections.defaultdict(float)
    shared = 0
    unowned = []
    for name in anonymous:
        value = down[name] & ~skip or up[name] & ~skip
        owners = [key for key in keys if value & bit[key]]
        if not owners and re.match(TIE_MASTER, instances[name]):
            # Scan outputs are tied low until the chains are stitched in the layout.
            owners = [("Tie cells at ports", "own registers and gates")]
        elif not owners:
            unowned.append(name)
            continue
        if len(owners) > 1:
            shared += 1
        for key in owners:
            shares[(name, key)] += 1.0 / len(owners)
    if unowned:
        fail(f"{len(unowned)} gates feed and are fed by no unit, such as {sorted(unowned)[:5]}")
    for name, key in named.items():
        shares[(name, key)] += 1.0
    return shares, shared, roots


# -----------------------------------------------------------------------------
# Final layout
# -----------------------------------------------------------------------------
def read_layout(path):
    components = []
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            words = line.split()
            if words[:1] == ["-"]:
                components.append((unescaped(words[1]), words[2]))
    fail(f"{path}: no COMPONENTS section")


def kind_of(name, master, synthesized, block_masters):
    if master in block_masters:
        return "Macros"
    for pattern, kind in PHYSICAL:
        if re.match(pattern, name):
            return kind
    if name in synthesized:
        return "Synthesized logic"
    if re.match(TIE_MASTER, master):
        return "Tie cells"
    for pattern, kind in KINDS:
        if re.match(pattern, name):
            return kind
    return None


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def rst_table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--registers", type=int, default=25, help="register arrays listed")
    arguments = parser.parse_args()
    level = arguments.level
    arguments.out.mkdir(parents=True, exist_ok=True)

    cells = read_liberty(arguments.liberty)
    sizes = read_lef_sizes(arguments.lef)
    instances, drivers, loads, inputs, outputs = read_netlist(arguments.synth, level, cells)
    for net in inputs:
        drivers.setdefault(net, None)

    # Synthesis by unit
    shares, shared, roots = attribute(instances, drivers, loads, cells, UNITS[level])
    blocks = {master for master in set(instances.values()) if master == "fxu_port" or master.startswith("fakeram")}
    units = collections.defaultdict(lambda: collections.Counter())
    parts = collections.defaultdict(lambda: collections.Counter())
    arrays = collections.Counter()
    for (name, (unit, part)), share in shares.items():
        master = instances[name]
        cell = cells[master]
        for table, key in ((units, unit), (parts, (unit, part))):
            if master in blocks:
                table[key]["macros"] += share
                continue
            table[key]["cells"] += share
            table[key]["area"] += share * cell.area
            table[key][cell.kind] += share
        if cell.kind in ("flop", "latch"):
            array = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
            arrays[(unit, array)] += 1

    total_cells = sum(counter["cells"] for counter in units.values())
    total_area = sum(counter["area"] for counter in units.values())
    standard = sum(1 for master in instances.values() if master not in blocks)
    if round(total_cells) != standard:
        fail(f"units hold {total_cells:.1f} cells, the netlist {standard}")

    order = [unit for unit in dict.fromkeys(unit for _, unit in UNITS[level]) if unit in units]
    order += sorted(set(units) - set(order))
    unit_rows = []
    for unit in order:
        counter = units[unit]
        unit_rows.append([unit, len(roots[unit]) or "", number(counter["cells"]), number(counter["flop"]),
                          number(counter["latch"] + counter["clock gate"]), number(counter["area"], 1),
                          number(100.0 * counter["cells"] / total_cells, 1)])
    unit_rows.append(["Total", "", number(total_cells), number(sum(c["flop"] for c in units.values())),
                      number(sum(c["latch"] + c["clock gate"] for c in units.values())), number(total_area, 1),
                      "100.0"])

    part_rows = []
    for (unit, part), counter in sorted(parts.items(), key=lambda item: -item[1]["cells"]):
        if counter["cells"] < 0.01 * total_cells:
            continue
        part_rows.append([unit, part, number(counter["cells"]), number(counter["flop"]), number(counter["area"], 1)])

    array_rows = [[unit, array, number(count)] for (unit, array), count in arrays.most_common(arguments.registers)]

    # Layout by kind
    synthesized = set(instances)
    block_masters = blocks | {master for master in sizes if master.startswith("fakeram") or master == "fxu_port"}
    kinds = collections.defaultdict(collections.Counter)
    unknown = []
    placed = read_layout(arguments.layout)
    for name, master in placed:
        kind = kind_of(name, master, synthesized, block_masters)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        if master not in sizes:
            fail(f"{arguments.layout}: {name} is a {master}, which no LEF gives")
        kinds[kind]["cells"] += 1
        kinds[kind]["area"] += sizes[master]
        if kind == "Synthesized logic" and master.startswith(("SDF", "DFF")):
            kinds[kind]["flops"] += 1
    if unknown:
        fail(f"{len(unknown)} layout instances of no kind, such as {unknown[:5]}")
    removed = len(synthesized) - kinds["Synthesized logic"]["cells"] - kinds["Macros"]["cells"]

    kind_order = ["Synthesized logic", "Tie cells"] + [kind for _, kind in KINDS]
    logic_cells = sum(kinds[kind]["cells"] for kind in kind_order)
    logic_area = sum(kinds[kind]["area"] for kind in kind_order)
    kind_rows = []
    for kind in kind_order:
        if kinds[kind]["cells"]:
            kind_rows.append([kind, number(kinds[kind]["cells"]), number(kinds[kind]["area"], 1),
                              number(100.0 * kinds[kind]["area"] / logic_area, 2)])
    kind_rows.append(["Standard cells", number(logic_cells), number(logic_area, 1), "100.00"])
    for kind in [kind for _, kind in PHYSICAL] + ["Macros"]:
        kind_rows.append([kind, number(kinds[kind]["cells"]), number(kinds[kind]["area"], 1), ""])
    placed_cells = logic_cells + kinds["Taps and end caps"]["cells"] + kinds["Macros"]["cells"]

    # Files
    stem = arguments.out / level
    with open(f"{stem}_units.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit", "part", "cells", "flops", "latches_and_gates", "area_um2"])
        for (unit, part), counter in sorted(parts.items()):
            writer.writerow([unit, part, f"{counter['cells']:.2f}", f"{counter['flop']:.0f}",
                             f"{counter['latch'] + counter['clock gate']:.0f}", f"{counter['area']:.3f}"])
    with open(f"{stem}_kinds.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["kind", "instances", "area_um2"])
        for kind in kind_order + [kind for _, kind in PHYSICAL] + ["Macros"]:
            writer.writerow([kind, kinds[kind]["cells"], f"{kinds[kind]['area']:.3f}"])
    with open(f"{stem}_registers.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit", "register", "bits"])
        for (unit, array), count in arrays.most_common():
            writer.writerow([unit, array, count])

    report = [
        f"Synthesized netlist of ``{level}`` by unit (run {arguments.run}):",
        "",
        rst_table(["Unit", "Copies", "Cells", "Flops", "Latches, gates", "Area (um2)", "Share (%)"], unit_rows,
                  "lrrrrrr"),
        "",
        f"{shared:,} gates feed more than one unit and are shared equally between them.",
        "",
        "Parts that hold 1% of the cells or more:",
        "",
        rst_table(["Unit", "Part", "Cells", "Flops", "Area (um2)"], part_rows, "llrrr"),
        "",
        "Largest register arrays, all copies counted:",
        "",
        rst_table(["Unit", "Register", "Bits"], array_rows, "llr"),
        "",
        f"Final layout of ``{level}`` by kind (run {arguments.run}):",
        "",
        rst_table(["Kind", "Instances", "Area (um2)", "Share of cell area (%)"], kind_rows, "lrrr"),
        "",
        f"{removed:,} synthesized cells are no longer in the layout. "
        f"{kinds['Synthesized logic']['flops']:,} of the synthesized cells in the layout are flops.",
    ]
    Path(f"{stem}_size.rst").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    print(f"FIGURE synth_cells_{level} {total_cells:.0f}")
    print(f"FIGURE synth_area_{level}_um2 {total_area:.1f}")
    print(f"FIGURE synth_flops_{level} {sum(c['flop'] for c in units.values()):.0f}")
    print(f"FIGURE placed_instances_{level} {placed_cells}")
    print(f"FIGURE placed_cells_{level} {logic_cells}")
    print(f"FIGURE hold_buffer_area_{level}_pct "
          f"{100.0 * (kinds['Hold buffers (flow)']['area'] + kinds['Hold buffers (ECO)']['area']) / logic_area:.2f}")
    print(f"PASS size {level}: every synthesized cell has a unit and every layout instance a kind")


if __name__ == "__main__":
    main()
