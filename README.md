# Anyang-FXU

Anyang-FXU is the frontier exchange unit of a graph traversal accelerator, in
ASAP7 at 1.5625 GHz. It takes vertex IDs from eight traversal engines, sends
each remote ID over one of eight PHY lanes to the chip that owns it, keeps
the visited bitmap of the current 512k-vertex slice of its own chip in 16
SRAM banks, and returns the IDs whose visited bit was clear. The top `fxu`
holds the shared logic and 32 SRAMs and places eight copies of the hardened
port partition `fxu_port`.

![Final top level, units in colour (run top-eco-4, drawn by make pictures)](runs/fxu_final.png)

**Status: the partition is signed off; every sign-off check of the top
passes, run in groups.** The partition `fxu_port` passes the whole sign-off
run (SIGNOFF PASS, run signoff-8, as in run signoff-3). The top's final
layout is that of run top-eco-4. Its ECO stages bring every port register
to its clock's mean arrival, feed scan_clk to the west-end clock roots
through repeater chains of their own, lay new repeaters from the
partitions' scan outputs to the top's, set the SRAM clock taps again on the
routed wires, repair the hold that the moved clock branches cost, and add
the M1 to M2 via arrays that the grid had left out on the edge rows' rails.
On it, every check of the sign-off command passes, static IR drop included
(1.85% on VDD, 1.72% on VSS), run in nine groups on the same layout (run
signoff-9), and flat timing across the hierarchy passes in both modes at
both corners. The top
has no whole sign-off run, because one does not fit in the machine's
memory, so it has no SIGNOFF PASS of its own. The open items of the
project's own checks stand in `signoff/pending` with their figures and are
summarized below.

**RTL freeze.** The RTL of commit a712b2a was frozen; one later change, the
allocator's count functions declared automatic because the static ones gave
22 bits two drivers in a strict read (run verif-2), makes commit ef04092
the frozen RTL. Every later change to
the design is an ECO. The measured outline of both levels, which joins the
targets at this freeze, is given in the specification, section 13.1.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/README.rst](runs/README.rst). The final layouts are those that run
signoff-9 checked. The partition's is the routed partition of run
top-route-3 after the hold ECO stage of run port-eco-1. A row that was not measured on
these layouts says so and gives the earlier run that measured it. The
top's final layout is that of run top-eco-4, and its sign-off checks ran in
groups in run signoff-9. Timing at
the top rests on the partition's timing views and on the typical-only SRAM
model, and is an estimate where SRAM paths bind.

| Target | Limit | fxu_port | fxu (top) |
|---|---|---|---|
| Sign-off run | SIGNOFF PASS | SIGNOFF PASS (signoff-8, as in signoff-3) | no whole run; every check passes in groups on the final layout (signoff-9) |
| Setup WNS at SS, 640 ps, 5% OCV (func) | >= 0 | +0.9 ps, worst of both modes (signoff-3) | +13.9 ps at SS, +159.0 ps at FF (signoff-9) |
| Setup WNS at SS (shift) | >= 0 | +512.5 ps (signoff-3) | +71.8 ps at SS, +340.9 ps at FF (signoff-9) |
| Output budget at SS (PHY pins) | >= 0 | passes (signoff-3); +46.0 ps before the ECO (top-route-3) | passes (signoff-3); +25.1 ps on pass E of top-route-4 |
| Hold WNS at FF (func) | >= 0 | +6.0 ps, worst of both modes (signoff-3); +6.1 ps in func (port-eco-1) | +7.5 ps at FF, +21.0 ps at SS, both modes (signoff-9) |
| Hold WNS in shift mode | >= 0 | +6.0 ps at FF (port-eco-1); passes (signoff-3) | +7.5 ps at FF (signoff-9) |
| Flat timing across the hierarchy | >= 0 | n/a | setup +10.5 ps at SS and +142.5 ps at FF in the functional mode, +48.4 ps and +310.4 ps in shift mode; hold +7.6 ps at FF in the functional mode and +2.3 ps at FF in shift mode (top-eco-4); -10.1 ps at SS on `scan_out[3]` before the scan output ECO (signoff-8) |
| Placed WNS at SS (flow report) | -32 ps | +37.0 ps (top-route-3) | not recorded for the final layout; +21.7 ps, TNS 0 (top-route-4) |
| Clock skew per domain | 60 ps / 120 ps | not measured on the final layout; xclk about 10 ps (port-route-1), pclk 10.5 ps (top-route-2) | xclk 81.5 ps, fclk 71.2 ps, aclk 21.2 ps (top-eco-4) |
| Port registers from their clock's mean arrival | 5% of the period (30 ps at least) | passes (signoff-3) | fclk 31.3 ps against 41.7 ps, xclk 28.1 ps against 32 ps, scan_clk in shift mode 30.9 ps against 200 ps, at SS; TT and FF pass (signoff-9) |
| Insertion delay | 380 ps / 650 ps | not measured on the final layout; xclk 214 to 225 ps (port-route-1), 209 ps from its view (top-cts-1) | xclk 640.1 ps, fclk 399.0 ps (top-eco-4) |
| Scheduled SRAM offsets | 90 ps each | none planned | 31 of 32 within 10 ps of the planned -30 ps at SS, `g_bin[5].u_bank1` at -13.9 ps (top-eco-4, open); at FF, where offsets are listed but not judged, -7.0 to -22.5 ps (tables-1) |
| Hold-buffer area | 7% | not measured on the final layout; 0.54% (port-route-1) | 6.90% (top-eco-4) |
| SLVT cells | 28% | not measured on the final layout; 0 (port-place-2), and the flow offers RVT and LVT cells alone | 0% (top-eco-4) |
| Starting utilization | 62% / 60% | 63% placed (top-route-3) | not measured on the final layout; 58% placed (top-route-4) |
| Channels between macros | 12 um | n/a | 12 um or less, but for two gaps of 120.32 um that hold the visited arbiter (floorplan check, top-route-4, open) |
| Static IR drop | 1% / 2% | sign-off ir passes, 2 of 2 (signoff-3); 0.79% VDD, 0.78% VSS by the flow (top-route-3) | 1.85% VDD, 1.72% VSS with the partitions' power, 354.5 mW (signoff-9); 29.4% and 38.8% on the layout of top-eco-2 before the missing rail vias were added, without the partitions' power (signoff-7) |
| Router DRC markers | 0 | 0 (port-eco-1) | 0 after the ECO routes (top-eco-4) |
| Sign-off DRC and LVS | pass | drc 3 of 3, lvs 7 of 7 (signoff-3) | drc 3 of 3 on 476 windows, lvs 7 of 7 (signoff-9) |
| IDs binned per cycle | 8 | | 8 (test=workload, signoff-3) |
| Visited bits set per cycle | 8 | | 8 (test=workload, signoff-3) |
| Placed instances | about 33,000 / 300,000 in all | 31,841 (top-route-3) | not counted on the final layout; 150,167 with 27,600 taps, 404,895 in all (top-route-3) |
| Bench runs | all pass, 40 s | 16 of 16 through the top's bench (signoff-3); the partition bench 2 of 2 (verif-2) | 12 of 12, 30.9 s together (verif-3) |
| Line and branch coverage | 90% | passes (signoff-3); 100% / 99.65% (signoff-2) | 100% / 99.83% (ci-2) |
| Mutants caught | 26 of 30, 14 of 20 | passes, survivors 31, 94 and 106 (signoff-3); 29 of 30, 18 of 20 (signoff-2) | 30 of 30, 18 of 20, survivors 91 and 99 (signoff-4, run ci-3, with the checks of verif-3) |
| Scan chains, shift simulation | every chain | 4 of 4, 1,982 flops each (port-eco-1) | 16 of 16, 90,299 flops in all (top-eco-4) |
| Equivalence with the RTL | proved | proved in 7 s (port-eco-1); sign-off equiv 5 of 5 (signoff-3) | proved in 23 s with the SRAM clock gate copies paired by function (equiv-4); sign-off equiv 6 of 6 and rtl 7 of 7 on the final layout (signoff-9); proved in 32 s on the layout of top-eco-3 (ci-5) |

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
- RTL of both levels at full size (`rtl/`), frozen at commit ef04092, the
  top-level testbench with twelve runs, all passing, with line and branch
  coverage over 99% at both levels, and a bench of the partition alone
  (`tb/`).
