# Anyang-FXU

Anyang-FXU is the frontier exchange unit of a graph traversal accelerator, in
ASAP7 at 1.5625 GHz. It takes vertex IDs from eight traversal engines, sends
each remote ID over one of eight PHY lanes to the chip that owns it, keeps
the visited bitmap of the current 512k-vertex slice of its own chip in 16
SRAM banks, and returns the IDs whose visited bit was clear. The top `fxu`
holds the shared logic and 32 SRAMs and places eight copies of the hardened
port partition `fxu_port`.

<img src="runs/fxu_final.png" alt="Final top level, units in colour" width="480">

*Final top level, units in colour (run route-6, drawn by `make pictures`).*

**Status: not signed off.** Both levels pass a whole run of the sign-off
command: the partition SIGNOFF PASS with 27 checks (run signoff-12), and
the top, with that partition run beside it, SIGNOFF PASS with 29 checks
(run signoff-13). Three of the project's own checks stay open, so the
design is not signed off: the receive latency bound of 12 xclk cycles,
missed by up to two; flat hold in shift mode on the top's outputs,
-24.3 ps at FF; and two channels of 120.32 um between SRAM groups against
12 um. Each is listed below and in `signoff/pending`. The layouts are
those of run route-6, which `make` builds from commit e96fb9f, and carry
the mended RTL of run verif-4.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/README.rst](runs/README.rst). Timing at the top rests on the
partition's timing views and on the typical-only SRAM model, and is an
estimate where SRAM paths bind.

| Target | Limit | fxu_port | fxu (top) |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, 37 min (signoff-12) | SIGNOFF PASS, 29 checks, 3 h 1 min (signoff-13) |
| Setup WNS, func, SS / FF | >= 0 | +4.7 ps / +87.6 ps (signoff-12) | +11.4 ps / +139.6 ps (signoff-12) |
| Setup WNS, shift, SS / FF | >= 0 | +493.7 ps / +547.1 ps (signoff-12) | +79.4 ps / +353.0 ps (signoff-12) |
| Hold WNS, SS / FF, both modes | >= 0 | +28.7 ps / +9.7 ps (signoff-12) | +20.3 ps / +1.3 ps (signoff-12) |
| Flow's final timing (same SDC and reference as sign-off, the flow's own parasitics) | >= 0 | setup +4.2 ps SS, hold +10.0 ps FF (route-5) | setup +11.3 ps SS func, +73.2 ps SS shift; hold +5.4 ps FF (route-6) |
| Flat timing across the hierarchy | >= 0 | n/a | func: setup +8.7 ps SS, hold +5.4 ps FF; shift: hold -9.0 ps SS, -24.3 ps FF on the top's outputs, from another reference register than sign-off's (signoff-12, open) |
| Placed WNS at SS (flow report) | -32 ps | +11.6 ps (route-5) | +24.3 ps (route-6) |
| Clock skew | 60 ps / 120 ps | xclk 17.0 ps, pclk 16.9 ps (signoff-12) | xclk 71.3 ps, fclk 60.3 ps, aclk 12.5 ps, pclkN 16.9 ps (signoff-12) |
| Insertion delay | 380 ps / 650 ps | xclk 220.3 ps, pclk 266.9 ps (signoff-12) | xclk 624.2 ps, fclk 376.4 ps (signoff-12) |
| Port registers from their clock's mean arrival | 5% of the period (30 ps at least) | passes (signoff-12) | passes at SS, TT and FF: fclk 31.7 ps at SS against 41.7 ps (signoff-12) |
| Scheduled SRAM offsets at SS | within 10 ps of plan, 90 ps at most | none planned | 32 of 32, -25.4 to -38.3 ps against -30 ps (signoff-12) |
| Hold-buffer area | 7% | 0.92% (signoff-12) | 6.40% (signoff-12) |
| SLVT cells | 28% | 0% (signoff-12) | 0% (signoff-12) |
| Utilization | 62% / 60% | 64.7% routed (signoff-12) | 59.8% routed (signoff-12) |
| Channels between macros | 12 um | n/a | 12 um or less but two gaps of 120.32 um at the visited arbiter (floorplan check, signoff-12, open) |
| Static IR drop | 1% / 2% | 0.23% (signoff-12) | 1.86% VDD, 1.73% VSS (signoff-12) |
| Power at TT on the workload |  | 21.6 mW (signoff-12) | 353.8 mW with the partitions (signoff-12) |
| Router DRC, sign-off DRC and LVS | 0 / pass | 0; drc and lvs pass (signoff-12) | 0; drc on 476 windows and lvs pass (signoff-12) |
| IDs binned and visited bits set per cycle | 8 | 8 and 8 (signoff-12) | 8 and 8 (signoff-12) |
| Receive FIFO to visited row, conflict-free | 12 xclk cycles | n/a | 11 to 14 (verif-4, open) |
| Placed instances | about 33,000 / 300,000 in all | 32,098 (size-3) | 153,805, and 410,589 with the partitions (size-3) |
| Line and branch coverage | 90% | 100% / 99.66% (signoff-12) | 100% / 99.83% (signoff-12) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (signoff-12) | 30 of 30, 18 of 20 (signoff-12) |
| Scan chains, shift simulation | every chain | 4 of 4, 7,927 flops (signoff-12) | 16 of 16, 90,405 flops (signoff-12) |
| Equivalence with the RTL | proved | sign-off equiv 5 of 5, rtl 6 of 6 (signoff-12) | sign-off equiv 6 of 6, rtl 7 of 7; routed netlist proved (signoff-12) |

