.. ----------------------------------------------------------------------------
.. verif-2.rst  Partition mutant survivors and the top's mutant check
.. ----------------------------------------------------------------------------

====================================================
verif-2: partition mutant survivors, top mutants
====================================================

The mutant check of ``fxu_port`` in run signoff-2 left three survivors, 31, 94
and 106, all on the RTL of commit a712b2a, which did not change here. Each was
answered from the interface document and the specification, with the bench
alone. The top's mutant check was run again with the sign-off command of
version 1.6d, and the cause of its failure was traced to the RTL.

1 Survivors of the partition
============================

The top's bench cannot reach any of the three. It sees the partition only
through the top's pins, and the top drives the partition in a narrower way
than its interface allows. A bench of the partition alone,
``tb/fxu_port_tb.sv``, was therefore written. It drives ``fxu_port`` against
the link partner model of the top's bench, first with lone beats into an idle
port, then with beats at full rate while the peer stops and restarts its
credit return 16 times. Slots that carry no ID get random values, because the
interface leaves them free. It checks that every ID reaches the peer in a
canonical batch, that ``stat_idle`` is low two cycles after every beat at the
pins, and that ``rx_valid`` stays low. The following table gives the answer to
each survivor.

===  ==================================================  ======================================================
No.  Mutant                                              Answer
===  ==================================================  ======================================================
31   Decoder's ``previous`` not reset                    No test can catch it. The framing restarts in HUNT
     (``port_decode.v:461``)                             and the receive FIFO is cleared on either reset, so
                                                         the first group after a reset starts a batch and is
                                                         coded against zero. Only ``rx_id`` changes, in cycles
                                                         where ``rx_valid`` is 0000, which the interface
                                                         document, section 2.1, leaves free. It stays a
                                                         survivor.
94   ``tx_valid`` term of ``stat_idle`` stuck at 1       Caught by the partition bench. Every port is
     (``fxu_port.v:328``)                                registered with one flop at the pin (interface
                                                         document, section 2), so a beat at the pins in cycle
                                                         t is held from t+1 and ``stat_idle`` must be low in
                                                         t+2. The mutant leaves it high there when the port
                                                         was idle.
106  Collector store of buffer 0, entry 7, written       Caught by the partition bench. A buffer that is full
     with ``tx_id[37:19]`` in every cycle                while the next one waits to be sent has its last
     (``port_collect.v:102``)                            entry overwritten with the second slot, which holds a
                                                         random value in a one-ID beat or an idle cycle.
===  ==================================================  ======================================================

At the top neither 94 nor 106 shows. ``STATUS.IDLE`` and the end of a flush
both wait for 16 idle cycles in a row, so one idle cycle too many in a port
is filtered out. The bin registers ``tx_ready`` once and presents at most two
beats after it falls, so a collector buffer never fills up while the next
one waits to be sent, and entry 7 is never overwritten while it is in use. A
phase added to ``test=hotport`` to try this (rows of five IDs stored while two
lanes had no credit, then sent at full rate against slow credit return)
passed on the RTL and did not catch mutant 106 in a build of the mutated
bench, so it was not kept.

2 Send allowance of the partition
=================================

The partition does not absorb the four beats that the interface document,
section 2.1, and the specification, section 9, allow after ``tx_ready`` falls.
With ``+allowance=4`` the partition bench fails on the RTL:

.. code-block:: text

   [1422.898 ns] BENCH ERROR peer 0 received ID 0x01c87c that no source sent
   [17524.160 ns] BENCH ERROR 36 IDs not at the peer 20000 cycles after the last beat

``port_collect`` keeps ``tx_ready`` high while at least 10 IDs of space remain
after the cycle's arrivals. After the last cycle in which the space read 10,
up to six beats can still arrive: the one already at the pins, the one of the
last cycle with ``tx_ready`` high, and four of the allowance. That is 12 IDs
against 10. When a full buffer whose next buffer waits takes one more beat,
the beat's ID is lost and the second slot is stored in the next buffer in its
place. The following table gives the runs of the partition bench by the
number of beats it presents after ``tx_ready`` falls.

=========  ==========  ===============================================
Allowance  Seeds       Result
=========  ==========  ===============================================
1, 2, 3    1 to 4      pass
4          1 to 4      fail, 2 to 5 errors each
=========  ==========  ===============================================

