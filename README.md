# Anyang-FXU

Anyang-FXU is the frontier exchange unit of a graph traversal accelerator, in
ASAP7 at 1.5625 GHz. It takes vertex IDs from eight traversal engines, sends
each remote ID over one of eight PHY lanes to the chip that owns it, keeps
the visited bitmap of the current 512k-vertex slice of its own chip in 16
SRAM banks, and returns the IDs whose visited bit was clear. The top `fxu`
holds the shared logic and 32 SRAMs and places eight copies of the hardened
port partition `fxu_port`.

![Top level after placement (run top-place-2)](runs/fxu_place.png)

**Status: not signed off.** Both levels reach GDS at full size. The open
items stand in `signoff/pending` with their figures and are summarized
below.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/README.rst](runs/README.rst). Timing rests on the typical-only SRAM
model and is an estimate where SRAM paths bind.

| Target | Limit | fxu_port | fxu (top) |
|---|---|---|---|
| Setup WNS at SS, 640 ps, 5% OCV | >= 0 | +3.4 ps; sign-off slack 30 of 30 (signoff-port-1) | -54.9 ps, output budget -41.5 ps (sign-off slack check, ci-1) |
| Hold in shift mode | >= 0 | met (signoff-port-1) | -358 ps at SS, -142 ps at FF from src_id (ci-1, open) |
| Hold WNS at FF | >= 0 | +9.4 ps (port-route-1) | +7.0 ps estimated (top-route-1) |
| Clock skew per domain | 60 ps / 120 ps | xclk 9.3, pclk 6.9 ps (port-route-1) | stock tree, 229 ps (top-route-1, open) |
| Insertion delay | 380 ps / 650 ps | xclk 217.7, pclk 240.5 ps (port-route-1) | 389 to 618 ps (top-route-1) |
| Scheduled offsets | 90 ps each | none applied | none applied (open) |
| Hold-buffer area | 7% | 0.54% (port-route-1) | 0.01% at placement (top-place-2) |
| SLVT cells | 28% | 0% (port-route-1) | 0% (top-place-2) |
| Starting utilization | 62% / 60% | 62.9% (port-place-2) | 59.4% (top-place-2) |
| Channels between macros | 12 um | n/a | 10 to 12 um, two 120 um gaps (open) |
| Static IR drop | 1% / 2% | 0.69% VDD, 0.74% VSS (port-route-1) | 4.97% VDD, 4.18% VSS (top-route-1, open) |
| Router DRC markers | 0 | 0 (port-route-1) | 0 (top-route-1) |
| IDs binned per cycle | 8 | | 8.000 (bench, test=workload) |
| Visited bits set per cycle | 8 | | 8.000 (bench, test=workload) |
| Placed instances | about 33,000 / 38,000 | 31,715 (port-route-1) | 147,227 with 27,600 taps (top-place-2) |
| Bench runs | all pass | 12 of 12 (signoff-port-1) | 12 of 12 (ci-1) |
| Mutants caught | 26 of 30, 14 of 20 | pass, 5 survivors (signoff-port-1) | not measured: the command's mutated netlist does not build (tool, open) |
| Equivalence with the RTL | proved | sign-off equiv 5 of 5 (signoff-port-1); equivalence checker undecided after 1,369 s | equivalence checker undecided after 1,305 s (open) |

The batch size is 8, the lowest the architects accept, which comes nearest
33,000 placed instances per partition. The top's own logic is larger than
planned, so the whole design holds about 400,000 placed instances against
the planned 300,000 (runs/README.rst, section 2).

## Closed and open

Closed in this state:

- Specification, interface description, design review table and
  integration notes (`doc/`).
- Reference model and Murphi models of the link protocol and of the visited
  bank pipeline (`model/`, `make model`).
- RTL of both levels at full size (`rtl/`), the top-level testbench with
  twelve runs, all passing (`tb/`).
- Constraints for the func and shift modes of both levels (`constraints/`).
- Flow to GDS at both levels from committed files (`make`).

Open, with the figures in `signoff/pending`:

- Top clock tree as designed in the specification (partition latency,
  scheduled SRAM offsets, the 120 ps skew limit).
- Top static IR drop (4.97% against 2%).
- Top setup slack (-54.9 ps after routing, -70.8 ps at placement against the
  -32 ps aimed at) and shift-mode hold from the source ports.
- The top's mutant check: the mutated netlist that the sign-off command
  writes for the top does not build in Verilator. This is a fault of the
  command, listed as a 'tool:' row; the partition's own mutant check, which
  draws from the same port RTL, stands in for it.
- The equivalence checker gives no answer within its time budget at either level; the
  sign-off command's own equivalence check passes on the partition.
- Two 120 um gaps between SRAM groups that hold the visited arbiter.
- Scan chain stitching and the shift-mode simulation through every chain.
- The full sign-off run of the top.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at
both levels, the flow at full size through routing at both levels with the
router's and the timer's results held to `signoff/pending`, the early
sign-off checks on each placed layout, the floorplan and scan check, and the
equivalence of the last netlists with the RTL. Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models and the reference model's self-test (outside CI) |
| `make` | Both levels to GDS, and the pictures |
| `make final-port`, `make final-top` | One level to GDS |
| `make abstract-port` | The partition's LEF and Liberty views for the top |
| `make checks` | Four-state simulation, cell shares, clock tree and flat timing checks |
| `make signoff` | The sign-off command in full at both levels |

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Debian's
`rumur` for the protocol models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | Testbench, link peer model, SRAM model |
| `model/` | Reference model and Murphi models |
| `tests/cases/` | Vectors written by the model, bad inputs for the checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, pins, macros, power grid, clock and routing scripts |
| `scripts/` | Project checks for targets the sign-off command does not measure |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `tools/` | Everything that names a particular tool |
| `runs/` | Run table, run records and pictures |
