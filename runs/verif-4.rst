.. ----------------------------------------------------------------------------
.. verif-4.rst  Reset, idle, timeout and framing defects and the latency bound
.. ----------------------------------------------------------------------------

===================================================================
verif-4: six defects at the ports, their tests, and receive latency
===================================================================

Six defects were found in the RTL of commit ef04092 by runs outside the
project's benches. Each was mended where it occurs, and each got a run of the
top or partition bench that fails on the old RTL and passes on the new one
(commits 0a110ab, 0e80da9 and db11df5). The project's runs, ``make sim``,
hold every new run, and CI runs them. The same work measured the bound of 12
xclk cycles from the receive FIFO to the visited row directly for the first
time, and found it missed.

1 Defects and mends
===================

The following table gives each defect, its cause and its mend.

===  ==========================================  ==================================================
No.  Defect                                      Cause and mend
===  ==========================================  ==================================================
1    A reset of one side of a gated FIFO wrote   The storage gates were enabled by the write side's
     the storage that the other side still       reset, so every entry loaded its input while the
     read: a port sent an ID that no source      read side, which sees the reset two or three edges
     gave (``frst_n``), and a vertex was         later, still read entries. A reset now clears only
     returned twice (``xrst_n``).                the pointers (``fxu_async_fifo_gated``).
2    ``xrst_n`` changed a held return beat: its  ``slice_base_q`` loaded the synchronized base in
     slice base turned to 0.                     every fclk cycle. The base is now loaded with the
                                                 beat and with the skid entry (``fxu_ret_egress``).
3    STATUS.IDLE read 1 while IDs waited behind  The idle report counted only the return FIFOs, not
     a held return beat.                         the skid entry. The skid flag now crosses to xclk
                                                 beside the read pointers.
4    With CTRL.ENABLE low the port's batch       The timer counted only while ``cfg_enable`` was
     timeout stopped.                            high. It now runs whatever ENABLE is, and the
                                                 partition reads ``cfg_enable`` no more.
5    A batch arriving across the end of QUIET    ``listening`` held ``~link_quiet``, so no header was
     lost its framing: payload words were        followed in QUIET. Headers and payload counts are
     taken as INIT_ACK or CREDIT.                followed in every state, and control words are
                                                 taken only outside QUIET (``port_link_rx``).
6    The partition absorbed three beats after    ``tx_ready`` stayed high on 10 IDs of space where 12
     ``tx_ready`` fell, not four.                can follow, and a partial batch could close while
                                                 another waited. The reserve is 12, and a partial
                                                 batch closes only while no other batch waits
                                                 (``port_collect``).
===  ==========================================  ==================================================

2 Tests
=======

Each new run was built with the simulator's two-state build of ``tools/sim.mk``
on the old RTL (commit 68a2479) and on the new RTL, at ``+period_ns=0.64``.
The following table gives the first failing line on the old RTL. Every run
passes on the new RTL, and seeds 2 to 5 of the top's runs and 1 to 20 of the
partition's pass as well.

========================================  ============================================================
Run                                       First failing line on the old RTL (after BENCH ERROR)
========================================  ============================================================
``+test=frst_pulses``                     peer 0 received ID 0x001678 that no source sent
``+test=xrst_duplicate``                  stream 3 returned local ID 0x00d16 a second time
``+test=xrst_held_beat``                  stream 0: beat changed while ret_ready was low
``+test=idle_held_beat``                  STATUS 0000ff01: IDLE high with 3 IDs of stream 0 inside, 2
                                          of them shown on the held beat
``+test=enable_timeout``                  enable_timeout: 32 of 32 IDs not at their peers 1063 xclk
                                          cycles after ENABLE fell, BATCH_TIMEOUT 431
partition ``+seed=1`` (four beats)        stat_idle high for 32 cycles while 36 IDs are not at the
                                          peer
partition ``+seed=1 +timeout=0``          peer 0 received ID 0x05554b that no source sent
partition ``+test=timeout_enable_low``    no batch at the peer 300 cycles after a beat of two IDs,
                                          cfg_enable low, BATCH_TIMEOUT 20
partition ``+test=quiet_framing``         CREDIT 64 from the port before an INIT or INIT_ACK reached
                                          it
========================================  ============================================================

Two runs needed other timing than the defect reports gave. With ``frst_n``
pulses 20 to 80 ns apart the old RTL never failed in 6,300 pulses, since the
leak needs a pulse that meets a source FIFO still refilling after the last
one; ``frst_pulses`` puts the pulses 0 to 40 ns apart. With ``ret_ready``
always high the return FIFO is empty when ``xrst_n`` falls, so
``xrst_duplicate`` lets the fabric take one beat in four until the reset,
and runs all eight streams at each of 20 resets. The partition bench now
takes a ``BATCH`` parameter, and ``make sim`` runs it at batch sizes 8, 12
and 16. Its sign-off runs keep the default of 8.

The top bench's return check used to fail any beat shown while ``xrst_n``
is low. A held beat may stay on the pins through ``xrst_n`` (specification,
section 11.2), so the check now lets it stay while it is unchanged. The
twelve runs of the sign-off list still do not judge beats that are loaded
while ``xrst_n`` is low. This is a weakness of the bench.

3 Receive latency
=================

A bench beside the sign-off bench (``tests/latency``, ``make check-latency``)
ties each ID to the decoder's read of the last receive FIFO word holding a
byte of its group and to its bank's row write, and counts xclk edges as the
table of specification section 8.1 does. An ID is judged when no other ID of
its bank left a receive FIFO within 32 cycles. On the new RTL, seed 1:

::

   LATENCY MISS port 0: 12 of 218 conflict-free IDs above 12 xclk edges, worst 14,
           with 4-6 edges to the rx_ register (table 4) and 8-8 after it (table 8)
   LATENCY MISS port 1: 5 of 258 conflict-free IDs above 12 xclk edges, worst 13,
           with 4-6 edges to the rx_ register (table 4) and 7-7 after it (table 7)

The other ports read 13 (ports 2, 3, 5, 6 and 7) and 14 (port 4). Seeds 2, 3
and 7 gave the same picture, with port 1 at 14 on seed 2. The top's part is
always as tabled. The decoder's part grows in two cases: the receive queue
lowers ``rx_ready`` for a cycle after every group that it takes, even one
that goes straight to its head register, and a group that ends in the same
receive FIFO word as the group ahead leaves the decoder a cycle after it.
The bound is therefore missed by up to two edges, an open item in
``signoff/pending``. The run reports misses up to 14 edges as listed and
fails beyond them, or where the top's part exceeds its table. On a copy of
the RTL with one more spine register (``make check-latency-bad``) six ports
fail with 9 edges after ``rx_``, as they must. The pin-to-pin check of
17.7 ns passed throughout and could not see the miss.

4 Not done
==========

The rx queue's ready and the decoder's one group a cycle were not changed,
since either change needs another layout of both levels. The four-state
simulator ran the five new top runs, not the partition's.
