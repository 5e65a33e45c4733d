.. ----------------------------------------------------------------------------
.. signoff-4.rst  Top checks in groups on the final layout
.. ----------------------------------------------------------------------------

======================================================
signoff-4: the top's checks in groups, final layout
======================================================

The partition's whole sign-off run of run signoff-3 (SIGNOFF PASS) stands,
because the partition's flow did not change: it was built again twice
here and its netlist, DEF and timing views came out the same byte for byte.
This run gives the top's checks on its final layout, the flow of run
top-eco-1, in which the shift ECO stage repaired the one scan hop that
missed. A whole run of the top does not fit in the machine's 47 GB (run
signoff-3), so the checks ran in groups with ``--only``, with the sign-off
command of version 1.6d, in checkouts beside the project's own, where the
lock check has no copy of the targets and reads N/A (CI compares them).

The layout before the shift ECO (the flow of commit a626caf) differs from
the final one in 37 cells on one scan hop (31 buffers removed, 6 added) and
in their wires. Checks that ran on it are marked so below.

1 Checks
========

The following table gives each check of the top, the layout that it read
and its verdict.

============  ===========  =========  ===================================================
Check         Layout       Verdict    Items and remarks
============  ===========  =========  ===================================================
slack         final        PASS       all 36 items; the only message asked for the
                                      shift setup row to be taken off the pending list
                                      (run top-eco-1)
electrical    final        PASS       13 of 13 (run top-eco-1)
routing       final        PASS       6 of 6, 1,128 s
equiv         final        PASS       6 of 6, 362 s
structure     final        PASS       7 of 7, 33 listed latches, 56 listed constant
                                      outputs
crossings     final        PASS       10 of 10
size          final        PASS       2 of 2, 86,885 synthesized cells
frozen        final        N/A        the configuration freezes nothing
lvs           final        PASS       7 of 7, 746 s
drc           final        PASS       3 of 3, 5,151 s, on 476 of the die's 2,376
                                      windows; 266,986 markers in 15 rules that stock
                                      blocks break too are not judged
clocks        final        FAIL       13 of 16, 7,629 s; port skew of fclk at SS
                                      (49.7 ps, 48 of 3,562 over 41.7 ps) and TT
                                      (42.7 ps, 15 over), and of scan_clk in shift
                                      mode at SS (303.6 ps, 3,643 of 3,659 over 200 ps)
sdc           final        PASS       31 of 31
constrained   final        PASS       19 of 19
exceptions    final        PASS       3 of 3; 16 multicycle or false paths inside one
                                      clock need the project's proof or assertion
macros        final        PASS       11 of 11 (run ci-3)
grid          final        PASS       7 of 7 (run ci-3)
rtl           before ECO   PASS       7 of 7, 1,569 s; 2 of 87,047 compare points rest
                                      on 20,000 random cycles
                                      (``u_alloc.ev_invalid_q[1]``, ``[2]``)
placement     before ECO   PASS       4 of 4
parasitics    before ECO   PASS       3 of 3
corners       before ECO   PASS       11 of 11
antenna       before ECO   N/A        the kit has no antenna rules
design        RTL          PASS       14 of 14 (run ci-3)
bench         RTL          PASS       26 of 26, the twelve runs of the top's bench
                                      with the checks of run verif-3 (run ci-3)
coverage      RTL          PASS       3 of 3, lines 100%, branches 99.83% (run ci-3)
mutants       RTL          PASS       30 of 30 and 18 of 20 caught, survivors 91
                                      and 99 (run ci-3)
gatesim       none         not run
power         none         not run    not on the final layout
ir            none         not run    not on the final layout; 1.86% VDD, 1.74% VSS
                                      on the layout of top-route-3 (signoff-2)
============  ===========  =========  ===================================================

The rtl check, which could not run in run signoff-3 (its process reached
30 GB before the proof started), passed here with the machine otherwise
almost idle. Its peak was 30.6 GB. A first attempt at drc, clocks, sdc,
constrained and exceptions on the layout before the ECO was stopped by the
machine's memory limit, beside other runs, and all five were run again on
the final layout. The clock check fails on port skew. The port registers of
fclk at the west end are timed against their mean arrival, and the worst
(``g_ingress[7].u_ingress.u_fifo.storage[4].entry_q[25]``) arrives 49.7 ps
late at SS. In shift mode scan_clk reaches the west-end fclk and aclk roots
about 0.5 ns after the xclk root (run top-eco-1), so the port registers
spread by 303.6 ps. Both stand open in ``signoff/pending``. The exceptions
check names 16 multicycle or false paths inside one clock that need a proof
or an assertion of the project's, among them the functional scan input
paths, and those are not yet given.

Run ci-3 is the trial of ``.ci/run`` on a clean clone of commit 2339770 (the
later commits change documents only),
with an empty home folder and ``THREADS=4``. It passed in 67 min 12 s, and
its figures above are those of the top's checks that CI makes. It also
proved both levels equal to the RTL (24 s at the top) and found both known
faults (107 s in the partition, 284 s at the top). The top's mutant check
confirms the two survivors that run verif-3 answered from the top's bench:
mutant 7 is caught by the check of partial CREDIT timing, and mutant 106 by
the flush of an empty unit. The proof that the sign-off command tries on
the survivors was stopped by the machine's memory limit, beside other runs
(its synthesis process ended with signal 9), so 91 and 99 stand as
survivors without its proof. Run verif-3 gives the reasons that no test
catches them.

2 Project checks
================

The project's checks were run on the final layout (``make check-flat
check-scan``) and on the layout before the ECO (``check-xcheck``). Flat
timing now applies each partition copy's own crossing and lockup
exceptions (the exceptions section of the partition's functional
constraints, below each copy). Without them the functional mode read
-317.8 ps of setup and -365.5 ps of hold at SS, all on crossings and scan
hops inside the partitions, timed between xclk and pclkN as if they were
synchronous. The following table gives the figures.

======================  ==========  ==========  =========================================
Flat timing             Setup (ps)  Hold (ps)   Remarks
======================  ==========  ==========  =========================================
func, SS                -10.2       +20.4       ``scan_out[3]`` only (TNS -10.2 ps), open
func, FF                +122.4      +5.0
shift, SS               +48.3       +14.0       -178.8 ps before the shift ECO
shift, FF               +310.4      +4.7
======================  ==========  ==========  =========================================

Sign-off passes ``scan_out[3]``, since it times the partitions by their
views. Flat timing reads the partition's netlist and parasitics, so its
figure is the one that stands open in ``signoff/pending``.

The shift simulation passed every chain: 4 of 4 in the partition (1,982
flops each) and 16 of 16 at the top (90,299 flops, the longest 5,644), and
its broken and miscounted cases failed as they must. The four-state
simulation found no unknown control output (``xcheck_fxu_control_unknown``
0). The clock tree, offset and cell checks were not run again here. Their
figures from run signoff-3 stand for the final layout, since the ECO
changed no clock cell and no hold buffer.

3 Not run
=========

gatesim, power and ir were not run on the final layout. The levels, goals,
faults, rebuilt and record checks were not run either, and runs/signoff.csv
keeps the top's rows of run signoff-2.
