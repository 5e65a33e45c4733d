# Anyang-FXU

Anyang-FXU is the frontier exchange unit of a graph traversal accelerator, in
ASAP7 at 1.5625 GHz. It takes vertex IDs from eight traversal engines, sends
each remote ID over one of eight PHY lanes to the chip that owns it, keeps
the visited bitmap of the current 512k-vertex slice of its own chip in 16
SRAM banks, and returns the IDs whose visited bit was clear. The top `fxu`
holds the shared logic and 32 SRAMs and places eight copies of the hardened
port partition `fxu_port`.

<img src="runs/fxu_final.png" alt="Final top level, units in colour" width="480">

*Final top level, units in colour (run route-9, drawn by `make pictures`).*

**Status: not signed off.** Both levels pass a whole run of the sign-off
command on the current layouts (the top in run signoff-16 at commit
a572993, the partition in run signoff-15 at commit 543c371). The top was
laid out again (run route-9) with a clock tree built from chosen cells, LVT
buffers of x4 to x24 behind root multiplexers held at AO22x2, which brings
xclk insertion to 557.9 ps against 650 ps; flat timing across both levels
now passes in both modes. The partition's layout is unchanged. The
project's own checks leave two items open: the receive latency bound of 12
xclk cycles, missed by up to two, and two channels of 120.32 um between
SRAM groups against 12 um. Each is listed below and in `signoff/pending`.
`make` builds the layouts from this checkout.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/README.rst](runs/README.rst). Timing at the top rests on the
partition's timing views and on the typical-only SRAM model, and is an
estimate where SRAM paths bind.

| Target | Limit | fxu_port | fxu (top) |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, 61 min (signoff-15) | SIGNOFF PASS, 29 checks, 2 h 8 min (signoff-16) |
| Setup WNS, func, SS / FF | >= 0 | +4.7 ps / +87.6 ps (signoff-15) | +12.0 ps / +171.1 ps (signoff-16) |
| Setup WNS, shift, SS / FF | >= 0 | +493.7 ps / +547.1 ps (signoff-15) | +68.9 ps / +330.3 ps (signoff-16) |
| Hold WNS, SS / FF, both modes | >= 0 | +28.7 ps / +9.7 ps (signoff-15) | +20.9 ps / +6.2 ps (signoff-16) |
| Flow's final timing (same SDC and reference as sign-off, the flow's own parasitics) | >= 0 | setup +4.2 ps SS, hold +10.0 ps FF (route-5) | setup +11.9 ps SS func, +71.9 ps SS shift; hold +6.4 ps FF (route-9) |
| Flat timing across the hierarchy | >= 0 | n/a | func: setup +8.7 ps SS, hold +6.4 ps FF; shift: hold +21.3 ps SS, +2.8 ps FF (route-9) |
| Placed WNS at SS (flow report) | -32 ps | +11.6 ps (route-5) | +20.3 ps (route-7) |
| Clock skew | 60 ps / 120 ps | xclk 17.0 ps, pclk 16.9 ps (signoff-12) | xclk 53.0 ps, fclk 65.0 ps, aclk 28.8 ps, pclkN 16.9 ps (route-9) |
| Insertion delay | 380 ps / 650 ps | xclk 220.3 ps, pclk 266.9 ps (signoff-12) | xclk 557.9 ps, fclk 385.4 ps, aclk 221.8 ps (route-9) |
| Port registers from their clock's mean arrival | 5% of the period (30 ps at least) | passes (signoff-15) | passes at SS, TT and FF (signoff-16) |
| Scheduled SRAM offsets at SS | within 10 ps of plan, 90 ps at most | none planned | 32 of 32, -22.7 to -35.3 ps against -30 ps (route-9) |
| Hold-buffer area | 7% | 0.92% (signoff-12) | 4.42% (route-9) |
| SLVT cells | 28% | 0% (signoff-12) | 0% (route-9) |
| Utilization | 62% / 60% | 64.7% routed (signoff-12) | 60% routed (route-9) |
| Channels between macros | 12 um | n/a | 12 um or less but two gaps of 120.32 um at the visited arbiter (floorplan check, route-9, open) |
| Static IR drop | 1% / 2% | 0.23% (signoff-15) | 1.86% VDD, 1.73% VSS (signoff-16) |
| Power at TT on the workload |  | 21.6 mW (signoff-15) | 356.2 mW with the partitions (signoff-16) |
| Router DRC, sign-off DRC and LVS | 0 / pass | 0; drc and lvs pass (signoff-15) | 0; drc on 476 windows and lvs pass (signoff-16) |
| IDs binned and visited bits set per cycle | 8 | 8 and 8 (signoff-15) | 8 and 8 (signoff-16); with peers of unrelated phases 8.000 and 7.998 to 8.000 over 48 seeds (verif-5) |
| Receive FIFO to visited row, conflict-free | 12 xclk cycles | n/a | 11 to 14 (verif-4, open) |
| Placed instances | about 33,000 / 300,000 in all | 32,098 (size-3) | 149,612, and 406,396 with the partitions (route-9) |
| Line and branch coverage | 90% | 100% / 99.66% (signoff-15) | passes (signoff-16) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (signoff-15) | 30 of 30, 18 of 20, 2 control survivors listed (signoff-16) |
| Scan chains, shift simulation | every chain | 4 of 4, 7,927 flops (signoff-15) | 16 of 16, 91,719 flops with the partitions (route-9); gatesim passes (signoff-16) |
| Equivalence with the RTL | proved | sign-off equiv 5 of 5, rtl 6 of 6 (signoff-15) | sign-off equiv 6 of 6, rtl 7 of 7 with 3 of 91,327 points on random cycles (signoff-16); routed netlist proved (route-9) |

