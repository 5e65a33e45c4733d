# Anyang-FXU

Anyang-FXU is the frontier exchange unit of a graph traversal accelerator, in
ASAP7 at 1.5625 GHz. It takes vertex IDs from eight traversal engines, sends
each remote ID over one of eight PHY lanes to the chip that owns it, keeps
the visited bitmap of the current 512k-vertex slice of its own chip in 16
SRAM banks, and returns the IDs whose visited bit was clear. The top `fxu`
holds the shared logic and 32 SRAMs and places eight copies of the hardened
port partition `fxu_port`.

<img src="runs/fxu_final.png" alt="Final top level, units in colour" width="480">

*Final top level, units in colour (run route-5, drawn by `make pictures`).*

**Status: not signed off.** The layouts of run route-5, which `make` builds
from commit 20c5075, carry the mended RTL of run verif-4. The partition
passes a whole run of the sign-off command, SIGNOFF PASS (run signoff-11).
The top's whole run fails its clocks check on ten port registers of fclk at
SS, and its levels check, which judged the partition before the
partition's run had ended and passes when run again. The project's own
checks leave four more items open. Each open item is listed below and in
`signoff/pending`.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/README.rst](runs/README.rst). Timing at the top rests on the
partition's timing views and on the typical-only SRAM model, and is an
estimate where SRAM paths bind.

| Target | Limit | fxu_port | fxu (top) |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, 1 h 49 min (signoff-11) | SIGNOFF FAIL: clocks and levels fail, 27 checks pass, 2 h 8 min (signoff-11, open) |
| Setup WNS, func, SS / FF | >= 0 | +4.7 ps / +87.6 ps (signoff-11) | +11.5 ps / +136.0 ps (signoff-11) |
| Setup WNS, shift, SS / FF | >= 0 | +493.7 ps / +547.1 ps (signoff-11) | +87.3 ps / +344.6 ps (signoff-11) |
| Hold WNS, SS / FF, both modes | >= 0 | +28.7 ps / +9.7 ps (signoff-11) | +18.7 ps / +3.8 ps (signoff-11) |
| Flow's final timing (same SDC and reference as sign-off, the flow's own parasitics) | >= 0 | setup +4.2 ps SS, hold +10.0 ps FF (signoff-11) | setup +7.9 ps SS func, +77.2 ps SS shift; hold +5.0 ps FF (signoff-11) |
| Flat timing across the hierarchy | >= 0 | n/a | func: setup +4.8 ps SS, hold +5.0 ps FF; shift: hold -12.8 ps SS, -18.8 ps FF on the top's outputs (signoff-11, open) |
| Placed WNS at SS (flow report) | -32 ps | +11.6 ps (route-5) | +24.3 ps (route-5) |
| Clock skew | 60 ps / 120 ps | xclk 17.0 ps, pclk 16.9 ps (signoff-11) | xclk 69.8 ps, fclk 81.1 ps, aclk 14.2 ps, pclkN 16.9 ps (signoff-11) |
| Insertion delay | 380 ps / 650 ps | xclk 220.3 ps, pclk 266.9 ps (signoff-11) | xclk 622.7 ps, fclk 397.3 ps (signoff-11) |
| Port registers from their clock's mean arrival | 5% of the period (30 ps at least) | passes (signoff-11) | fails at SS on 10 fclk registers, 46.4 ps against 41.7 ps; passes at TT and FF (signoff-11, open) |
| Scheduled SRAM offsets at SS | within 10 ps of plan, 90 ps at most | none planned | 32 of 32, -25.7 to -38.0 ps against -30 ps (signoff-11) |
| Hold-buffer area | 7% | 0.92% (signoff-11) | 7.24%, 54.6 um2 over the limit (signoff-11, open) |
| SLVT cells | 28% | 0% (signoff-11) | 0% (signoff-11) |
| Utilization | 62% / 60% | 64.7% routed (signoff-11) | 59.8% routed (signoff-11) |
| Channels between macros | 12 um | n/a | 12 um or less but two gaps of 120.32 um at the visited arbiter (floorplan check, signoff-11, open) |
| Static IR drop | 1% / 2% | 0.23% (signoff-11) | 1.03% VDD, 1.17% VSS without the partitions' current (signoff-11) |
| Power at TT on the workload |  | 21.6 mW (signoff-11) | 181.2 mW without the partitions' own runs (signoff-11); 354.5 mW with them on the previous layout (signoff-10) |
| Router DRC, sign-off DRC and LVS | 0 / pass | 0; drc and lvs pass (signoff-11) | 0; drc on 476 windows and lvs pass (signoff-11) |
| IDs binned and visited bits set per cycle | 8 | 8 and 8 (signoff-11) | 8 and 8 (signoff-11) |
| Receive FIFO to visited row, conflict-free | 12 xclk cycles | n/a | 11 to 14 (verif-4, open) |
| Placed instances | about 33,000 / 300,000 in all | 32,098 (size-2) | 155,044, and 411,828 with the partitions (size-2) |
| Line and branch coverage | 90% | 100% / 99.66% (signoff-11) | 100% / 99.83% (signoff-11) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (signoff-11) | 30 of 30, 18 of 20 (signoff-11) |
| Scan chains, shift simulation | every chain | 4 of 4, 7,927 flops (signoff-11) | 16 of 16, 90,405 flops (signoff-11) |
| Equivalence with the RTL | proved | sign-off equiv 5 of 5, rtl 6 of 6 (signoff-11) | sign-off equiv 6 of 6, rtl 7 of 7; routed netlist proved (signoff-11) |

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
- All 32 SRAM offsets within 10 ps of their plan at SS (run signoff-11).

