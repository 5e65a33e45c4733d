.. ----------------------------------------------------------------------------
.. README.rst  Table of layout runs
.. ----------------------------------------------------------------------------

===========
Layout runs
===========

1 Table of runs
===============

Each run below was made with ``make`` from the checkout of its day, at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 20 ps setup uncertainty.
Slack at placement rests on estimated wires and ideal clocks, so hold is
listed there for completeness only; routed runs give the worst hold after
the clock tree, with both corners loaded. Area is the placed cell, tap and macro area, with each
partition counted by its outline at the top, and its share of the core.
Overflow is the global router's count of tracks over capacity, and DRC the
detailed router's markers. Figures at the top rest on the partition's timing
views and on the typical-only SRAM model and are estimates.

The following table lists every run that decided something.

============  =========  ========  ========  =========  ========  ===  =======================
Run           Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)
============  =========  ========  ========  =========  ========  ===  =======================
port-synth-1  synthesis  n/a       n/a       n/a        n/a       n/a  6,227 (BATCH 16)
port-place-1  placement  -566      -1,012    +4.9       n/a       n/a  7,114 (63%)
port-place-2  placement  +40.0     0         +4.9       n/a       n/a  5,146 (63%)
top-synth-1   synthesis  n/a       n/a       n/a        n/a       n/a  19,316 own cells
top-place-1   placement  -503      -1,098    -10.3      n/a       n/a  138,672 (61%)
port-route-1  GDS        +3.4      0         +9.4       1         0    5,246 (64%)
port-route-2  GDS        +1.2      0         +4.5       3         0    5,245 (64%)
top-place-2   placement  -70.8     -0.62     -11.4      n/a       n/a  132,172 (58%)
top-route-1   GDS        -45.6     -7.9      +7.0       552       0    134,322 (59%)
top-place-3   placement  -95.9     -0.68     -8.3       n/a       n/a  132,399 (58%)
top-place-4   placement  +31.6     0         -11.0      n/a       n/a  132,535 (58%)
top-route-2   GDS        -57.7     -8.9      +13.6      439       0    135,148 (60%)
scan-1 port   GDS        +0.14     0         +5.2       1         0    5,161 (63%)
scan-1 top    GDS        -115.0    -11.6     +2.3       350       0    132,243 (58%)
verif-1       RTL        n/a       n/a       n/a        n/a       n/a  n/a (coverage, mutants)
top-route-3   placement  +18.9     0         n/a        n/a       n/a  132,561 (58%)
top-route-3   GDS        -56.0     -13.9     +6.6       64        0    135,657 (60%)
top-route-4   placement  +21.7     0         n/a        n/a       n/a  132,577 (58%)
top-route-4   GDS        +7.0      0         +5.0       90        0    135,296 (60%)
verif-2       RTL        n/a       n/a       n/a        n/a       n/a  n/a (mutants)
top-clock-3   GDS        -30.8     -3.5      +7.5       67        0    135,195 (60%)
top-eco-1     GDS        -46.8     -0.07     +6.4       n/a       0    135,683 (60%)
verif-3       RTL        n/a       n/a       n/a        n/a       n/a  n/a (mutants)
except-1      netlists   n/a       n/a       n/a        n/a       n/a  n/a (scan exceptions)
except-2      netlists   n/a       n/a       n/a        n/a       n/a  n/a (scan exceptions)
top-eco-2     GDS        -46.8     -0.07     +7.5       n/a       0    n/a (ECO cells only)
top-eco-3     GDS        -46.8     -0.07     +7.5       n/a       0    n/a (rail vias only)
top-eco-4     GDS        -10.4     -0.03     +7.6       n/a       0    n/a (ECO cells only)
tables-1      checks     n/a       n/a       n/a        n/a       n/a  n/a (offsets, hold)
size-1        netlists   n/a       n/a       n/a        n/a       n/a  n/a (size by unit)
handoff-1     views      n/a       n/a       n/a        n/a       n/a  n/a (hand-off folder)
top-eco-5     ECO trial  n/a       n/a       +7.6       n/a       0    n/a (SRAM hold buffers)
signoff-10    sign-off   +13.9     0         +7.5       n/a       0    n/a (59.8% by sign-off)
verif-4       RTL        n/a       n/a       n/a        n/a       n/a  n/a (defect runs, latency)
route-5 port  GDS        +4.2      0         +10.0      0         0    5,294 (65%)
route-5 top   GDS        +7.9      0         +5.0       155       0    135,710 (60%)
signoff-11    sign-off   +11.5     0         +3.8       n/a       0    n/a (59.8% by sign-off)
route-6 top   GDS        +11.3     0         +5.4       162       0    135,576 (60%)
signoff-12    sign-off   +11.4     0         +1.3       n/a       0    n/a (59.8% by sign-off)
signoff-13    sign-off   +11.4     0         +1.3       n/a       0    n/a (top, SIGNOFF PASS)
verif-5       RTL        n/a       n/a       n/a        n/a       n/a  n/a (throughput, phases)
route-7 top   placement  +20.3     0         n/a        n/a       n/a  n/a
route-7 top   GDS        +6.6      0         +7.0       299       0    136,018 (60%)
signoff-14    sign-off   +1.1      0         +6.1       n/a       0    n/a (top, FAIL electrical)
ci-9          CI         n/a       n/a       n/a        n/a       n/a  n/a (exit 0, 101 min)
route-8 top   GDS        +6.6      0         +7.0       299       0    136,018 (60%)
signoff-15    sign-off   +1.1      0         +6.1       n/a       0    n/a (both levels, PASS)
ci-10         CI         n/a       n/a       n/a        n/a       n/a  n/a (exit 0, 97 min)
route-9 top   GDS        +11.9     0         +6.4       164       0    135,707 (60%)
signoff-16    sign-off   +12.0     0         +6.2       n/a       0    n/a (top, SIGNOFF PASS)
============  =========  ========  ========  =========  ========  ===  =======================

