# Anyang-FXU

Anyang-FXU is the frontier exchange unit of a graph traversal accelerator, in
ASAP7 at 1.5625 GHz. It takes vertex IDs from eight traversal engines, sends
each remote ID over one of eight PHY lanes to the chip that owns it, keeps
the visited bitmap of the current 512k-vertex slice of its own chip in 16
SRAM banks, and returns the IDs whose visited bit was clear. The top `fxu`
holds the shared logic and 32 SRAMs and places eight copies of the hardened
port partition `fxu_port`.

![Top level after placement (run top-route-3)](runs/fxu_place.png)

**Status: the partition is signed off; the top is not.** The partition
`fxu_port` passes the whole sign-off run (SIGNOFF PASS, run signoff-3).
On the final top layout, functional setup and hold in both modes pass at
every corner; one shift-mode setup endpoint misses by 116.4 ps, and the
top's rtl check cannot run in the machine's memory. Every open item stands
in `signoff/pending` with its figure and is summarized below (run
signoff-3 gives the state of each check).

**RTL freeze.** The RTL of commit a712b2a was frozen; one later change, the
allocator's count functions declared automatic because the static ones gave
22 bits two drivers in a strict read (run verif-2), makes commit ef04092
the frozen RTL. Every later change to
the design is an ECO. The measured outline of both levels, which joins the
targets at this freeze, is given in the specification, section 13.1.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/README.rst](runs/README.rst). Timing at the top rests on the
partition's timing views and on the typical-only SRAM model, and is an
estimate where SRAM paths bind. The table was last filled from runs up to
top-route-3; the final layouts' figures, which replace its timing, clock,
offset and hold-buffer rows, are in run signoff-3.

| Target | Limit | fxu_port | fxu (top) |
|---|---|---|---|
| Setup WNS at SS, 640 ps, 5% OCV (func) | >= 0 | +0.9 ps (top-route-3, sign-off slack check) | -47.3 ps, 410 endpoints, TNS -3.50 ns (top-route-3, sign-off slack check) |
| Output budget at SS (PHY pins) | >= 0 | +46.0 ps (top-route-3) | -44.1 ps, 261 endpoints (top-route-3) |
| Hold WNS at FF (func) | >= 0 | -2.9 ps on 2 scan-input endpoints (top-route-3, open) | +6.6 ps (top-route-3) |
| Hold WNS in shift mode | >= 0 | -2.4 ps at FF on the same 2 endpoints (top-route-3, open) | +6.6 ps at FF, +16.8 ps at SS (top-route-3) |
| Placed WNS at SS (flow report) | -32 ps | +37.0 ps (top-route-3) | +18.9 ps, TNS 0 (top-route-3) |
| Clock skew per domain | 60 ps / 120 ps | xclk about 10 ps, pclk 10.5 ps (top-route-2) | xclk 93.0 ps, fclk 143.4 ps, aclk 15.3 ps (top-route-2) |
| Insertion delay | 380 ps / 650 ps | xclk 209 ps from its view (top-cts-1) | xclk 500.5 to 623.5 ps (top-route-2) |
| Scheduled SRAM offsets | 90 ps each | none planned | -77.9 to +8.9 ps against -30 ps planned, 15 of 32 within 10 ps (top-route-2) |
| Hold-buffer area | 7% | 0.54% (port-route-1) | 4.95% (top-route-2) |
| SLVT cells | 28% | 0% | 0% |
| Starting utilization | 62% / 60% | 63% (top-route-3) | 58% (top-route-3) |
| Channels between macros | 12 um | n/a | 10 to 12 um, two 120 um gaps (open) |
| Static IR drop | 1% / 2% | sign-off ir passes (signoff-2); 0.79% VDD, 0.78% VSS by the flow (top-route-3) | 1.86% VDD, 1.74% VSS by sign-off (signoff-2) |
| Router DRC markers | 0 | 0 (top-route-3) | 0 (top-route-3) |
| IDs binned per cycle | 8 | | 8.000 (bench, test=workload) |
| Visited bits set per cycle | 8 | | 8.000 (bench, test=workload) |
| Placed instances | about 33,000 / 300,000 in all | 31,841 (top-route-3) | 150,167 with 27,600 taps; 404,895 in all (top-route-3) |
| Bench runs | all pass, 40 s | 12 of 12 (signoff-2) | 12 of 12 (ci-2); 27.1 s together (verif-1) |
| Line and branch coverage | 90% | 100% / 99.65% (signoff-2) | 100% / 99.83% (ci-2) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (signoff-2) | not measured: the command's mutated netlist does not build (tool, open) |
| Scan chains, shift simulation | every chain | 4 of 4, 1,982 flops each (top-route-3) | 16 of 16, 5,642 to 5,644 flops, 90,299 in all (top-route-3) |
| Equivalence with the RTL | proved | proved in 6 s (ci-2) | no answer in 600 s on the stitched netlist (ci-2, open); proved in 24 s before stitching (equiv-1) |

