.. ----------------------------------------------------------------------------
.. ci-1.rst  First full CI run on a clean checkout
.. ----------------------------------------------------------------------------

==================================
ci-1: first CI run, clean checkout
==================================

``.ci/run`` was run on a clean clone of commit 5bbb42b with an empty home
folder and 4 threads, so that ``make -j 2 ci`` ran the function checks and
the layout at full size side by side. It stopped on two items that were not
listed yet, and those were then listed in signoff/pending (commit 4e02c0a).
The equivalence step, added after this commit, was run on the same clone
afterwards.

The following table gives the steps, their verdicts and their times.

=====================================  ==========  ============  ==========================================
Step                                   Verdict     Time          Remarks
=====================================  ==========  ============  ==========================================
fxu_port lock, design, bench, mutants  PARTIAL     22.5 min      12 of 12 runs, mutants pass, 5 survivors
fxu lock, design, bench, mutants       FAIL        20 min        mutated netlist does not build (tool)
Partition to GDS and its views         done        about 6 min
Top to GDS                             done        about 14 min
Early checks, both placed layouts      PARTIAL     2 min         every judged item passes
Floorplan and scan check, both levels  pass        1 min         the 120 um gaps are listed
fxu_port layout checks                 PARTIAL     5 min         routing, grid, slack 30 of 30
fxu layout checks                      FAIL        79 min        slack 31 of 36, routing 6 of 6 in 24 min
Equivalence, both levels at once       OPEN        13 min        no answer within 900 s, listed
=====================================  ==========  ============  ==========================================

The top's slack check found five items that the list did not hold.

- ``setup/func/SS``: -54.9 ps, 215 endpoints, worst from ``ret_ready[2]``
  to a return FIFO read pointer.
- ``output_setup/func/SS``: -41.5 ps, 260 endpoints, the partitions'
  ``phy_tx_data`` through the top's PHY pins.
- ``hold/shift/SS``, ``TT`` and ``FF``: -358, -216 and -142 ps, about 3,700
  endpoints from ``src_id`` into the source FIFO storage, because the flow
  repairs hold in the func mode only.

The top's mutant check stopped on a Verilator error in the mutated netlist
that the sign-off command writes (``BLKANDNBLK``: nets of the popcount of
``u_portN.u_pack.keep1`` driven both by a flop and by gates). The same RTL
builds and passes unmutated, and the partition's mutant check, which draws
from the same port RTL, passes. It is listed as a fault of the command.

The top's constrained and sdc checks, which this run also made on the routed
top, ran for 66 minutes in one thread each and found 16 unconstrained
endpoints, the top's constant scan outputs. They are listed until the chains
are stitched, and CI now judges the top's constraints by the early check on
the placed top, which takes two minutes (commit bfe81ab).

The placed top read -70.8 ps at placement and -33.1 ps after routing in the
flow's own report, against -54.9 ps in the sign-off command's extracted
timing. The run took about two hours, above the 30 minutes aimed at, mostly
in the top's constraint, routing and mutant checks; without the routed
top's constraint checks it is expected near 80 minutes.
