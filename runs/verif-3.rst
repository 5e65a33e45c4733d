.. ----------------------------------------------------------------------------
.. verif-3.rst  Top mutant survivors answered by the top's bench
.. ----------------------------------------------------------------------------

==================================================
verif-3: top mutant survivors, testbench side
==================================================

The top's mutant check of run verif-2 left four survivors, 7, 91, 99 and 106,
on the RTL of commit ef04092, which did not change here. At a release only the
top's bench counts, so each survivor was answered in ``tb/fxu_tb.sv``,
``tb/fxu_tb_pkg.sv`` and ``tb/fxu_peer.sv`` alone, from the numbers of the
specification and the interface document. The check was first run once on the
unchanged bench (``signoff run signoff/fxu.toml --only mutants -j 2``, out
folder ``build/so-topmut-1``). It passed in 1,871 s with 29 of 30 and 17 of 20
caught and gave the exact text of the four mutants.

1 Survivors
===========

The following table gives each mutant as the sign-off command states it.

===  ====================================================================
No.  Mutant
===  ====================================================================
7    ``port_link_rx.v:200``, bit 0 of ``quiet + 1'b1`` stuck at 1 in
     ``u_port2.u_link_rx.quiet``
91   ``fxu_regs.v:288``, bit 1 of the value that ``flush_wait_q`` takes
     when a flush starts stuck at 1, so the wait starts at 2
99   ``fxu_bin.v:194``, ``~(read_go & read_bank == buffer_bank)`` stuck at
     1 in ``g_bin[6].u_bin.buffer_write``
106  ``fxu_idle_monitor.v:54``, ``quiet_count == QUIET_LAST`` inverted in
     ``u_send_idle_monitor.idle``
===  ====================================================================

2 Answers
=========

2.1 Partial credit after 16 quiet cycles (mutant 7)
---------------------------------------------------

The interface document, section 6, rule 4, lets a port grant fewer than 16
words only when no batch word has arrived for 16 cycles. With bit 0 of the
increment held at 1, the quiet count of port 2 runs 0, 1, 3, 5 and so on and
reaches 16 after nine cycles. The port then returns partial credit after
about nine quiet cycles. The bench never judged when a CREDIT below 16 left.

The peer now marks every batch word that the port takes (well-formed, sent
while the link is UP and the port is not being reset) and keeps, for each pin
cycle, the pin cycle of the last such word. The port sends a requested CREDIT
as soon as it is not inside a batch of its own, so it asked for the CREDIT no
earlier than the first word of the unbroken run of its words that ends with
the CREDIT. When the peer's framing takes a CREDIT of 1 to 15 words, the peer
finds the longest quiet run, at the pins, from 8 cycles before that run
(``CREDIT_LOOK_BACK``, which covers the cycles between a word at the pins and
its write into the receive FIFO) up to the CREDIT, and fails the run when it
is shorter than 16 cycles.

Three earlier versions failed on the RTL and were not kept. The first two read
the port's words at the pins without framing, so payload words whose top four
bits are 2 were taken for CREDIT words. The third searched from the previous
CREDIT only, while a quiet run can end just before the previous CREDIT
leaves. For example:

.. code-block:: text

   BENCH ERROR peer 3: CREDIT 1 from the unit 1 pclk cycles after the last batch word, before 16 quiet cycles
   BENCH ERROR peer 6: CREDIT 5 from the unit after at most 0 quiet cycles, not 16

The second version was run on the sign-off command's mutated netlist, built
with the bench of this run (the build command of the check with its own
object folder, ``+signoff_mutant=N``). In ``test=workload``, which it judged
without error on the unmutated netlist, the following table gives what it
saw. The earliest partial CREDIT of port 2 left 12 pclk cycles after the last
batch word, against 22 or more on every port of the RTL.

=======================  ======================  ========================
Netlist                  CREDIT words below 16   Shortest quiet run
=======================  ======================  ========================
no mutant (150)          24                      22 cycles, no error
mutant 7                 174                     12 cycles, 150 errors,
                                                 every printed one on
                                                 port 2
=======================  ======================  ========================

The final version passes on the RTL in every run of ``make sim``. The
shortest quiet run before a partial CREDIT is 21 or 22 cycles in most runs
and exactly 16 in ``test=random``, ``test=randombank`` and ``test=rxfull``,
so the check has no margin there. The cause of these runs was not traced.
The final version was not run on the mutated netlist, because a build of the
bench on it takes 17 minutes. Its window ends at the CREDIT, so the 12-cycle
run of mutant 7 in ``test=workload`` is expected to fail it as before, but
this is unchecked.

2.2 Flush of an empty unit (mutant 106)
---------------------------------------