The batch size is 8, the lowest that the architecture allows, which comes nearest
33,000 placed instances per partition. The top's own logic is larger than
planned, so the whole design holds about 405,000 placed instances against
the planned 300,000 (runs/README.rst, section 2).

## Closed and open

Closed in this state:

- Specification, interface description, design review table and
  integration notes (`doc/`).
- Reference model and Murphi models of the link protocol and of the visited
  bank pipeline (`model/`, `make model`).
- RTL of both levels at full size (`rtl/`), frozen at commit a712b2a, and the
  top-level testbench with twelve runs, all passing, with line and branch
  coverage over 99% at both levels (`tb/`).
- Constraints for the func and shift modes of both levels (`constraints/`).
- Flow to GDS at both levels from committed files (`make`), with scan chains
  stitched by location, the top's clock tree built around its SRAMs and
  partitions with scheduled SRAM offsets, and the top's power grid.
- Equivalence of the partition's routed netlist with the RTL, and a known
  fault that the check must find.
- The top's placed timing at SS: +18.9 ps, TNS 0.

Open, with the figures in `signoff/pending`:

- Top setup at SS after routing, and the PHY output budget, whose cause is
  the partition's own pclk-to-output arc and the wire to a port buffer that
  sits beyond the partition.
- Two hold misses in the partition, 2.9 ps at FF in the functional mode and
  2.4 ps in shift mode, from `scan_in[3]` to the first flop of its chain.
  Hold at the top is met at every corner in both modes.
- The top's fclk skew (143.4 ps against 120 ps) and the scheduled SRAM
  offsets, which move by up to 40 ps between the clock tree stage and
  routing.
- Two 120 um gaps between SRAM groups that hold the visited arbiter.
- The top's mutant check: the mutated netlist that the sign-off command
  writes for the top does not build in Verilator. This is a fault of the
  command, listed as a 'tool:' row; the partition's own mutant check, which
  draws from the same port RTL, stands in for it. Partition mutants 31 and
  94 survive (run signoff-2) and are listed as misses in run verif-1.
- The equivalence check of the stitched top, which gives no answer within
  600 s (the unstitched top was proved in 24 s).
- The partition's full sign-off run is open on slack alone (run signoff-2).
  The top's full run outgrew the machine's memory beside the other runs, so
  its checks were run in groups; its DRC, LVS, rtl, clocks and gate-level
  simulation checks were not run in this pass (run signoff-2).

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow at full size through routing at both levels
with the router's and the timer's results held to `signoff/pending`, the
early sign-off checks on each placed layout, the floorplan and scan check,
and the equivalence of the last netlists with the RTL, with a known fault
that it must find. Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models and the reference model's self-test (outside CI) |
| `make` | Both levels to GDS, and the pictures |
| `make final-port`, `make final-top` | One level to GDS |
| `make abstract-port` | The partition's LEF and Liberty views for the top |
| `make checks` | Four-state simulation, cell shares, clock tree, scheduled offsets, flat timing and the scan shift simulation |
| `make signoff` | The sign-off command in full at both levels, then the checks |

Synthesis and layout run on four threads whatever `THREADS` is, so that a
rebuild gives the same netlists and layouts.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Debian's
`rumur` for the protocol models. Where the sign-off command cannot judge an
item, a 'tool:' row in `signoff/pending` says so and the smallest own check
stands in; none is open now.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | Testbench, link peer model, SRAM model |
| `model/` | Reference model and Murphi models |
| `tests/` | Vectors written by the model, bad inputs for the checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock and routing scripts |
| `scripts/` | Project checks for targets the sign-off command does not measure |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `tools/` | Everything that names a particular tool |
| `runs/` | Run table, run records and pictures |
