.. ----------------------------------------------------------------------------
.. signoff-14.rst  The top's whole sign-off run on the layout of run route-7
.. ----------------------------------------------------------------------------

==================================================================
signoff-14: the top's whole sign-off run on the layout of route-7
==================================================================

The top's whole run of the sign-off command started at 08:01 on the layout
of run route-7, with ``--record`` and ``-j 10``, from a checkout of commit
b39dbc5 with no local change, whose ``signoff/pending`` held the four open
items of the project's own checks. The partition's run of signoff-12 stood
beside it; the partition's GDS that the run read has the SHA-256
``41df05d3...`` of that run. The top's inputs were the DEF ``fda5953b...``
and the GDS ``2ccf82b9...``. The CI trial ci-9 ran beside it for 101
minutes.

1 Verdict
=========

The run ended after 3 h 38 min (12,915 s of checks):

::

  SIGNOFF FAIL fxu (not signed off): 27 passed; failed: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  electrical   11 of 13 items passed, 5617 s
        fail slew/func/SS: 43 pins over; worst load_slew74409/A 0.3523 ns (at most 0.32)
        fail slew/shift/SS: 43 pins over; worst load_slew74409/A 0.3523 ns (at most 0.32)
  PASS  clocks       16 of 16 items passed, 12914 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail fxu_port: build/signoff/fxu_port/report.json says PASS, but changed since: rtl/fxu.v, rtl/fxu_alloc.v, rtl/fxu_visit_bank_queue.v

The 43 pins of the electrical check are the driver and the 42 loads of one
scan enable net, ``net2369``, which a BUFx2 (``rebuffer2529``) drives to the
SE pins of 38 flops of banks 2 and 3 and to four buffers, 36.6 to 47.1 fF
in all. The flow's final timing does not judge slew, and the flow's own
timer reads the same net at 357.9 ps. With the cell replaced on the same
wires, the timer reads 184.0 ps for a BUFx4f and 101.0 ps for a BUFx8, with
no change of the worst setup or hold slack. The mend, an ECO that sizes up
the driver of every net over the slew limit on the routed top, was not
made in this session, and the item stands in ``signoff/pending``
(``fxu:electrical:slew/*/SS``).

The levels check takes the partition's run of signoff-12 as stale. The
partition's bench is the top's testbench around ``u_port0``, so its
configuration reads the top's RTL, and ``rtl/fxu.v``, ``rtl/fxu_alloc.v``
and ``rtl/fxu_visit_bank_queue.v`` changed after that run. The partition's layout and GDS did not change, but its
whole run must be made again on this commit before the top's levels check
can pass. The item stands in ``signoff/pending`` (``fxu:levels``).

The clocks check passed 16 of 16 items, so every port register of the new
layout lies within 5% of its clock's period of the mean arrival at SS, TT
and FF. The figures written to ``runs/signoff.csv`` give 354.5 mW at TT with
the partitions, 125,166 timed endpoints and 91,231 synthesized cells.

The rtl check notes that 2 of its 91,327 compare points
(``u_alloc.ev_invalid_q[1]`` and ``[2]``) rest on 20,000 random cycles and
not on a full proof. The mutant check passed with two control survivors,
``rtl/fxu_regs.v`` line 288 and ``rtl/fxu_bin.v`` line 194.

2 Timing
========

The following table gives the worst slack of the sign-off timing reports,
in ps.

=========  ======  ==========  =========
Mode       Corner  Setup WNS   Hold WNS
=========  ======  ==========  =========
func       SS      +1.1        +17.9
func       TT      +123.3      +11.2
func       FF      +150.0      +6.1
shift      SS      +64.4       +17.9
shift      TT      +247.9      +11.2
shift      FF      +341.0      +6.1
=========  ======  ==========  =========

The worst setup path runs from ``u_visit_arb.g_bank[10].u_queue.xfer_valid``
to the enable of bank 10's clock gate, +1.1 ps at SS against +6.6 ps in
the flow's own final timing. The worst hold path at FF ends at an input of
the SRAM ``g_bin[3].u_bin.u_bank1``. The static drop reads 1.86% on VDD and
1.73% on VSS, fed at the M9 pins.

3 Not run
=========

- No whole run of the top has passed on the layout of run route-7, and the
  partition's whole run was not repeated on this commit.

4 CI trial ci-9
===============

The CI entry point ran on a fresh clone of commit 5fc5cb4, with an empty
home folder and a build folder of its own, beside this run. It passed
(exit 0) in 101 minutes (6,049 s). The 21 top runs and 15 partition runs of
the bench, the latency check and its bad case, both levels' function checks
of the sign-off command, the early, floorplan and layout checks and the
equivalence proofs with their known faults all passed. The DEFs that it
built from committed files have the same SHA-256 as the layouts of run
route-7 (top ``fda5953b...``, partition ``c8a41f7d...``). Later commits
change documents, records and ``signoff/pending`` only.
