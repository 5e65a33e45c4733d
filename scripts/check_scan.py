#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan.py  Shift simulation of every scan chain
# -----------------------------------------------------------------------------
"""Shift simulation of one level's scan chains, prepared and then judged.

A test case (--case) cuts one chain link in a copy of a netlist or changes
one expected count, and its run must fail.
"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

BURST = 48
PORT_CHAINS = 4

# Top chain 2N enters partition chain 0 and leaves from chain 1, chain 2N+1
# enters chain 2 and leaves from chain 3 (the specification, section 12).
PORT_FOLLOWS = {0: 1, 2: 3}


# -----------------------------------------------------------------------------
# Chain reports of the stitching stage
# -----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"{path}: malformed line: {line}")
        chain, source, target, flops, lockups, first, last = fields
        chains[int(chain)] = {
            "input": source,
            "output": target,
            "flops": int(flops),
            "lockups": int(lockups),
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        }
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


def expected_lengths(level, port_chains, top_chains):
    if len(port_chains) != PORT_CHAINS:
        raise ValueError(f"the partition has {len(port_chains)} chains, {PORT_CHAINS} expected")
    if level == "fxu_port":
        return {chain: port_chains[chain]["flops"] for chain in sorted(port_chains)}
    lengths = {}
    for chain, row in sorted(top_chains.items()):
        match = re.fullmatch(r"(\w+)/scan_in\[(\d+)\]", row["output"])
        if not match or int(match.group(2)) not in PORT_FOLLOWS:
            raise ValueError(f"top chain {chain} enters {row['output']}, not a partition chain 0 or 2")
        entry = int(match.group(2))
        lengths[chain] = row["flops"] + port_chains[entry]["flops"] + port_chains[PORT_FOLLOWS[entry]]["flops"]
    return lengths


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
def module_ports(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise ValueError(f"{netlist} holds no module {module}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def cut_link(netlist, copy, instance):
    """Tie the scan input of one flop low in a copy of the netlist."""
    text = Path(netlist).read_text()
    pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s+\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        raise ValueError(f"{netlist}: no scan input of {instance}")
    Path(copy).write_text(text)


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
# The clock of the shift runs on scan_clk at the top and on the xclk port in
# the partition. Every other input is held low: in shift mode every flop
# takes SI, and the clock multiplexers and gates follow test_mode and scan_en.
def write_bench(level, ports, lengths, path):
    clock = "scan_clk" if level == "fxu" else "xclk"
    held = {"test_mode": "1'b1", "scan_en": "1'b1", clock: "clock", "scan_in": "scan_in"}
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            connections.append(f"        .{name} ({'scan_out' if name == 'scan_out' else ''})")
        else:
            connections.append(f"        .{name} ({held.get(name, '0')})")
    count = len(lengths)
    longest = max(lengths.values())
    fill = longest + 8
    window = longest + BURST + 8
    random.seed(11)
    bursts = [random.getrandbits(BURST) | 1 for _ in range(count)]
    length_lines = "\n".join(f"        expected[{chain}] = {length};" for chain, length in sorted(lengths.items()))
    burst_lines = "\n".join(f"        burst[{chain}] = {BURST}'h{value:0{BURST // 4}x};" for chain, value in enumerate(bursts))
    bench = f"""// ----------------------------------------------------------------------------
