.. ----------------------------------------------------------------------------
.. signoff-15.rst  Whole sign-off runs of both levels on the layout of route-8
.. ----------------------------------------------------------------------------

=======================================================================
signoff-15: whole sign-off runs of both levels on the layout of route-8
=======================================================================

Both levels were run whole by the sign-off command, with ``--record``, each
in a checkout of its own with no local change and into an empty folder.

- The partition's run started at 13:25 from commit 543c371 with ``-j 8``.
  Its layout is that of run route-6 (GDS ``41df05d3...``); its bench is the
  top's testbench around ``u_port0``, whose top RTL (the bank queues of 8
  IDs) is the same at both commits.
- The top's run started at 14:01 from commit 177b87d with ``-j 10``, on the
  layout of run route-8 (DEF ``3142c36a...``, GDS ``f0d82d39...``), with
  ``signoff/pending`` holding the four open items of the project's own
  checks and no sign-off item. The partition's run stood beside it for its
  first 25 minutes, and the CI trial ci-10 for 97 minutes.

The run folders lie outside the repository.

1 Verdicts
==========

The partition's run ended after 61 minutes:

::

  SIGNOFF PASS fxu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures: setup +4.7 ps and hold +9.7 ps, 21.6 mW at TT, 29,577
synthesized cells. The mutant check passed with one survivor of all
classes listed (``rtl/port_decode.v`` line 461). Its bench figures follow
the top RTL: 7.146 IDs binned a cycle with random owners and 6.805 visited
with random banks, against 6.34 and 6.222 in run signoff-12.

The top's run ended after 2 h 53 min (10,247 s of checks):

::

  SIGNOFF PASS fxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  electrical   13 of 13 items passed, 2300 s
  PASS  clocks       16 of 16 items passed, 10246 s
  PASS  levels       1 of 1 items passed, 0 s

The levels check read the partition's run of this record, which says PASS
on the same GDS and RTL. The top's run started before the partition's had
ended; its checks that read the partition's run, power at 3,614 s (15:01)
and levels at the end, came after the partition's run had ended at 14:26.
Its figures written to ``runs/signoff.csv`` equal those of run signoff-14:
354.5 mW at TT with the partitions, 125,166 timed endpoints, 91,231
synthesized cells. The processes of the top's run held at most 56.8 GiB
(40.6 GiB resident and 16.2 GiB in swap, at 2,573 s), with up to 32.8 GiB
in swap, on the 48 GB swap file beside the machine's 47 GB.

Both levels therefore pass a whole run of the sign-off command on their
current layouts. The design is not signed off: four items of the project's
own checks stay in ``signoff/pending`` (the receive latency bound, flat
hold in shift mode on the top's outputs, the two channels of 120.32 um and
the xclk insertion of 711.7 ps against 650 ps).

2 The electrical check
======================

The slew ECO of run route-8 sized the drivers of two scan enable nets. The
electrical check passed 13 of 13 items at 2,300 s. Sign-off reads the
worst slew at 258.5 ps (``load_slew88847/A``) in both modes at SS, against
320 ps; in run signoff-14 it read 352.3 ps on ``net2369``. Sign-off's own
extraction holds 279.07 pF, as in run signoff-14.

3 Timing
========

The following table gives the worst slack of the top's sign-off timing
reports, in ps. They equal those of run signoff-14.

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

The static drop reads 1.86% on VDD and 1.73% on VSS, fed at the M9 pins.
The rtl check notes that 2 of its 91,327 compare points
(``u_alloc.ev_invalid_q[1]`` and ``[2]``) rest on 20,000 random cycles and
not on a full proof. The mutant check passed with two control survivors,
``rtl/fxu_regs.v`` line 288 and ``rtl/fxu_bin.v`` line 194. The drc check
ran its deck on 476 of the die's 2,376 windows.

4 CI trial ci-10
================

The CI entry point ran on a fresh clone of commit 1c53c23, with an empty
home folder and a build folder of its own, beside the top's run. It passed
(exit 0) in 97 minutes (14:26 to 16:04). The DEFs that it built from
committed files have the same SHA-256 as the layouts of run route-8 (top
``3142c36a...``, partition ``c8a41f7d...``), so the slew ECO repeats
exactly. The latency check found its known miss (conflict-free IDs at up
to 14 xclk edges against 12, within the 14 that ``signoff/pending`` lists),
and its bad case failed as it must.

5 Also run
==========

``make model`` (Debian's ``rumur`` installed for it) found no error in the
link model (8,441,234 states) or the visited model (1,391,832 states), and
the reference model's self-test passed 10,000 random batches.