2 Cell counts
=============

The following table gives the instances of each level as synthesized, as
placed and as routed (fill and decaps aside), taps and repair buffers
included, for run top-route-3. The top's first synthesis (run top-place-1)
had 129,468 cells of its own, and the area pass took it to 85,980 (run
top-place-2). Routing adds the clock trees and the hold buffers. Run
size-1 counts the final layouts by kind and the synthesized netlists by
unit.

==================  ===========  ==========  ========  ===========  ===========
Level               Synthesized  Registers   Taps      Placed       Routed
==================  ===========  ==========  ========  ===========  ===========
fxu_port (BATCH 8)  29,383       7,928       972       31,841       32,726
fxu (own cells)     87,443       26,875      27,600    150,167      182,376
Eight partitions    235,064      63,424      7,776     254,728      261,808
All                 322,507      90,299      35,376    404,895      444,184
==================  ===========  ==========  ========  ===========  ===========

3 Records
=========

- ``port-synth-1.rst``: first synthesis of the partition and the batch size.
- ``port-place-1.rst``: the clock multiplexer that passed both clocks.
- ``port-place-2.rst``: the partition placed at BATCH 8.
- ``top-place-1.rst``: first synthesis and placement of the top.
- ``port-route-1.rst``: the partition routed, and its power grid (also
  port-route-2, the same flow on later RTL).
- ``top-place-2.rst``: the west-end region for the fabric and APB clocks.
- ``top-route-1.rst``: the top routed.
- ``top-place-3.rst``: the west-end band that holds the fabric gates, and the
  return streams' skid register. Its fclk paths met, and its worst paths
  were then xclk ones.
- ``top-place-4.rst``: the xclk paths of the placed top, and the far
  columns' mid-spine registers.
- ``top-cts-1.rst``: the top's clock tree around its SRAMs and partitions.
- ``top-route-2.rst``: the top routed with its own clock tree and power
  grid, its scheduled offsets, and its sign-off slack and drop.
- ``top-route-3.rst``: both levels with the scan chains, the clock tree and
  the RTL fixes together, and the scan outputs moved over their partitions.
- ``signoff-port-1.rst``: the first sign-off run of the partition, and its
  mutant check.
- ``ci-1.rst``: the first full CI run on a clean checkout, and the top's
  layout checks.
- ``equiv-1.rst``: the routed netlists of both levels proved equal to the
  RTL, with the stages of synthesis as hints, and the check on a known
  fault.
- ``scan-1.rst``: the scan chains stitched at both levels, the shift
  simulation, and the cause of the shift-mode hold misses.