## Closed and open

Closed:

- Specification, interface, design review and integration notes (`doc/`),
  with the measured SRAM offset table (section 16), the hold buffers by
  class of path (17.2) and the size of each level by unit and by kind (18).
- Reference model and Murphi models (`model/`), RTL of both levels at full
  size (`rtl/`), the top's testbench with the twelve runs of the sign-off
  list and five more, the partition bench, and the receive latency bench
  (`tb/`, `tests/latency`), constraints for both modes (`constraints/`).
- The six defects of run verif-4 (FIFO storage written by a reset, a held
  beat changed by `xrst_n`, IDLE high behind a held beat, the batch timeout
  stopped by ENABLE, framing lost across QUIET, three beats absorbed where
  four are allowed), each with a run that fails on the old RTL.
- Flow to GDS at both levels from committed files, with scan, the top's
  clock trees with scheduled SRAM offsets, its power grid and its ECO
  stages, and the flow's final timing in the sign-off method.
- All 32 SRAM offsets within 10 ps of their plan at SS (run signoff-12).
- Port registers of every clock within 5% of the period of its mean arrival
  at SS, TT and FF (run signoff-12): the port ECO sizes the clock gates of
  late FIFO entries on the routed wires.
- Hold buffers at 6.40% of the top's cell area and 0.92% of the
  partition's (run signoff-12): the top's hold repair uses the kit's delay
  cells.

Open. The latency, flat timing and channel items stand in
`signoff/pending` with their figures.

- The bound of 12 xclk cycles from the receive FIFO to the visited row is
  missed by up to two cycles (13 or 14 on some conflict-free IDs): the top's
  receive queue lowers `rx_ready` for a cycle after every group, and the
  decoder sends a second group that ends in the same receive FIFO word a
  cycle later.
- Flat timing across both levels fails hold in shift mode on the top's own
  output ports (-24.3 ps at FF), while the top's timing with the
  partitions' views passes. The output budgets count from the register
  nearest the mean clock arrival, and the flat run picks it among the
  partitions' registers too, 30.5 ps later than the top's own reference at
  FF. With the top's reference the worst port reads +6.2 ps.
- Two gaps of 120.32 um between SRAM groups, which hold the visited arbiter,
  against 12 um.
- The static drop is computed with the M9 pins as sources, not bump
  positions, which the block does not define.
- The top's hold slack at FF is +1.3 ps in sign-off (an SRAM write data
  pin of `g_bin[3]`), against +5.4 ps in the flow's own timing, so a small
  change of the layout can break it.

ECO scripts that the current layouts do not use stay in the tree, outside
the build and CI: `flow/scripts/eco_sram_hold.tcl` ran in run top-eco-5 on
the layout of commit 56af9b2.

## Building

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels beside the flows, the project's bench runs and the
receive latency check with its bad case, both levels through routing to GDS
with the router's and the timer's results held to `signoff/pending`, the
early checks on each placed layout, the floorplan check, the layout checks
and the equivalence of the routed netlists with the RTL, with a known fault
that must be found. Each check starts as soon as its inputs exist.

| Target | What it does |
|---|---|
| `make` | Both levels to GDS, the top's views, the final timing reports and the pictures |
| `make signoff` | Both levels to GDS, each level's whole sign-off run (recorded), the final timing reports, every project check and the floorplan check |
| `make checks` | Four-state reset simulation, cell shares, hold buffers by class, clock skew and insertion, SRAM offsets and their table, flat timing at SS and FF in both modes, scan shift through every chain, proof of the scan exceptions |
| `make handoff HANDOFF_RUN=NAME` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and the sign-off configurations of both levels, with a manifest, in `build/handoff` |
| `make sim` | The project's bench runs: the top's 17 runs and the partition's at batch sizes 8, 12 and 16 |
| `make check-latency check-latency-bad` | The receive latency bound on the RTL, and on a copy with one more spine register, which must fail |
| `make model` | Murphi models and the reference model's self-test |

Synthesis and layout run on four threads whatever `THREADS` is, so that a
rebuild gives the same netlists and layouts.

`make signoff` runs each level's whole sign-off run with `-j 6`
(`SIGNOFF_JOBS`). The top's run needs about 75 GB of memory at its peak
(run signoff-10), and the sign-off command's own process alone reaches
52 GB, so a machine with 47 GB needs swap space beside it. Runs signoff-10
to signoff-13 used a 48 GB swap file on the local disk, made by hand
outside the repository (`fallocate`, `mkswap`, `swapon`). In run
signoff-12 the partition's run took 37 min at `-j 10`; in run signoff-13
the top's, with that partition run beside it, took 3 h 1 min at
`-j 10`, with up to 25.5 GB in swap. The
top's run must start after the partition's has ended, since its levels and
power checks read the partition's run. A run reads `signoff/pending`, and
a row whose item passes fails the check. CI (`make ci`) took 81 minutes in
run ci-8, and its build folder takes about 15 GB of disk.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator, KLayout and
Debian's `rumur` for the protocol models. No 'tool:' row is open in
`signoff/pending`.
