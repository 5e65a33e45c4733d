# Anyang-FXU

Anyang-FXU is the frontier exchange unit of a graph traversal accelerator, in
ASAP7 at 1.5625 GHz. It takes vertex IDs from eight traversal engines, sends
each remote ID over one of eight PHY lanes to the chip that owns it, keeps
the visited bitmap of the current 512k-vertex slice of its own chip in 16
SRAM banks, and returns the IDs whose visited bit was clear. The top `fxu`
holds the shared logic and 32 SRAMs and places eight copies of the hardened
port partition `fxu_port`.

<img src="runs/fxu_final.png" alt="Final top level, units in colour" width="480">

*Final top level, units in colour (run top-eco-4, drawn by `make pictures`).*

**Status: both levels are signed off.** Each passes a whole run of the
sign-off command, SIGNOFF PASS for `fxu_port` and for `fxu` (run
signoff-10), on the layouts that `make` builds from commit 56af9b2, which
a clean CI trial rebuilt byte for byte (run ci-7). Later commits change
only records and documents. The project's own checks pass but for the three
items under "Open". The RTL is frozen at commit ef04092.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/README.rst](runs/README.rst). The final layouts are the partition of
run port-eco-1 and the top of run top-eco-4, which a clean `make` rebuilds
byte for byte (run signoff-10). Timing at the top rests on the partition's
timing views and on the typical-only SRAM model, and is an estimate where
SRAM paths bind.

| Target | Limit | fxu_port | fxu (top) |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, 2 h 19 min (signoff-10) | SIGNOFF PASS, 29 checks, 3 h 9 min (signoff-10) |
| Setup WNS, func, SS / FF | >= 0 | +0.9 ps / +84.8 ps (signoff-10) | +13.9 ps / +159.0 ps (signoff-10) |
| Setup WNS, shift, SS / FF | >= 0 | +512.5 ps at SS (signoff-10) | +71.8 ps / +340.9 ps (signoff-10) |
| Hold WNS, SS / FF, both modes | >= 0 | +21.7 ps / +6.0 ps (signoff-10) | +21.0 ps / +7.5 ps (signoff-10) |
| Flow's final timing (same SDC and reference as sign-off, the flow's own parasitics) | >= 0 | setup +0.4 ps SS, hold +5.9 ps FF (signoff-10) | setup +13.9 ps SS func, +59.4 ps SS shift; hold +7.6 ps FF (signoff-10) |
| Flat timing across the hierarchy | >= 0 | n/a | setup +10.5 ps SS, +142.5 ps FF (func), +48.4 / +310.4 ps (shift); hold +7.6 ps FF (func), +2.3 ps FF (shift) (signoff-10) |
| Placed WNS at SS (flow report) | -32 ps | +37.0 ps (signoff-10) | +20.8 ps (signoff-10) |
| Clock skew | 60 ps / 120 ps | xclk 19.3 ps, pclk 13.4 ps (signoff-10) | xclk 81.5 ps, fclk 71.2 ps, aclk 21.2 ps, pclkN 13.4 ps (signoff-10) |
| Insertion delay | 380 ps / 650 ps | xclk 222.6 ps, pclk 255.2 ps (signoff-10) | xclk 640.1 ps, fclk 399.0 ps (signoff-10) |
| Port registers from their clock's mean arrival | 5% of the period (30 ps at least) | passes (signoff-10) | passes at SS, TT and FF (signoff-10) |
| Scheduled SRAM offsets at SS | within 10 ps of plan, 90 ps at most | none planned | 31 of 32; `g_bin[5].u_bank1` -13.9 ps against -30 ps (tables-1, open) |
| Hold-buffer area | 7% | 0.89% (tables-1) | 6.91%, 21 um2 below the limit (tables-1) |
| SLVT cells | 28% | 0% (signoff-10) | 0% (signoff-10) |
| Utilization | 62% / 60% | 64.5% routed (signoff-10) | 59.8% routed (signoff-10) |
| Channels between macros | 12 um | n/a | 12 um or less but two gaps of 120.32 um at the visited arbiter (floorplan check, signoff-10, open) |
| Static IR drop | 1% / 2% | 0.20% (signoff-10) | 1.85% VDD, 1.72% VSS (signoff-10) |
| Power at TT on the workload | | 21.5 mW (signoff-10) | 354.5 mW, partitions included (signoff-10) |
| Router DRC, sign-off DRC and LVS | 0 / pass | 0; drc and lvs pass (signoff-10) | 0; drc on 476 windows and lvs pass (signoff-10) |
| IDs binned and visited bits set per cycle | 8 | 8 and 8 (signoff-10) | 8 and 8 (signoff-10) |
| Placed instances | about 33,000 / 300,000 in all | 31,757 (size-1) | 151,898, and 405,954 with the partitions (size-1) |
| Line and branch coverage | 90% | 100% / 99.65% (signoff-10) | 100% / 99.83% (signoff-10) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (signoff-10) | 30 of 30, 18 of 20 (signoff-10) |
| Scan chains, shift simulation | every chain | 4 of 4 (signoff-10) | 16 of 16, 90,299 flops (signoff-10) |
| Equivalence with the RTL | proved | sign-off equiv 5 of 5, rtl 7 of 7 (signoff-10) | sign-off equiv 6 of 6, rtl 7 of 7 (signoff-10); routed netlist proved (ci-7) |

