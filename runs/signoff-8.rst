.. ----------------------------------------------------------------------------
.. signoff-8.rst  Top checks in groups on the layout of top-eco-3
.. ----------------------------------------------------------------------------

==========================================================
signoff-8: the top's checks in groups, layout of top-eco-3
==========================================================

This run gives the top's sign-off checks on its final layout, built by the
flow of run top-eco-3 (commit 83306fc; commit f913096 adds only the top's
views), with the sign-off command of version 1.6d. A whole run of the top does not fit in the machine's 47 GB,
so the checks ran in eight groups with ``--only`` and ``--record``, beside
each other, with their processes first in line for the memory limit. Every
check of the top ran on the same layout. The partition's whole run was made
again on its current layout, which the top's levels check reads.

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
coverage      m         PASS       3 of 3, lines 100%, branches 99.83%
gatesim       m         PASS       24 of 24, synthesized and final netlists, from
                                   three random starts and from all ones
goals         m         PASS       2 of 2, 8 IDs binned and 8 visited bits set per
                                   cycle
macros        m         PASS       11 of 11, 4,079 s
size          t         PASS       2 of 2, 86,885 synthesized cells
equiv         t         PASS       6 of 6, 646 s
structure     t         PASS       7 of 7
crossings     t         PASS       10 of 10
placement     t         PASS       4 of 4
grid          t         PASS       7 of 7
corners       t         PASS       11 of 11
parasitics    t         PASS       3 of 3
slack         t         PASS       36 of 36, 1,306 s
electrical    t         PASS       13 of 13
routing       l         PASS       6 of 6, 0 violations, 0 opens of 157,888
                                   signal nets
lvs           l         PASS       7 of 7, 583 s
power         p2        PASS       14 of 14, 354.52 mW at TT on the workload, each
                                   partition copy counted with its own run's power
ir            p2        PASS       2 of 2, 1.85% on VDD and 1.72% on VSS (at most
                                   2%)
drc           drc       PASS       3 of 3, 4,924 s, on 476 of the die's 2,376
                                   windows; 267,111 markers in 15 rules that stock
                                   blocks break too are not judged
clocks        clocks    PASS       16 of 16, 7,963 s
sdc           s         PASS       31 of 31
constrained   s         PASS       19 of 19
exceptions    s         PASS       3 of 3, 70 exceptions, each with a reason and
                                   a real path, 8,273 s
rtl           r         PASS       7 of 7, 1,602 s; 27,124 of 27,126 registers'
                                   next states proved, the other 2 without a
                                   difference in 64 random runs of 20,000 cycles
levels        v         PASS       1 of 1, the partition's whole run says PASS
mutants       v         PASS       30 of 30 and 18 of 20 caught, 1,671 s
antenna,      m         N/A        the kit has no antenna rules; no [frozen],
frozen,                            [[rebuilt]] or [[fault]] entry
rebuilt,
faults
============  ========  =========  ===================================================

Group p ran power and ir before the partition's whole run had ended.
Without that run, sign-off counted the top's own power alone (182.34 mW,
as in run signoff-7), and read 1.14% on VDD and 1.42% on VSS. Its ir check
also failed one item, because the pending row of the drop no longer
covered a failure, and the row is removed. Group p2 ran both again once the
partition's run stood, and counted each partition copy with its power:

::

  drop/VDD  1.8506 % (at most 2), 13 mV at u_port0 (183.252, 290.122)
  drop/VSS  1.7237 % (at most 2), 12.1 mV at u_port1 (335.124, 290.108)
  note: static, with ideal supplies: VDD over its 36 pin shapes on M9; VSS over its 36 pin shapes on M9

The drop is fed at the block's M9 pins over the whole length of each strap,
as sign-off does by default, because the block defines no bump or pad
positions.

The clocks check reads these port skews, the same as on the layout of run
top-eco-2 (run signoff-6):

=====================  ==========  ==========  ==========  ==========
Clock and mode         SS          TT          FF          Limit
=====================  ==========  ==========  ==========  ==========
xclk, func             28.1 ps     23.7 ps     20.3 ps     32 ps
fclk, func             31.3 ps     31.5 ps     30.3 ps     41.7 ps
aclk, func             5.5 ps      4.9 ps      4.7 ps      500 ps
scan_clk, shift        30.8 ps     32.4 ps     31.9 ps     200 ps
=====================  ==========  ==========  ==========  ==========

2 Timing
========

WNS at each corner, from the slack check (TNS is 0 throughout):

=======  ===========  ===========  ===========  ===========
Mode     Setup SS     Setup FF     Hold SS      Hold FF
=======  ===========  ===========  ===========  ===========
func     +13.9 ps     +143.7 ps    +21.0 ps     +7.5 ps
shift    +71.8 ps     +340.9 ps    +21.0 ps     +7.5 ps
=======  ===========  ===========  ===========  ===========

The functional setup at FF is that of the output ``scan_out[3]``; the
worst register path at FF has +202.8 ps.

3 Partition
===========

The partition's whole run (``signoff run signoff/fxu_port.toml -j 3
--record``) on its current layout, built by the same flow, ended after
6,746 s with the verdict below. Its figures equal those of run signoff-3:
setup +0.9 ps at SS, hold +6.0 ps at FF, 21.52 mW, 0.20% static drop, and
29 of 30 and 20 of 20 mutants caught.

::

  SIGNOFF PASS fxu_port: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

4 Project checks
================

``make -f tools/checks.mk`` on the same layout gives the figures of run
signoff-7, because the new via arrays carry no signal:

====================================  ==================================================
Check                                 Result
====================================  ==================================================
Clock trees (both levels)             PASS
Scheduled offsets, SS                 FAIL, 2 of 32 (``g_bank[1]`` -12.6 ps,
                                      ``g_bin[5].u_bank1`` -13.9 ps), pending
Scheduled offsets, FF                 PASS
Cell shares                           PASS
Flat timing, func SS                  FAIL, -10.1 ps on ``scan_out[3]``, pending
Flat timing, func FF, shift SS and    PASS
FF
====================================  ==================================================

5 CI trial
==========

Run ci-5 ran ``.ci/run`` on a clean clone of commit f913096, with an
empty home folder and ``THREADS=4``, beside the sign-off groups above. It
passed every step but one: the top's slack check in CI's layout checks
ended with a process killed for memory (exit -9), because the groups above
held up to 37 GB at the time. The failed command and the equivalence step
after it were run again in the same clone: slack passed (36 of 36), and the
routing check, which had passed in the first attempt, was killed for
memory in the second and passed in a third (6 of 6). Both levels' netlists
were proved equal to the RTL and both known faults were found. So every
step of CI passed on that commit, but not in one run. The function checks
of both levels passed, the top's mutants 30 of 30 and 18 of 20.