// scan_tb.sv  Shift simulation, written by scripts/check_scan.py
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

    localparam CHAINS = {count};
    localparam BURST  = {BURST};
    localparam FILL   = {fill};
    localparam WINDOW = {window};

    reg               clock = 1'b0;
    reg  [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    integer           expected [CHAINS];
    reg   [BURST-1:0] burst [CHAINS];
    reg  [CHAINS-1:0] seen [WINDOW];

    {level} dut (
{(","+chr(10)).join(connections)}
    );

    always #2 clock = ~clock;

    integer chain;
    integer cycle;
    integer lag;
    integer found;
    integer bit_index;
    integer failures;
    reg     match;
    reg     unknown;

    initial begin
{length_lines}
{burst_lines}
        failures = 0;

        // Fill every chain with zeros, inputs change on the falling edge
        @(negedge clock);
        for (cycle = 0; cycle < FILL; cycle = cycle + 1) begin
            scan_in = '0;
            @(negedge clock);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (scan_out[chain] !== expected[chain][0]) begin
                $display("SCAN chain %0d holds %b after the fill, %b expected", chain, scan_out[chain], expected[chain][0]);
            end
        end

        // Burst, then zeros, sampled before each rising edge
        for (cycle = 0; cycle < WINDOW; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = cycle < BURST ? burst[chain][cycle] : 1'b0;
            end
            @(posedge clock);
            @(negedge clock);
            seen[cycle] = scan_out;
        end

        // Every chain must return its burst after exactly its length, inverted
        // once for each flop.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            found = -1;
            unknown = 1'b0;
            for (cycle = 0; cycle < WINDOW; cycle = cycle + 1) begin
                if (seen[cycle][chain] === 1'bx || seen[cycle][chain] === 1'bz) begin
                    unknown = 1'b1;
                end
            end
            for (lag = 1; lag + BURST - 1 <= WINDOW && found < 0; lag = lag + 1) begin
                match = 1'b1;
                for (bit_index = 0; bit_index < BURST; bit_index = bit_index + 1) begin
                    if (seen[bit_index + lag - 1][chain] !== (burst[chain][bit_index] ^ lag[0])) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    found = lag;
                end
            end
            if (found == expected[chain] && !unknown) begin
                $display("SCAN chain %0d length %0d expected %0d PASS", chain, found, expected[chain]);
            end else begin
                $display("SCAN chain %0d length %0d expected %0d unknown %0d FAIL", chain, found, expected[chain], unknown);
                failures = failures + 1;
            end
        end
        $display("SCAN DONE %0d failures", failures);
        $finish;
    end

endmodule
"""
    Path(path).write_text(bench)


# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("sim.log", "expected.json"):
        (out / name).unlink(missing_ok=True)
    port_chains = read_chains(args.port_chains)
    top_chains = read_chains(args.top_chains) if args.level == "fxu" else {}
    port_netlist = args.port_netlist
    top_netlist = args.top_netlist
    for netlist in filter(None, (port_netlist, top_netlist)):
        if not Path(netlist).is_file():
            raise ValueError(f"{netlist} cannot be read")

    case = {}
    if args.case:
        for line in Path(args.case).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, *values = line.split()
                case[key] = values
        if case.get("level", [args.level])[0] != args.level:
            raise ValueError(f"{args.case} is a case of another level")
    lengths = expected_lengths(args.level, port_chains, top_chains)
    if "cut" in case:
        level, chain = case["cut"][0], int(case["cut"][1])
        source = port_netlist if level == "fxu_port" else top_netlist
        copy = out / f"{level}_cut.v"
        cut_link(source, copy, (port_chains if level == "fxu_port" else top_chains)[chain]["last"])
        if level == "fxu_port":
            port_netlist = str(copy)
        else:
            top_netlist = str(copy)
    if "miscount" in case:
        chain, change = int(case["miscount"][0]), int(case["miscount"][1])
        lengths[chain] += change

    module_netlist = top_netlist if args.level == "fxu" else port_netlist
    write_bench(args.level, module_ports(module_netlist, args.level), lengths, out / "scan_tb.sv")
    netlists = [port_netlist] + ([top_netlist] if args.level == "fxu" else [])
    (out / "netlists.f").write_text("".join(f"{Path(netlist).resolve()}\n" for netlist in netlists))
    (out / "expected.json").write_text(json.dumps({"level": args.level, "lengths": lengths}, indent=1))
    print(f"prepared {len(lengths)} chains of {args.level}, longest {max(lengths.values())} flops")


def judge(args):
    out = Path(args.out)
    expected = json.loads((out / "expected.json").read_text())
    level = expected["level"]
    lengths = {int(chain): length for chain, length in expected["lengths"].items()}
    log = (out / "sim.log").read_text(errors="replace") if (out / "sim.log").is_file() else ""
    results = {}
    for chain, found, state in re.findall(r"^SCAN chain (\d+) length (-?\d+) expected \d+.* (PASS|FAIL)$", log, re.M):
        results[int(chain)] = (int(found), state)
    failures = 0
    for chain, length in sorted(lengths.items()):
        found, state = results.get(chain, (None, "FAIL"))
        if state != "PASS":
            failures += 1
            shown = "no result" if found is None else ("broken" if found < 0 else f"{found} flops")
            print(f"FAIL scan chain {chain} of {level}: {shown}, {length} expected")
    if "SCAN DONE" not in log:
        failures += 1
        print(f"FAIL the shift simulation of {level} did not finish")
    print(f"FIGURE scan_chains_{level} {len(results)}")
    print(f"FIGURE scan_longest_{level} {max(lengths.values())}")
    if failures:
        print(f"FAIL scan shift {level}: {failures} failures")
        return 1
    print(f"PASS scan shift {level}: {len(lengths)} chains, {sum(lengths.values())} flops")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--level", choices=["fxu", "fxu_port"])
    parser.add_argument("--port-chains")
    parser.add_argument("--top-chains")
    parser.add_argument("--port-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--case")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        return judge(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
