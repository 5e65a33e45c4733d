.. ----------------------------------------------------------------------------
.. signoff-port-1.rst  First sign-off run of the partition
.. ----------------------------------------------------------------------------

=======================================
signoff-port-1: partition sign-off run
=======================================

The sign-off command was run in full on the routed partition of run
port-route-1 (``signoff run signoff/fxu_port.toml -j 4``), from the RTL and
constraints of commit 60acdb9. The bench runs through the top, as
``fxu_tb.dut.u_port0`` to ``u_port7``.

The following table gives the checks that had finished when this record was
written.

=============  ==========  ==================================================
Check          Verdict     Items and remarks
=============  ==========  ==================================================
lock           PASS        2 of 2
design         PASS        14 of 14
bench          FAIL        16 of 19: the three failing items were pending rows
                           of bench runs that had passed since, which must go
placement      PASS        4 of 4
size           PASS        2 of 2
structure      FAIL        4 of 6: scan_out tied low and scan_in unread, since
                           the chains are not stitched yet
equiv          PASS        5 of 5
rtl            PASS        6 of 6 (2 of 23,904 points rest on random cycles)
lvs            PASS        7 of 7
routing        PASS        6 of 6
grid           PASS        7 of 7
crossings      FAIL        6 of 8: the entry for the link-up level still named
                           the state bits after the new pclk register
parasitics     PASS        3 of 3
electrical     PASS        13 of 13
slack          PASS        30 of 30, func and shift at SS, TT and FF
corners        PASS        11 of 11
clocks         PASS        13 of 13
constrained    PASS        19 of 19
exceptions     PASS        3 of 3
sdc            PASS        21 of 21
=============  ==========  ==================================================

The stale pending rows were removed and the crossing entry now names
``link_up_q``. The structure items stay open in signoff/pending until the
chains are stitched.

A separate run of the mutant check on the same commit passed (2 of 2, 722 s
with 8 cores) with five survivors, each in control logic that no run yet
tells apart: the reset value of the ``stat_rx_batch`` strobe, the reset of
the decoder's previous ID, the ``tx_valid`` term of ``stat_idle``, a stuck
``full`` of the receive FIFO, and a stuck slot match in the collector.
These need better tests, not design changes.
