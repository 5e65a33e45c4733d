.. ----------------------------------------------------------------------------
.. signoff-10.rst  Whole sign-off runs of both levels, with swap space
.. ----------------------------------------------------------------------------

=========================================================
signoff-10: whole sign-off runs of both levels, with swap
=========================================================

Both levels pass a whole run of the sign-off command (version 1.6d) on the
layouts that ``make`` builds: SIGNOFF PASS for ``fxu_port`` and for ``fxu``.
The layouts are those of run top-eco-4. They were built again by ``make``
at the start of this run from commit 777f666, and the CI trial ci-7 built
them a third time from a clean clone of commit 56af9b2 (section 5). Both
gave the top's final DEF of run signoff-9 byte for byte (SHA-256
``e8d070b9...``) and the partition's final DEF and timing views unchanged.
No layout input changed between those commits.

1 How the runs were made
========================

A whole run of the top had never finished on this machine, whose 47 GB of
memory it exceeds (runs signoff-8 and signoff-9). For this run a swap file
of 48 GB was made on the local disk outside the repository, by hand, and
switched on. The top ran with ``-j 6`` and ``--record`` into
``build/signoff/fxu``. The partition ran with ``-j 3`` into a folder of its
own at the same time, so that the top's power and levels checks read the
partition's earlier whole run (signoff-8) of the same layout, which this run
repeats. Other work shared the machine: layout trials of the partition and
the top on four threads each, and for the last 40 minutes the CI trial.
``scripts/memory_watch.py`` sampled the memory of every process of each run
every 15 s, and ``scripts/memory_summary.py`` gives the peak of each part.
Nothing was left out, split or weakened: each configuration ran whole, with
its own ``patience`` of 3 at the top.

2 Verdicts
==========

::

  SIGNOFF PASS fxu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 2 h 19 min (8,334 s) and the top's 3 h 9 min
(11,363 s, the routing check last). The following table gives each check of
the top with its items and the time since the start of the run at which it
ended.

============  =======  =====  ==========================================================
Check         Verdict  Ended  Items and remarks
                       (s)
============  =======  =====  ==========================================================
lock          PASS     0      2 of 2
design        PASS     44     14 of 14
size          PASS     43     2 of 2, 86,885 synthesized cells
structure     PASS     119    7 of 7
placement     PASS     761    4 of 4
crossings     PASS     1237   10 of 10
bench         PASS     4039   26 of 26
coverage      PASS     4153   lines 100%, branches 99.83%
grid          PASS     4250   7 of 7
lvs           PASS     4905   7 of 7
equiv         PASS     5044   6 of 6
power         PASS     5327   14 of 14, 354.52 mW at TT on the workload
corners       PASS     5445   11 of 11
parasitics    PASS     5441   3 of 3
slack         PASS     5449   36 of 36
electrical    PASS     5441   13 of 13
rtl           PASS     5484   7 of 7
gatesim       PASS     5595   24 of 24
macros        PASS     5845   11 of 11
ir            PASS     6160   1.85% on VDD, 1.72% on VSS
mutants       PASS     6956   30 of 30, control 18 of 20 (survivors 91 and 99)
drc           PASS     10004  0 violations on 476 of 2,376 windows
clocks        PASS     10252  16 of 16
sdc           PASS     10253  31 of 31
constrained   PASS     10252  19 of 19
exceptions    PASS     10251  3 of 3, 70 exceptions
routing       PASS     11363  6 of 6, no violation and no open net
levels        PASS     11363  1 of 1
goals         PASS     11363  3 of 3, die area 231,344 um2 against 231,400
============  =======  =====  ==========================================================

The mutant check notes that the survivors were not tried for equivalence,
because that proof had not ended within its time-out of 45 minutes while
the machine was swapping. The survivors are the same two as in runs
signoff-4 and signoff-9. The drc check judges 476 windows that the command
draws, and does not judge 267,112 markers in 15 rules that stock blocks
break too.

The partition's checks all pass as in run signoff-8: setup +0.9 ps at SS,
hold +6.0 ps at FF, IR drop 0.20%, 21.5 mW, mutants 29 of 30 and control 20
of 20 (survivor 31), coverage 100% and 99.65%, die area 8,397.6 um2 against
the goal of 8,400.

3 Memory
========

The following table gives the peak memory, resident and swapped, of the
parts of the top's run that took 2 GB or more. A part is the folder of the
tool's own run, and "command" is the sign-off command's own process.

==========================  ==========  ========
Part                        Peak (GiB)  At (s)
==========================  ==========  ========
Command's own process       52.2        4,689
rtl                         34.3        1,022
timing, sessions together   26.4        1,834
mutants                     19.8        1,999
routing                     9.9         11,039
activity                    4.6         2,721
ir                          4.6         6,100
coverage                    4.3         255
gatesim                     4.1         1,368
bench                       3.7         225
drc                         2.5         5,815
Whole run                   74.4        1,834
==========================  ==========  ========

