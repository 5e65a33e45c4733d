.. ----------------------------------------------------------------------------
.. signoff-7.rst  Top checks in groups on the layout of top-eco-2
.. ----------------------------------------------------------------------------

==========================================================
signoff-7: the top's checks in groups, layout of top-eco-2
==========================================================

This run gives the top's sign-off checks on its final layout, built by the
flow of run top-eco-2 (commit fddfd6b), with the sign-off command of
version 1.6d. A whole run of the top does not fit in the machine's 47 GB,
so the checks ran in groups with ``--only`` and ``--record``, beside each
other with their processes first in line for the memory limit. The
partition's whole run of run signoff-3 (SIGNOFF PASS) stands, because its
flow gives the same layout and views.

Two earlier layouts of the same work were checked in part. Run signoff-5
(commit 9ec8e59) failed hold at FF by 1.3 ps, and run signoff-6 (commit
e8bf571) by 1.4 ps, each on scan hops next to a branch that the port ECO
had moved (run top-eco-2). The clocks check of run signoff-6 ran to its
end. Its layout differs from the final one only by the six BUFx2 of the hold
ECO on data nets, so its clock figures stand for the final layout.

1 Checks
========

The following table gives each check of the top, the run that made it and
its verdict.

============  ===========  =========  ===================================================
Check         Run          Verdict    Items and remarks
============  ===========  =========  ===================================================
slack         signoff-7    PASS       36 of 36, 789 s
electrical    signoff-7    PASS       13 of 13
parasitics    signoff-7    PASS       3 of 3
corners       signoff-7    PASS       11 of 11
size          signoff-7    PASS       2 of 2
structure     signoff-7    PASS       7 of 7, 33 listed latches, 56 listed constant
                                      outputs
placement     signoff-7    PASS       4 of 4
crossings     signoff-7    PASS       10 of 10
grid          signoff-7    PASS       7 of 7
equiv         signoff-7    PASS       6 of 6, 536 s
clocks        signoff-6    PASS       16 of 16 on the layout before the hold ECO,
                                      8,055 s; the pending row of port skew was
                                      reported stale and is taken off
lvs           signoff-7    PASS       7 of 7, 594 s
drc           signoff-7    PASS       3 of 3, 9,670 s, on 476 of the die's 2,376
                                      windows; 267,111 markers in 15 rules that stock
                                      blocks break too are not judged
routing       signoff-7    PASS       6 of 6, 1,717 s
macros        ci-4         PASS       11 of 11, on the layout that CI built from the
                                      same commit
power         signoff-7    PASS       14 of 14, 1,586 s
sdc           signoff-7    not ended  with constrained and exceptions, still in
                                      the shift-mode audit when this record was
                                      written; all three passed on the layout of
                                      top-eco-1 (run signoff-4)
ir            signoff-7    FAIL       VDD 29.4% and VSS 38.8% against 2%, worst at
                                      cells in the south-west corner of the core
                                      (x 4 to 7 um, y 2.4 to 2.7 um); cause not yet
                                      found; 1.86% and 1.74% on the layout of
                                      top-route-3 (run signoff-2); pending
============  ===========  =========  ===================================================

The clocks check reads these port skews (the worst port register's distance
from the mean arrival of its clock's registers, against 5% of the period):

=====================  ==========  ==========  ==========  ==========
Clock and mode         SS          TT          FF          Limit
=====================  ==========  ==========  ==========  ==========
xclk, func             28.1 ps     23.7 ps     20.3 ps     32 ps
fclk, func             31.3 ps     31.5 ps     30.3 ps     41.7 ps
aclk, func             5.5 ps      4.9 ps      4.7 ps      500 ps
scan_clk, shift        30.8 ps     32.4 ps     31.9 ps     200 ps
=====================  ==========  ==========  ==========  ==========

Clock pin slew at TT is 38.3 ps at most, against 60 ps.

2 Timing
========

WNS at each corner, from the slack check's reports (TNS is 0 throughout):

=======  ===========  ===========  ===========  ===========
Mode     Setup SS     Setup FF     Hold SS      Hold FF
=======  ===========  ===========  ===========  ===========
func     +13.9 ps     +143.7 ps    +21.0 ps     +7.5 ps
shift    +71.8 ps     +340.9 ps    +21.0 ps     +7.5 ps
=======  ===========  ===========  ===========  ===========

3 Project checks
================

``make -f tools/checks.mk`` on the same layout:

====================================  ==================================================
Check                                 Result
====================================  ==================================================
Clock trees (both levels)             PASS; top xclk 81.5 ps skew, 640.1 ps insertion;
                                      fclk 71.2 and 399.0 ps; aclk 21.2 and 250.9 ps
Scheduled offsets, SS                 FAIL, 2 of 32 (``g_bank[1]`` -12.6 ps,
                                      ``g_bin[5].u_bank1`` -13.9 ps), pending
Scheduled offsets, FF                 PASS
Cell shares                           PASS; hold buffers 6.90%, SLVT 0%
Flat timing, func SS                  FAIL, -10.1 ps on ``scan_out[3]``, pending;
                                      hold +20.4 ps
Flat timing, func FF                  PASS, setup +142.5 ps, hold +7.6 ps
Flat timing, shift SS                 PASS, setup +48.3 ps, hold +20.4 ps
Flat timing, shift FF                 PASS, setup +310.4 ps, hold +1.9 ps
Scan exception proof                  PASS, 38 lines, 41 s
====================================  ==================================================

4 CI trial
==========

Run ci-4 ran ``.ci/run`` on a clean clone of commit fddfd6b, with an empty
home folder and ``THREADS=4``, beside the checks above. It passed in 75 min
16 s. It built both levels to GDS with the new ECO stages, passed the top's
grid, macros, routing and slack checks on that layout, proved both levels'
final netlists equal to the RTL (29 s at the top) and found both known
faults (157 s in the partition, 356 s at the top), and passed the top's
mutant check with survivors 91 and 99 as before.

5 Not run
=========

The gatesim, levels, goals and faults checks were not run on this layout,
nor the rtl check, which last passed on the layout of run
top-eco-1 before its ECO (run signoff-4). design, bench, coverage and
mutants read only the RTL and ran in the CI trial (run ci-4).