## Closed and open

Closed:

- Specification, interface, design review and integration notes (`doc/`),
  with the measured SRAM offset table (section 16), the hold buffers by
  class of path (17.2) and the size of each level by unit and by kind (18).
- Reference model and Murphi models (`model/`), RTL of both levels at full
  size (`rtl/`), the top's testbench with the twelve runs of the sign-off
  list and nine more, the partition bench, and the receive latency bench
  (`tb/`, `tests/latency`), constraints for both modes (`constraints/`).
- Eight IDs binned and eight tested a cycle together, with peer batches of
  unrelated phases (run verif-5): bank queues of 8 IDs keep a second ID for
  every bank's pair, the local queue holds 32, and a full local queue holds
  every source, so that the sources keep their pace. The bench run
  `test=phases` fails on the old RTL in 48 of 48 seeds and passes on the
  new RTL in 48 of 48 (binning 8.000, testing 7.998 to 8.000 a cycle).
- The six defects of run verif-4 (FIFO storage written by a reset, a held
  beat changed by `xrst_n`, IDLE high behind a held beat, the batch timeout
  stopped by ENABLE, framing lost across QUIET, three beats absorbed where
  four are allowed), each with a run that fails on the old RTL.
- Flow to GDS at both levels from committed files, with scan, the top's
  clock trees with scheduled SRAM offsets, its power grid and its ECO
  stages, and the flow's final timing in the sign-off method.
- Whole runs of the sign-off command pass at both levels on the current
  layouts (runs signoff-16 and signoff-15): the top's 29 checks, with
  setup +12.0 ps at SS and hold +6.2 ps at FF, electrical after a slew ECO
  that gives the drivers of four scan enable nets a BUFx3 (worst slew
  256.1 ps against 320 ps at SS), and levels on the partition's run of the
  same RTL and GDS.
- xclk insertion within 650 ps from the top root (run route-9): 557.9 ps
  to the latest register, partitions included, with 53.0 ps of skew. The
  tree stage takes LVT buffers of x4 to x24 with an x24 root and builds its
  leaves for 50 ps of clock slew, the root multiplexers are held at AO22x2
  in LVT, and an ECO takes the tree stage's root buffer off each pclkN net.
- Flat timing across both levels passes in both modes (run route-9): hold
  in shift mode on the top's outputs +21.3 ps at SS and +2.8 ps at FF.
- All 32 SRAM offsets within 10 ps of their plan at SS (run route-9).
- Hold buffers at 4.42% of the top's cell area (run route-9) and 0.92% of
  the partition's (run signoff-15): the top's hold repair uses the kit's
  delay cells.

Open. Each item stands in `signoff/pending` with its figures.

- The bound of 12 xclk cycles from the receive FIFO to the visited row is
  missed by up to two cycles (13 or 14 on some conflict-free IDs): the top's
  receive queue lowers `rx_ready` for a cycle after every group, and the
  decoder sends a second group that ends in the same receive FIFO word a
  cycle later.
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
| `make sim` | The project's bench runs: the top's 21 runs and the partition's at batch sizes 8, 12 and 16 |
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
`-j 10`, with up to 25.5 GB in swap. In run signoff-15 the top's run took
2 h 53 min at `-j 10`, with the partition's run (`-j 8`, 61 min) beside it
for its first 25 minutes and a CI trial for 97 minutes, and its processes
held at most 56.8 GiB, 32.8 GiB of it in swap at the most. In run
signoff-16 it took 2 h 8 min at `-j 10`, with a build of the top beside it
for 18 minutes, and held at most 60.2 GiB, 17.3 GiB of it in swap at the
most. The top's
checks that read the partition's run (power and levels) must come after
the partition's run has ended; starting the top's run after it is the safe
order. A run reads `signoff/pending`, and a row whose item passes fails the
check. CI (`make ci`) took 81 minutes in run ci-8, and 101 and 97 minutes in
runs ci-9 and ci-10 beside a whole sign-off run, and its build folder takes
about 15 GB of disk.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator, KLayout and
Debian's `rumur` for the protocol models. No 'tool:' row is open in
`signoff/pending`.