- ``verif-1.rst``: coverage of both levels, the answers to the partition's
  mutant survivors, and the top's mutant check under version 1.6d.
- ``ci-2.rst``: CI on a clean checkout after the full pass, whose layouts
  equal those of run top-route-3.
- ``signoff-2.rst``: the partition's whole sign-off run and the top's checks
  in groups, on the layouts of run top-route-3.
- ``equiv-3.rst``: the stitched top proved equal to the RTL once the SRAM
  clock gate copies are merged in the checker's netlist copy, a known fault
  at the top, and the sign-off check of the partitions' scan inputs.
- ``port-eco-1.rst``: the hold ECO stage on the routed partition.
- ``top-route-4.rst``: the top's setup at SS and its PHY output budget: edge
  rows for the PHY port buffers, the egress return stages, the input port
  buffers, trees without copies of gates and the repair after routing.
- ``verif-2.rst``: the partition bench, which answers two of the partition's
  mutant survivors and finds the send allowance short, and the cause of the
  top's failed mutant check in the RTL.
- ``top-clock-3.rst``: the SRAM clock taps buffered and set again on the
  global routes, so that every SRAM offset meets the table on the routed
  tree, and the xclk skew that the taps' wires had caused.
- ``signoff-3.rst``: the partition's whole sign-off run after its hold ECO,
  and the final top's layout checks and project checks.
- ``equiv-4.rst``: the SRAM clock gate copies paired with their gates by
  function, after the repair after routing rebuilt one enable, and the
  top's known fault moved to a port driver.
- ``top-eco-1.rst``: the shift-mode setup ECO stage on the routed top, which
  replaces the slew buffers of the lockup 7 scan hop by six repeaters.
- ``signoff-4.rst``: the top's checks in groups on its final layout, flat
  timing with the partitions' own exceptions, and the CI trial ci-3.
- ``verif-3.rst``: the top's four mutant survivors answered from the top's
  bench, with a check of partial credit timing in the peer and a flush of an
  empty unit, and the two that no test can reach.
- ``except-1.rst``: the proof of the scan exceptions inside one clock on
  the final netlists, and the four shift-mode bounds that also cover chain
  hops into lockup latches.
- ``except-2.rst``: the shift-mode crossings bounded on flip-flop D pins
  alone, with all 38 exception lines inside one clock proved.
- ``top-eco-2.rst``: the port and scan clock ECO stages on the routed top,
  which bring every port register near its clock's mean arrival, and the
  hold ECO that follows them.
- ``signoff-7.rst``: the top's checks in groups on the layout of top-eco-2,
  with the partial runs signoff-5 and signoff-6 on the layouts before it,
  and the CI trial ci-4.
- ``top-eco-3.rst``: the M1 to M2 via arrays that the grid left out on the
  rails of the top's edge rows, added to the routed top, which brings the
  static drop at the west end of the edge rows from 29.4% to 1.14% (VDD) and
  from 38.8% to 1.42% (VSS).
- ``signoff-8.rst``: every check of the top in groups on the layout of
  top-eco-3, the partition's whole run again, and the CI trial ci-5.
- ``top-eco-4.rst``: new repeaters from the partitions' scan outputs and
  the SRAM clock taps set again on the routed top, which bring flat timing
  of the functional mode at SS from -10.1 to +10.5 ps and leave one SRAM
  offset of 32 off its plan. The flow's own final report reads -10.4 ps on
  ``scan_out[11]``, where flat timing reads +28.2 ps and sign-off +73.7 ps,
  because each takes another reference register for the scan outputs'
  budget.
- ``signoff-9.rst``: every check of the top in groups on the layout of
  top-eco-4, and the CI trial ci-6, which passed in one run in 75 minutes.
- ``tables-1.rst``: the table of the 32 SRAM offsets with the slack of each
  SRAM's paths, which fails on ``g_bin[5].u_bank1`` alone at SS and finds
  the offsets at FF 7.0 to 22.5 ps early, and the hold buffers of both
  levels by class of path (6.91% of the top's cell area, 0.89% of the
  partition's).
- ``size-1.rst``: both levels by unit at synthesis and by kind on the final
  layouts, which traces the top's 86,885 synthesized cells, 2.1 times the
  first estimate, to its queues and FIFOs held in flops.
- ``handoff-1.rst``: the first hand-off folder of both levels with its
  manifest, its checks of pins and parasitics, and the hand-off SPEF
  against sign-off's own extraction (+7.7% capacitance at the top, +12.4%
  in the partition).