Open. The clocks, hold-buffer, latency, flat timing and channel items stand
in `signoff/pending` with their figures.

- The top's sign-off clocks check: at SS, 10 of 3,562 fclk port registers,
  entries of the source FIFO of stream 4 behind their own clock gates, lie
  up to 46.4 ps from the clock's mean arrival against 41.7 ps. The port ECO
  found no move that brings them in without breaking a gate's enable.
- The top's whole run judged the partition (levels) before the partition's
  run had ended; that check passes when run again, but the whole run has
  not been repeated in the right order, and its power and IR figures leave
  out the partitions.
- Hold buffers at the top are 7.24% of its cell area against 7%. The SRAM
  inputs take 762 um2 of the 1,649 um2, 107 um2 of it on the write data of
  `g_bin[4].u_bin.u_bank1`, for FF hold under its planned early clock.
- The bound of 12 xclk cycles from the receive FIFO to the visited row is
  missed by up to two cycles (13 or 14 on some conflict-free IDs): the top's
  receive queue lowers `rx_ready` for a cycle after every group, and the
  decoder sends a second group that ends in the same receive FIFO word a
  cycle later.
- Flat timing across both levels fails hold in shift mode on the top's own
  output ports (-18.8 ps at FF), while the top's timing with the
  partitions' views passes. The cause is not yet analysed. These budgets
  count from a mean clock arrival, which the flat run may take over the
  partitions' registers too.
- Two gaps of 120.32 um between SRAM groups, which hold the visited arbiter,
  against 12 um.
- The static drop is computed with the M9 pins as sources, not bump
  positions, which the block does not define.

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
and signoff-11 used a 48 GB swap file on the local disk, made by hand
outside the repository (`fallocate`, `mkswap`, `swapon`). In run signoff-11 the partition's run
took 1 h 49 min at `-j 4` and the top's 2 h 8 min at `-j 8`, side by side.
The top's run must start after the partition's has ended, since its levels
and power checks read the partition's run. CI (`make ci`) took 82 minutes
in run ci-7; this session ran its parts one by one (run signoff-11).

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator, KLayout and
Debian's `rumur` for the protocol models. No 'tool:' row is open in
`signoff/pending`.