The command's own process alone grows past the machine's 47 GB, so the top
cannot pass a whole run on this machine without swap, at any ``-j``. The
whole run peaked at 74.4 GiB at ``-j 6``, while the rtl proof and the
timing sessions ran together; swap in use peaked at about 32 GB, with the
partition's run (6.4 GiB at most in its own process) and the other work
beside it. The partition's run needs no swap.

4 Final timing and project checks
=================================

The final timing reports of both levels (``make timing-port timing-top``,
one mode and corner a session, section 3.5 of the tools notes) and the
project's checks were run on the layouts of the CI trial's clean build.
Every project check passes but the offsets of one SRAM, which stays open
in ``signoff/pending``. The following table gives the final timing reports
(figures in ps; sign-off's own figure in brackets where it differs).

=========  ======  ======  ==================  ================
Level      Mode    Corner  Setup WNS           Hold WNS
=========  ======  ======  ==================  ================
fxu        func    SS      +13.9               +20.3 (+21.0)
fxu        func    FF      +159.3 (+159.0)     +7.6 (+7.5)
fxu        shift   SS      +59.4 (+71.8)       +20.3 (+21.0)
fxu        shift   FF      +337.2 (+340.9)     +7.7 (+7.5)
fxu_port   func    SS      +0.4 (+0.9)         +25.4 (+24.9)
fxu_port   func    FF      +84.6 (+84.8)       +5.9 (+6.1)
fxu_port   shift   SS      +512.2 (+512.5)     +22.8 (+21.7)
fxu_port   shift   FF      +556.9              +6.5 (+6.0)
=========  ======  ======  ==================  ================

The reports take the same SDC and port reference as sign-off, and the
remaining differences come from the two extractions: the reports read the
flow's parasitics, sign-off extracts its own. The scan output that the
stock report read at -10.4 ps is no longer the top's worst path.

The following table gives the project checks (``make -k checks
check-floorplan``).

==================  =========================================================
Check               Result
==================  =========================================================
xcheck              passes: no control output unknown after reset, both levels
cells               SLVT 0% at both levels; hold buffers 0.89% and 6.91%
hold-buffers        584 buffers (46.48 um2) and 19,132 (1,571.37 um2), by
                    class as in run tables-1
clock               partition xclk 19.3 ps skew, 222.6 ps insertion, pclk
                    13.4 and 255.2 ps; top xclk 81.5 and 640.1 ps, fclk 71.2
                    and 399.0 ps, aclk 21.2 and 250.9 ps
offsets             fails at SS on ``g_bin[5].u_bank1`` (-13.9 ps against
                    -30 ps, open); passes at FF
offset-table        the same single failure, 32 rows
flat                passes at SS and FF in both modes: setup +10.5, +142.5,
                    +48.4, +310.4 ps; hold +20.4, +7.6, +20.4, +2.3 ps
scan                4 chains of 7,928 flops and 16 chains of 90,299 flops
                    shift through, and every bad chain of the tests fails
scan-paths          38 exceptions proved, every bad case fails
floorplan           passes at both levels but the two 120.32 um channels at
                    the top (open)
==================  =========================================================

``make handoff HANDOFF_RUN=signoff-10`` then wrote the hand-off folder from
the same build: 29 files, 1,188,065,892 bytes, every SPEF annotated and
every view's pins equal to the layout's, with the top's LEF open over the
24 M7 bands.

5 CI trial ci-7
===============

Run ci-7 ran ``.ci/run`` on a clean clone of commit 56af9b2 with an empty
home folder and ``THREADS=4``, under the new schedule in which each check
starts as soon as its inputs exist. It shared the machine with the last
40 minutes of the top's sign-off run and with the final timing reports.
It passed in 82.3 minutes (4,938 s, exit 0). The following table gives
when each part started and ended, in minutes from the start.

==================  ======  ======
Part                Start   End
==================  ======  ======
ci-function         0.0     82.3
ci-early-port       0.7     2.2
ci-layout-port      3.0     13.7
ci-early-top        5.5     11.7
ci-floorplan        11.7    12.0
ci-layout-top       30.8    67.0
==================  ======  ======

Both flows reached GDS in about 31 minutes, and the layout checks and
proofs ended at 67 minutes. The function checks of the two levels, which
run one after the other, are now the longest part: the partition's took
about 36 minutes, its mutants 2,156 s, and the top's the rest. Running the
two levels' function checks side by side would bring CI to about 67
minutes; it was not tried, because the top's mutant proofs took 20 GB in
the sign-off run.