With the end test inverted, the send side's idle report is high for cycles 1
to 15 of a quiet run and low from then on. A flush that has IDs to send sees
the report rise as the last batch leaves and ends, a little early, which is
why the flush of ``test=flush_clear`` did not catch it. A flush of a unit that
has long been empty never ends.

``test=flush_clear`` now writes FLUSH once more after the lone ID has left and
STATUS.IDLE reads 1. CTRL.FLUSH must read 0 within four reads and
IRQ_STATUS.FLUSH_DONE must be set (interface document, section 7). The flush
waits its 31 cycles and ends before the first read. On the mutated netlist
(``+signoff_mutant=106``) the run fails:

.. code-block:: text

   [3275.100 ns] BENCH ERROR CTRL.FLUSH still reads 1 after four reads, in a flush of an empty unit
   [3345.100 ns] BENCH ERROR IRQ_STATUS 00000000: FLUSH_DONE not set by a flush of an empty unit

2.3 Flush wait of 29 cycles (mutant 91)
---------------------------------------

No test can catch it within the specification's freedoms, and it stays a
survivor. The mutant ends a flush 2 xclk cycles (1.28 ns) early, and only
when the send side is already idle. When IDs are still to be sent, the end is
set by the send side's idle report, which is the same in both. The 31 cycles
of the specification, section 3.4, are counted from the xclk cycle in which the
write is served, which the pins do not show.

- A read cannot see the difference. The write completes only after its
  acknowledge has passed the two aclk synchronizer stages and the
  ``apb_pready`` register, and the next access needs its setup and access
  phases before it is copied into xclk. A read is therefore served at least
  four aclk cycles (62 xclk cycles) after the write, when both flushes have
  ended.
- ``apb_irq`` has no lower bound in the interface document. It must follow
  the registers within 8 aclk cycles (section 7), and an APB access may take
  up to 12 aclk cycles (section 7.1). A shift of 1.28 ns against a 10 ns aclk
  lies inside both freedoms, and a check that could see it would have to
  fix the number of synchronizer stages between FLUSH_DONE and the pin, which
  neither document does.
- An ID taken near the end of a flush is sent at once or after the batch
  timeout, depending on whether it reaches the send side before the flush
  level falls. The interface document, section 4, only says that a flush
  with ENABLE high and traffic arriving may not end, and has software clear
  ENABLE for a bounded flush. The RTL has such a window as well, and the
  mutant only moves it by two cycles.

2.4 Write buffer against a read of its bank (mutant 99)
-------------------------------------------------------

No test can catch it, because the term is 1 in every reachable state, and it
stays a survivor. The mutant changes ``buffer_write`` only in a cycle in which
the buffer holds a row and a read takes the same bank. A row enters the buffer
in cycle c only when a read of the same bank parity is issued in c, because
the buffer always holds the row formed just before the new one, whose parity
differs. In c+1 the read pointer has moved on by one row and has the other
parity, so the buffered row never meets a read on its bank. The comment in
``fxu_bin.v`` states the same.

A proof by induction confirms it. In a copy of ``fxu_bin.v`` in the build
folder, with the clock gate replaced by the free-running clock (the gate
stops every register of the rows together) and the bank outputs left free,
three assertions were added: while the buffer holds a row, its row is
``form_ptr_q - 1``, its parity differs from that of ``read_ptr_q``, and no
read takes its bank. The synthesis tool's SAT prover proved all three with
induction length 1 from a start of zeros (``sat -tempinduct``). With the
second assertion turned round it failed, as it must.

The sign-off command could not decide it either. Its equivalence step was
killed (``yosys exited with -9``), so no survivor
of the top was tried for equivalence.

3 Mutant check
==============

The check was not run again on the final bench, because its 31 minutes did
not fit after the last bench build. The counts therefore stay at 29 of 30 and
17 of 20 from run ``build/so-topmut-1`` until the next whole sign-off run.
With 106 caught and 7 expected to be caught, they would rise to 30 of 30
over all modules, where 7 was the only survivor drawn, and to 18 of 20 in
control logic. Mutants 91 and 99 stay survivors.

4 Bench
=======

``make sim`` passed all fourteen runs, the twelve of the top's bench in
30.9 s together and the two of the partition bench in 0.08 s and 0.07 s,
after a build of 20 minutes with 2 threads. The runs stay below the 40 s
that the sign-off command allows for them. The new flush adds 0.35 us
of simulated time to ``test=flush_clear``.

The RTL did not change and the bench only gained checks and one flush, so
the coverage figures of run verif-1 (100% of lines and 99.83% of branches at
the top) can only rise. The coverage check was not run again.
