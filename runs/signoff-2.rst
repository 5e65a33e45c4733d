.. ----------------------------------------------------------------------------
.. signoff-2.rst  Sign-off runs of both levels after the full pass
.. ----------------------------------------------------------------------------

===============================================
signoff-2: sign-off of both levels, full pass
===============================================

The sign-off command (version 1.6d) was run on the layouts of run
top-route-3, from the frozen RTL of commit a712b2a, in a checkout beside the
project's own. There the lock check has no copy of the targets to compare
with and reads N/A; CI compares them. The partition had one whole run
(``signoff run signoff/fxu_port.toml -j 3 --record``). The top's whole run
(``-j 5``) was stopped by the machine: the command's own process grew to
22 GB at the top's layout checks while CI ran beside it, and was killed for
memory, as was a second attempt at ``-j 2``. The top's checks were then run
in groups, each named below, and the DRC deck, whose 476 windows take about
70 s each at the top, was not run on the top in this pass.

1 Partition fxu_port
====================

The following table gives the whole run of the partition. The only open
check is slack, with two scan-input hold misses of 2.9 ps at FF that
signoff/pending lists.

=============  ==========  ===================================================
Check          Verdict     Items and remarks
=============  ==========  ===================================================
placement      PASS        4 of 4
size           PASS        2 of 2, 29,377 of the 66,000 cells planned
structure      PASS        7 of 7, the 6 lockup latches listed
design         PASS        14 of 14
equiv          PASS        5 of 5, with scan_en at 0 and scan_out not compared
lvs            PASS        7 of 7, metal and vias traced to the cells' pins
crossings      PASS        8 of 8
grid           PASS        7 of 7
routing        PASS        6 of 6
rtl            PASS        6 of 6; 2 of 23,904 points rest on 20,000 random
                           cycles (``u_pack.length_sum2[1]`` and ``[2]``)
power          PASS        4 of 4
electrical     PASS        13 of 13
parasitics     PASS        3 of 3
corners        PASS        11 of 11
slack          OPEN        28 of 30: hold -2.9 ps at FF in func mode and
                           -2.4 ps in shift mode, ``scan_in[3]`` to
                           ``u_decode.slot_data[3][6]`` (SI), 2 endpoints
bench          PASS        16 of 16, through the top's bench
ir             PASS        2 of 2
coverage       PASS        3 of 3, lines 100%, branches 99.65%
constrained    PASS        19 of 19
clocks         PASS        13 of 13
sdc            PASS        21 of 21
exceptions     PASS        3 of 3
drc            PASS        3 of 3, on 36 of the die's 90 windows; 21,100
                           markers in 7 rules that stock blocks break too
gatesim        PASS        24 of 24
mutants        PASS        2 of 2; survivors 31 (``u_decode.previous``
                           reset), 94 (``tx_valid`` term of ``stat_idle``)
                           and 106 (collector store of buffer 0, entry 7)
=============  ==========  ===================================================

Run verif-2 answered survivors 94 and 106 with a bench of the partition
alone, which catches both, and left 31 as a survivor that no test can catch.

The run ended ``SIGNOFF OPEN fxu_port (not signed off): 24 passed; open:
slack`` after 6,407 s, and recorded its figures in runs/signoff.csv:

::

  figures: synth_cells=29383 die_area_um2=8397.6 core_area_um2=8181.6
  cell_area_um2=5250.2 wire_length_um=1.4114e+05 power_mw=21.523
  period_ns=0.64 setup_slack_ns=0.000872 hold_slack_ns=-0.002869
  timed_endpoints=31922 exceptions=35 excepted_endpoints=246

2 Top fxu
=========

The following table gives each check of the top with the run that made it:
ci-2 for the function checks and the layout checks of CI, the early check on
the placed layout in ci-2, and the groups run here.

=============  ==========  ===================================================
Check          Verdict     Items, remarks and run
=============  ==========  ===================================================
design         PASS        14 of 14 (ci-2)
bench          PASS        26 of 26 (ci-2)
coverage       PASS        lines 100% (1,520), branches 99.83% (588 of 589)
                           (ci-2)
mutants        OPEN        'tool:' row: the mutated netlist does not build
                           (ci-2)
size           PASS        2 of 2 (whole run, before it stopped)
structure      PASS        7 of 7, 33 lockup latches and the 56 constant
                           bank bits of ``ret_id`` listed (whole run)
placement      PASS        4 of 4 (group)
crossings      PASS        10 of 10 (group)
macros         PASS        11 of 11 (ci-2)
grid           PASS        7 of 7 (ci-2)
routing        PASS        6 of 6 (ci-2)
slack          OPEN        36 of 38: setup -47.3 ps at SS on 410 endpoints
                           (-3.50 ns) and the PHY output budget -44.1 ps on
                           261; hold met at every corner in both modes,
                           +6.6 ps at worst (ci-2)
power          PASS        14 of 14, each partition counted with the 21.52
                           mW of its own run (group)
ir             PASS        2 of 2, 1.86% VDD and 1.74% VSS over the 36 M9
                           pin shapes of each net (group)
electrical     FAIL        12 of 13: port_buffers, 3 of the 368 src_id inputs
                           (130, 143, 266) meet logic with no port buffer
                           (group, listed)
parasitics     PASS        3 of 3 (group)
corners        PASS        11 of 11 (group)
equiv          FAIL        5 of 6: macros, the partitions' scan inputs 0 and
                           2 (16 of 5,264 macro inputs) differ from the
                           synthesized netlist, since the stitched chains
                           drive them; listed as a 'tool:' row (group)
constrained,   PASS        on the placed layout, early check (ci-2)
sdc,
exceptions
drc            not run     476 windows at about 70 s each
lvs            not run     the command's process outgrew the machine's
                           memory beside the other runs
rtl            not run     its proof took 17 to 20 GB beside the other runs
clocks         not run     took over 90 minutes on run top-route-2
gatesim        not run     not reached in the time of this pass
=============  ==========  ===================================================

The group of electrical, ir, power, parasitics, corners, equiv and
exceptions ran for 72 minutes with two threads; its exceptions audit on the
routed top had not ended then and was stopped, so that group recorded no
figures. The top is not signed off. Its timing at SS and its open rows are the
misses that CI holds it to.