## Closed and open

Closed:

- Specification, interface, design review and integration notes (`doc/`),
  with the measured SRAM offset table (section 16), the hold buffers by
  class of path (17.2) and the size of each level by unit and by kind (18).
- Reference model and Murphi models (`model/`), RTL of both levels at full
  size (`rtl/`), the top's testbench with twelve runs and the partition
  bench (`tb/`), constraints for both modes (`constraints/`).
- Flow to GDS at both levels from committed files, with scan, the top's
  clock trees with scheduled SRAM offsets, its power grid and its ECO
  stages, and the flow's final timing in the sign-off method, which reads
  the same slack as sign-off.
- A whole SIGNOFF PASS at both levels on one build (run signoff-10), with
  swap space for the top's run.
- Hand-off views of both levels with a manifest (`make handoff`, run
  handoff-1); the top's LEF leaves the chip's M7 bands open.

Open, each in `signoff/pending` with its figure:

- One SRAM offset of 32: `g_bin[5].u_bank1` at -13.9 ps against -30 ps at
  SS. Its write data keep 10.5 ps of setup behind the flow's hold buffers.
  An ECO script that trades 223 of those buffers for the planned offset
  brought it to -34.2 ps on a copy of the routed top (run top-eco-5); it
  joins the flow with the next layout.
- Two gaps of 120.32 um between SRAM groups, which hold the visited arbiter,
  against 12 um. A region for the arbiter closes them on a trial placement,
  with 757 tracks of overflow at the west end still to clear.
- The partition's send allowance: its bench fails with the four beats after
  `tx_ready` falls that the interface allows (the top presents two). A
  reserve of 12 IDs in `port_collect`, with a partial batch closed only
  while no other batch waits, passes the four-beat runs at every timeout in
  simulation; the partition has not been hardened with it yet.
- The static drop is computed with the M9 pins as sources, not bump
  positions, which the block does not define.

## Building

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels beside the flows, both levels through routing to GDS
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
| `make model` | Murphi models and the reference model's self-test |

Synthesis and layout run on four threads whatever `THREADS` is, so that a
rebuild gives the same netlists and layouts.

`make signoff` runs each level's whole sign-off run with `-j 6`
(`SIGNOFF_JOBS`). The top's run needs about 75 GB of memory at its peak,
and the sign-off command's own process alone reaches 52 GB, so a machine
with 47 GB needs swap space beside it; run signoff-10 used a 48 GB swap
file on the local disk, made by hand outside the repository
(`fallocate`, `mkswap`, `swapon`). The top's run then took 3 h 9 min and the
partition's 2 h 19 min side by side. CI (`make ci`) took 82 minutes in run
ci-7.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator, KLayout and
Debian's `rumur` for the protocol models. No 'tool:' row is open in
`signoff/pending`.
