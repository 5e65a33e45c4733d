.. ----------------------------------------------------------------------------
.. verif-1.rst  Coverage and mutant checks of both levels
.. ----------------------------------------------------------------------------

=============================================
verif-1: coverage and mutants, both levels
=============================================

The coverage and mutant checks of the sign-off command (version 1.6d) were
run on the RTL of commit 60acdb9, the last that changed ``rtl/``. Figures
move when the RTL changes, so they hold for that RTL alone. Each check ran
with ``--only`` from a copy of the checkout, the coverage checks with 2
threads and the mutant checks with 3. The top's coverage and both mutant
checks ran on a bench that differs from commit d770540 only by one printed
line and one comment.

1 Coverage
==========

Both levels meet the 90% bars with all twelve runs together and no
exclusion. The partition counts its modules once over the eight instances,
as the top's bench runs it in place. The following table gives the figures.

=========  ======================  ======================  ==========  ===============
Level      Lines                   Branches                Time        Bench
=========  ======================  ======================  ==========  ===============
fxu_port   100% (751 of 751)       99.65% (288 of 289)     560 s       before (757cd2a)
fxu_port   100% (751 of 751)       99.65% (288 of 289)     957 s       after (13a1aab)
fxu        100% (1,506 of 1,506)   99.83% (582 of 583)     872 s       after (d770540)
=========  ======================  ======================  ==========  ===============

The one branch that no run reaches at either level is the empty else of
``port_decode.v``, line 228, where the decoder skips the rest of a batch and
finds the next payload word not yet in its slots. Payload words arrive one
per cycle and the skip takes one per cycle, so only a bubble in the arrival
of words can open such a gap, such as the one that a pclk slower than xclk
leaves about once in 10,000 cycles. A batch with a fault in the
first of 13 payload words was added to ``test=malformed`` and did not reach
it either. No exclusion is written, since nothing shows that the branch
cannot be reached.

The coverage check now runs in CI at both levels. Its instrumented builds add
about 9 and 15 minutes to the function checks of CI on this machine.

2 Mutants of the partition
==========================

The five survivors of the partition's first mutant run (signoff-port-1) were
each worked through. The following table gives the answer to each.

===  ====================================================  ====================================================
No.  Mutant                                                Answer
===  ====================================================  ====================================================
4    ``stat_rx_batch`` resets to 1 (``fxu_port.v:321``)    ``test=apb`` reads the four counters of port 6
                                                           before and after ``prst6_n`` alone and expects them
                                                           unchanged. The strobe is high through the reset and
                                                           BATCHES_RECEIVED counts every cycle of it.
103  Receive FIFO ``full`` stuck at 0                      ``test=rxfull``: with every return stream held, the
     (``fxu_async_fifo.v:77``)                             peer of lane 3 spends its last credits on batches
                                                           sized to fit, then sends a batch with none.
                                                           RX_DISCARDS must rise by exactly its words.
31   Decoder's ``previous`` not reset                      Not observable at the top's pins. It changes only
     (``port_decode.v:461``)                               ``rx_id`` in cycles where ``rx_valid`` is low,
                                                           since the first group after a reset always starts a
                                                           batch and is coded against zero.
94   ``tx_valid`` term of ``stat_idle`` stuck at 1         Not observable at the top's pins. It shows the port
     (``fxu_port.v:328``)                                  idle for one more cycle while an ID moves from its
                                                           input register into the collector. STATUS.IDLE and
                                                           the end of a flush both need 16 quiet cycles in a
                                                           row, and such a hand-over gap lasts a few cycles.
106  Collector store of buffer 0, entry 7, written         Not observable at the top's pins. The entry is
     with ``tx_id[37:19]`` on every cycle                  rewritten only while it is unused, or after it was
     (``port_collect.v:102``)                              filled by the second ID of a beat while the top
                                                           holds ``tx_id`` still. The bin changes ``tx_id``
                                                           only with a new beat, and the collector takes no
                                                           beat into a full buffer.
===  ====================================================  ====================================================

Mutants 31, 94 and 106 differ from the RTL only at partition outputs that the
top never reads, or under inputs that the top never gives. They stay as
listed misses. Catching them would need a bench of the partition alone that
judges ``rx_id`` while ``rx_valid`` is low, which the interface leaves free,
or drives ``tx_id`` in ways the top does not, and it would add runs beyond
the twelve that the bench may have.

The mutant check of the partition was then run again on the new bench
(``signoff run signoff/fxu_port.toml --only mutants -j 3``). It passed in
931 s. Mutants 4 and 103 are now caught, by ``test=apb`` and ``test=rxfull``,
and the three that cannot be seen at the top's pins remain. The following
table gives the counts before and after.

==================================  ======================  ======================
Draw                                signoff-port-1          verif-1
==================================  ======================  ======================
All modules (bar 26 of 30)          28 of 30                29 of 30
Control logic (bar 14 of 20)        17 of 20                18 of 20
Survivors                           4, 31, 94, 103, 106     31, 94, 106
==================================  ======================  ======================

Two more mutants of the first draw were proved equivalent in both runs. The
counts include mutants that hang a run, 4 and 5 in signoff-port-1 and 1 and 2
in verif-1.

3 Mutants of the top
====================

The top's mutant check was run again with version 1.6d
(``signoff run signoff/fxu.toml --only mutants -j 3``). It stopped after
636 s in the same way as before, with the mutated netlist that the command
writes:

.. code-block:: text

   %Error-BLKANDNBLK: mutants/mutated.v:28181:13: Unsupported: Blocking and
   non-blocking assignments to potentially overlapping bits of same packed
   variable: 'dut._28022_'

Eight nets fail alike. ``_28022_`` is declared as an 8-bit register, assigned
bit by bit by gates (the popcount inputs of ``u_portN.u_pack.keep1``) and
also by a flop, so the netlist has two drivers on one net, which the RTL does
not have. The row in ``signoff/pending`` stays, with this version's result,
and the partition's mutant check stands in for the port RTL. The top's own
units (bins, arbiter, banks, registers) have no mutant check until the
command is fixed.

4 Bench
=======

All twelve runs pass in every build of this record. Their wall time together
was 28.8 s in the top's coverage build and 43.7 s in the partition's second
one, both instrumented for coverage, the second while the machine's load
average was about 9. The sign-off bench check of the top (``--only
design,bench``, 857 s with its build) passed 26 of 26 items, and its twelve
runs took 27.1 s together, under the 40 s bar. ``test=workload`` still prints
``binned_per_cycle`` and ``visited_per_cycle`` of 8.000. All twelve also pass
in the four-state simulator (the all-run four-state target of tools/sim.mk), in 14.7 s
together. In ``test=rxfull`` the peer of lane 3 needed no retry to reach zero
credits, and its batch of 3 words with no credit raised RX_DISCARDS by 3.

The plain build of ``make sim`` was not run to its end, because its compile
took over 15 minutes on the loaded machine. The sign-off bench check, which
builds with the same simulator, stands in for it.