- Constraints for the func and shift modes of both levels (`constraints/`).
- Flow to GDS at both levels from committed files (`make`), with scan chains
  stitched by location, the partition's hold ECO stage, the top's clock tree
  built around its SRAMs and partitions with scheduled SRAM offsets, and
  the top's power grid.
- The partition's whole sign-off run (SIGNOFF PASS, runs signoff-3 and
  signoff-8).
- On the final top layout (run top-eco-4, checks of run signoff-9): every
  check of the sign-off command, run in groups. Setup and hold pass in both
  modes at every corner, every port register lies near its clock's mean
  arrival, and the static IR drop is 1.85% on VDD and 1.72% on VSS. Its
  clock trees meet their skew and insertion limits, and its hold-buffer
  area is 6.90%.
- The top's LEF and a Liberty view of each corner (`make abstract-top`).
- Equivalence with the RTL of both levels' routed netlists, with the SRAM
  clock gate copies paired with their gates by function and a known fault
  at each level that the check must find (run equiv-4).
- The shift simulation of every chain of both levels (top: run top-eco-4,
  partition: run signoff-4), and flat timing across the hierarchy in both
  modes at SS and FF (run top-eco-4): the scan output ECO brought the
  functional mode at SS from -10.1 ps on `scan_out[3]` to +10.5 ps.
- The SRAM clock taps set again on the routed wires: 31 of the 32 SRAM
  offsets lie within 10 ps of the plan at SS (run top-eco-4).
- The proof of the exceptions inside one clock on the final netlists of
  both levels: all 38 lines proved (runs except-1 and except-2). Shift-mode
  crossings are now bounded on flip-flop D pins alone, so the chain hops
  into lockup latches keep their hold check.

Open, with the figures in `signoff/pending`:

- One of the 32 SRAM offsets lies more than 10 ps from the planned -30 ps
  at SS on the final tree: `g_bin[5].u_bank1` at -13.9 ps (run top-eco-4),
  whose write data paths keep only 10.5 ps of setup behind hold buffers
  from the flow's hold repair. The offsets are judged at SS only. At FF,
  where every delay of the tree shrinks, they read -7.0 to -22.5 ps (run
  tables-1).
- Two gaps of 120.32 um between SRAM groups, which hold the visited arbiter
  at mid-spine, against the 12 um allowed between SRAM groups.
- The partition's send allowance. The partition bench fails with the four
  beats after `tx_ready` falls that the interface allows, and passes with
  three. The top presents at most two. A reserve of 12 IDs in
  `port_collect` fixes it in the next revision of the partition.
- The top has no whole sign-off run, which does not fit in the machine's
  memory, so it has no SIGNOFF PASS of its own. Every check ran in groups
  on the final layout (run signoff-9).
- The static drop is computed with the block's M9 pins as sources over
  the whole length of each strap, as sign-off does by default, and not
  with bump or pad positions, which this block does not define.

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
| `make checks` | Four-state simulation, cell shares, clock tree, scheduled offsets, flat timing, the scan shift simulation and the proof of the scan exceptions |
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