The runs of the bench therefore use three beats, one more than the top
presents. A reserve of 12 IDs in ``port_collect`` would absorb four. The RTL
is frozen, so this stays an open item of the sign-off.

3 Mutant check of the partition
===============================

The mutant check was run with the partition bench added as an extra bench
(``signoff run ... --only mutants -j 2``, on a copy of the partition's
sign-off configuration that adds it under ``[[extra_bench]]``, with runs
``+seed=1`` and ``+seed=2``). It passed in 1,154 s. Mutants 94 and 106 are
caught by the partition bench, in ``fxu_port_tb.seed=1``, and mutant 31
survives. Six mutants (22, 28, 29, 91, 100 and 108) hang ``test=malformed``
and count as caught, and two more were proved equivalent.

The following table gives the counts before and after.

==================================  ======================  ======================
Draw                                signoff-2               verif-2
==================================  ======================  ======================
All modules (bar 26 of 30)          29 of 30                29 of 30
Control logic (bar 14 of 20)        18 of 20                20 of 20
Survivors                           31, 94, 106             31
==================================  ======================  ======================

An extra bench does not count at a release, where the top's bench alone
binds. There the figures stay at 29 of 30 and 18 of 20.

4 Mutant check of the top
=========================

The top's mutant check (``signoff run signoff/fxu.toml --only mutants -j 2``)
stopped after 683 s as before. The bench does not build on the mutated netlist:

.. code-block:: text

   %Error-BLKANDNBLK: mutants/mutated.v:28367:13: Unsupported: Blocking and
   non-blocking assignments to potentially overlapping bits of same packed
   variable: 'dut._28208_'

Eight nets fail alike. The cause lies in the RTL, not in the mutations. The
function ``count8`` in ``fxu_alloc.v`` is static and is called both from the
combinational block of the ranking (line 173) and from the clocked block of
the event counts (line 326). Its argument and its locals are then one static
variable written by two processes. Simulation is not affected, because every
call writes them before it reads them, but the synthesis read that the
sign-off command makes of the unmutated RTL already holds 22 bits with two
drivers: ``u_alloc.count8.bits``, ``pair`` and ``quad``, each driven by a flop
of line 318 and by gates of lines 42, 44 and 170. The netlist written after
mutation declares these nets as registers and drives them both ways, which
Verilator refuses. Run verif-1 took these nets for bits of
``u_pack.keep1``, but the read shows no second driver there.

With ``count8`` and ``count16`` declared ``automatic`` in a copy of the RTL,
the same read holds no bit with two drivers. The mutant check of the top on
that copy then built the mutated netlist with no error, all twelve runs of
the bench passed on it with no mutant on, and the check passed in 2,248 s
with 29 of 30 and 17 of 20 caught. The following table gives its four
survivors, which no test answers yet.

===  =====================================================================
No.  Mutant
===  =====================================================================
7    ``port_link_rx.v:200``, bit 0 of the QUIET count's increment stuck at 1
     (``u_port2``)
91   ``fxu_regs.v:288``, ``flush_wait_q`` loaded with 2 in place of 0 when a
     flush starts
99   ``fxu_bin.v:194``, the write buffer's bank conflict term stuck at 1
     (``g_bin[6]``)
106  ``fxu_idle_monitor.v:54``, the quiet count's end test inverted in the
     send-side idle monitor
===  =====================================================================

These figures hold for the changed copy only. The RTL is frozen, so the
change is left to its owner and the top's mutant check stays open.

5 Bench
=======

The top's bench and the RTL did not change, so the coverage figures of run
verif-1 stand (100% of lines and 99.65% of branches in the partition, 100% and
99.83% at the top). The coverage check was not run again, and with the
partition bench added as an extra bench the partition's figures can only
rise. ``make sim`` passed all fourteen runs, the twelve of the top's bench in
24.8 s together and the two of the partition bench in 0.06 s each, after a
build of 888 s with 2 threads. The partition bench also passes from a start
of all ones and from a random start, as the mutant check requires.

The partition bench reaches the sign-off checks only once the partition's
configuration lists it under ``[[extra_bench]]`` with the runs ``+seed=1``
and ``+seed=2``. The run with ``+allowance=4`` must stay out of that list,
because the mutant check needs every run to pass with no mutant on. It is
repeated with ``make sim-port-run RUN=+allowance=4``.