- ``top-eco-5.rst``: a trial on a copy of the routed top of an ECO script
  that takes hold buffers off the inputs of ``g_bin[5].u_bank1`` so that
  the tap ECO can bring its offset from -13.9 to -34.2 ps against the
  planned -30 ps; the script is not yet in the flow.
- ``signoff-10.rst``: whole sign-off runs of both levels, SIGNOFF PASS for
  ``fxu_port`` and ``fxu``, with a 48 GB swap file beside the machine's
  47 GB (the top's run peaked at 74.4 GiB, the command's own process at
  52.2 GiB), the final timing reports in the sign-off method, every project
  check, the hand-off folder of the same build, and the CI trial ci-7
  (82.3 minutes).

- ``verif-4.rst``: six defects at the ports (FIFO storage written by a
  reset, a held beat changed by ``xrst_n``, IDLE high behind a held beat,
  the batch timeout stopped by ENABLE, framing lost across QUIET, three
  beats absorbed where four are allowed), their mends and the runs that
  fail on the old RTL, and the receive latency bench, which finds the bound
  of 12 cycles missed by up to two.
- ``route-5.rst``: both levels laid out again on the mended RTL, with the
  fixes to the scan inputs' budget and buffers and to the port, tap and
  hold ECOs that the new layouts needed.
- ``signoff-11.rst``: whole sign-off runs of both levels on the layouts of
  run route-5, the final timing, every project check and the tables of the
  specification.
- ``route-6.rst``: the top laid out again, with the kit's delay cells for
  hold repair, clock gates sized by the port ECO in passes on the routed
  wires, and the repeater ECO in the functional mode.
- ``signoff-12.rst``: whole sign-off runs of both levels on the layouts of
  run route-6, in order, the final timing, every project check, the cause
  of the flat shift-mode miss and the hand-off folder handoff-3.
- ``signoff-13.rst``: the top's whole sign-off run with the current
  ``signoff/pending``, SIGNOFF PASS with 29 checks, beside the partition's
  run of signoff-12, and the CI trial ci-8 (80.6 minutes).
- ``verif-5.rst``: throughput with peer batches of unrelated phases, the
  bench run that fails on the old RTL, the cause in the bank queues and the
  local path, and the mend.
- ``route-7.rst``: the top laid out again with bank queues of 8, the two
  ECO stages mended on the way, and the xclk insertion of 711.7 ps.
- ``signoff-14.rst``: the top's whole sign-off run on the layout of run
  route-7, which fails the electrical check on one scan enable net, and the
  CI trial ci-9 (exit 0 in 101 minutes, the same DEFs as route-7).
- ``route-8.rst``: the routed top with the slew ECO, which sizes the
  drivers of two scan enable nets, and a trial on the timer of stronger
  cells at the xclk root.
- ``signoff-15.rst``: whole sign-off runs of both levels on the layout of
  run route-8, SIGNOFF PASS for ``fxu_port`` (27 checks) and ``fxu`` (29
  checks), the CI trial ci-10 (exit 0 in 97 minutes, the same DEFs as
  route-8) and the protocol models.
- ``route-9.rst``: the top laid out again with a clock tree of chosen
  cells (LVT buffers of x4 to x24, root multiplexers held at AO22x2), the
  trials of tree cells at the tree stage, the ECO stages mended on the way
  and the PHY clock ECO; xclk insertion 557.9 ps, flat shift-mode hold met.
- ``signoff-16.rst``: the top's whole sign-off run on the layout of run
  route-9, SIGNOFF PASS with 29 checks (setup +12.0 ps at SS, hold +6.2 ps
  at FF), beside the partition's run of signoff-15, and a clean build of
  the top that gives the same DEF.

The pictures ``fxu_port_place.png``, ``fxu_place.png`` and
``fxu_final.png`` show the placed partition (run route-6), the placed top
(runs route-8 and route-9, which share one placement) and the final top of
run route-9, with the units in colour. ``make pictures`` draws them again.
