.. ----------------------------------------------------------------------------
.. signoff-9.rst  Top checks in groups on the layout of top-eco-4
.. ----------------------------------------------------------------------------

==========================================================
signoff-9: the top's checks in groups, layout of top-eco-4
==========================================================

This run gives the top's sign-off checks on its final layout, built by the
flow of run top-eco-4 (commit 0789ec7), with the sign-off command of
version 1.6d. A whole run of the top does not fit in the machine's 47 GB,
so the checks ran in nine groups with ``--only`` and ``--record``, beside
each other, with their processes first in line for the memory limit. Every
check of the top ran on the same layout. The partition is unchanged since
run signoff-8, whose whole run of the partition (SIGNOFF PASS) the top's
levels and power checks read.

1 Checks of the top
===================

The following table gives each check of the top, its group and its
verdict. Times are those of the checks within their group.

============  ========  =========  ===================================================
Check         Group     Verdict    Items and remarks
============  ========  =========  ===================================================
lock          m         PASS       2 of 2
design        m         PASS       14 of 14
bench         m         PASS       26 of 26, the twelve runs of the top's bench
coverage      m         PASS       3 of 3, lines 100% (1,520 of 1,520), branches
                                   99.83% (588 of 589)
gatesim       m         PASS       24 of 24, 3,656 s
goals         m         PASS       2 of 2, 8 IDs binned and 8 visited bits set per
                                   cycle
macros        m         PASS       11 of 11
size          t         PASS       2 of 2, 86,885 synthesized cells
equiv         t         PASS       6 of 6, 610 s; 27,126 of 27,126 registers' next
                                   states and 843 of 843 outputs proved
structure     t         PASS       7 of 7
crossings     t         PASS       10 of 10
placement     t         PASS       4 of 4
grid          t         PASS       7 of 7
corners       t         PASS       11 of 11
parasitics    t         PASS       3 of 3
slack         t         PASS       36 of 36, 978 s
electrical    t         PASS       13 of 13
routing       l         PASS       6 of 6, 0 violations, 0 opens of 157,883
                                   signal nets
lvs           l         PASS       7 of 7, 636 s
power         p2        PASS       14 of 14, 354.52 mW at TT on the workload, each
                                   partition copy counted with its own run's power
ir            p2        PASS       2 of 2, 1.85% on VDD and 1.72% on VSS (at most
                                   2%)
drc           drc       PASS       3 of 3, 5,724 s, on 476 of the die's 2,376
                                   windows; 267,112 markers in 15 rules that stock
                                   blocks break too are not judged
clocks        clocks    PASS       16 of 16, 9,055 s
sdc           s         PASS       31 of 31
constrained   s         PASS       19 of 19, 119,342 timed endpoints
exceptions    s         PASS       3 of 3, 70 exceptions, each with a reason and
                                   a real path, 9,141 s
rtl           r         PASS       7 of 7, 1,574 s; 27,124 of 27,126 registers'
                                   next states proved, the other 2 without a
                                   difference in 64 random runs of 20,000 cycles
levels        v         PASS       1 of 1, the partition's whole run says PASS
mutants       v         PASS       30 of 30 and 18 of 20 caught, 2,219 s
antenna,      m         N/A        the kit has no antenna rules; no [frozen],
frozen,                            [[rebuilt]] or [[fault]] entry
rebuilt,
faults
============  ========  =========  ===================================================

Group v ran twice. In its first run the mutants check passed with the same
counts, but noted that the survivors were not tried for equivalence,
because the synthesis it runs for that was killed for memory (exit -9)
beside the other groups. The table gives the second run, made with less
beside it, in which both survivors were tried.

The static drop is the same as in run signoff-8:

::

  drop/VDD  1.8506 % (at most 2), 13 mV at u_port0 (183.252, 290.122)
  drop/VSS  1.7237 % (at most 2), 12.1 mV at u_port1 (335.124, 290.108)

The clocks check reads these port skews, as in run signoff-8 within 0.1 ps:

=====================  ==========  ==========  ==========  ==========
Clock and mode         SS          TT          FF          Limit
=====================  ==========  ==========  ==========  ==========
xclk, func             28.1 ps     23.7 ps     20.3 ps     32 ps
fclk, func             31.3 ps     31.5 ps     30.3 ps     41.7 ps
aclk, func             5.5 ps      4.9 ps      4.7 ps      500 ps
scan_clk, shift        30.9 ps     32.5 ps     31.9 ps     200 ps
=====================  ==========  ==========  ==========  ==========

2 Timing
========

WNS at each corner, from the slack check (TNS is 0 throughout):

=======  ===========  ===========  ===========  ===========
Mode     Setup SS     Setup FF     Hold SS      Hold FF
=======  ===========  ===========  ===========  ===========
func     +13.9 ps     +159.0 ps    +21.0 ps     +7.5 ps
shift    +71.8 ps     +340.9 ps    +21.0 ps     +7.5 ps
=======  ===========  ===========  ===========  ===========

The functional setup at FF was that of ``scan_out[3]`` (+143.7 ps) in run
signoff-8; that output now reads +77.3 ps at SS, and the worst functional
path at FF is the output ``scan_out[1]`` at +159.0 ps.

3 Project checks
================

``make -f tools/checks.mk`` on the same layout (run top-eco-4):

====================================  ==================================================
Check                                 Result
====================================  ==================================================
Clock trees (both levels)             PASS
Scheduled offsets, SS                 FAIL, 1 of 32 (``g_bin[5].u_bank1`` -13.9 ps),
                                      pending
Scheduled offsets, FF                 PASS
Cell shares                           PASS
Flat timing, all four mode and        PASS; func SS setup +10.5 ps, shift FF hold
corner pairs                          +2.3 ps
Scan shift simulation, top            PASS, 16 chains, 90,299 flops
====================================  ==================================================

4 CI trial
==========

Run ci-6 ran ``.ci/run`` on a clean clone of commit efbfcb7, with an empty
home folder and ``THREADS=4``, with nothing else running on the machine.
It passed in one run in 74.8 minutes (exit 0). Its final DEF of the top
equals the one checked above byte for byte, and its two ECO scripts gave
the same figures (``scan_out[3]`` -31.51 > +8.37 ps; ``g_bank[1]`` -12.6 >
-32.0 ps). The top's slack (36 of 36) and routing (6 of 6) checks passed,
both levels' routed netlists were proved equal to the RTL (partition 8 s,
top 33 s), both known faults were found, and the function checks of both
levels passed, the top's mutants included. The lock check reads N/A in a
clone away from the project's own checkout, which has no copy of the
targets beside it.
