..
   ----------------------------------------------------------------------------
   design_review.rst  Review findings on the plan and their cover
   ----------------------------------------------------------------------------

=====================================
Anyang-FXU design review
=====================================

1. Findings
===========

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. Findings R1 to R16 come from that review and
R17 to R22 from a second review of the revised link and return path. Each held
for the plan and was fixed in it. Tests are named by their testbench run
(``test=NAME``) or by the script or flow run that covers them. The following
table lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A credit total crossing to xclk as a Gray code moves by more than one. A
       CREDIT of 5 takes it from 7 to 12, a sample can read 15, and the sender
       overruns the receive FIFO.
     - serious
     - Credits are held and spent on the pclk side, so no credit total crosses
       clocks. The only crossing is the receive FIFO's read pointer, which
       steps by one.
     - ``make model`` (link model), ``test=rxfull``, ``test=reset_crossing``,
       sign-off crossing check
   * - R2
     - The end that sends INIT never grants credits, so after a reset at one
       end the peer's traffic stops for good. A naive fix grants 128 when both
       ends reset, and a lost INIT hangs the link.
     - serious
     - Grant the free space on the first INIT or INIT_ACK after the own reset
       and on any INIT while UP. INIT repeats every 1,024 pclk cycles until
       answered.
     - ``make model`` (one end, both ends, lost INIT), ``test=link_init``,
       ``test=reset_each``
   * - R3
     - INIT passes through the credited receive FIFO. With the FIFO full and
       ``ret_ready`` low it waits behind 64 words or is lost.
     - serious
     - CREDIT, INIT and INIT_ACK are taken out and put in on the pclk side.
       Only batch words and ABORT entries enter the receive FIFO.
     - ``make model``, ``test=rxfull`` (peer reset with the FIFO full)
   * - R4
     - A synchronous reset never reaches flops behind a closed clock gate. An
       idle bin keeps random pointers and sends SRAM rows as IDs.
     - serious
     - Every clock-gate enable is forced on while its domain is in reset.
     - ``test=reset_all`` (random start state), four-state reset simulation
   * - R5
     - ``arst_n`` alone resets CHIP_ID in mid-traffic and owners go to the
       wrong ports. A CHIP_ID of 9 to 15 maps owner 8 to a port that does not
       exist.
     - serious
     - Configuration is held in xclk registers reset only by ``xrst_n``.
       ``arst_n`` resets the APB interface alone. Bad or late CHIP_ID writes
       are refused with pslverr.
     - ``test=reset_each`` (``arst_n``), ``test=apb``
   * - R6
     - A FIFO port accepts a beat between the other side's reset and its own
       view of it, and the beat is cleared uncounted.
     - minor
     - Each FIFO side is in clear, with its port closed, while either side's
       synchronized reset is high. The order of the steps and the losses are
       specified.
     - ``test=reset_crossing``
   * - R7
     - A late SRAM clock on the visited update costs more hold buffers than the
       top may have: 4,416 SRAM inputs need 58 ps of hold against 42 ps of
       clock-to-output at FF.
     - serious
     - The write data is the read register ORed with a mask decoded a cycle
       earlier, so no late offset is needed. The SRAM clocks are 20 to 40 ps
       early, as listed offsets.
     - Top clock tree run with hold-buffer area and the offsets table, not yet
       run. ``test=random`` for same-row pairs.
   * - R8
     - A clock offset cannot help the decoder's group walk, a loop through one
       register.
     - serious
     - A stage ahead computes the next-group position for every byte position.
       The loop is a small select and add, and closes with no offset.
     - Partition placement run at SS: the loop closes at +50 ps with no
       offset. Clock tree and routed runs not yet run.
   * - R9
     - The 12-cycle bound fails for the first ID of a group, which leaves the
       decoder only with the group's last word.
     - serious
     - The bound counts from the output cycle of the last word holding a byte
       of the ID's group.
     - Pin-to-pin latency check in every run
   * - R10
     - A return egress that pairs the two banks' IDs by cycle sends half-empty
       beats, needs 1.0 beat per xclk cycle against 0.768 at fclk, and stalls
       the banks.
     - serious
     - Each beat takes up to one ID from each bank's FIFO.
     - ``test=workload``
   * - R11
     - 16 banks at one update per two cycles give exactly 8, so random bank
       numbers lose slots and a sustained run reads below 8.
     - serious
     - 8 is the peak. The workload spreads owners and new IDs evenly, grants
       are per ID, and random banks are measured beside it.
     - ``test=workload`` (both figures), ``test=randombank``
   * - R12
     - The budget put the bank queue write in the arbiter's cycle while the
       queues sat at the banks, 250 um away.
     - minor
     - Bank queues sit at the arbiter, and one ID a bank a cycle goes to the
       bank.
     - Pin-to-pin latency check in every run, top placement run (not yet
       run)
   * - R13
     - An 18-um band between the SRAM rows is a channel wider than 12 um.
     - serious
     - Centre channel of 12 um, spine of 180 um, east-west buses on M6 over the
       SRAM rows.
     - Floorplan check script in CI (``scripts/check_floorplan.tcl``)
   * - R14
     - A clock split of 270 ps at the top and 380 ps in the partition cannot
       be built: the longest xclk branch is 460 um, and the PHY output budget
       leaves about 270 ps for the pclk tree.
     - serious
     - Partition trees of about 250 ps, partition xclk pin at the middle of its
       spine edge, about 400 ps at the top.
     - Clock tree runs at both levels with skew and insertion measured, not yet
       run
   * - R15
     - The named top registers alone take 3,100 of the 4,560 um2 estimated for
       all top cells.
     - minor
     - Top cells estimated at 6,500 um2. The outline is derived again from the
       first synthesis of both levels.
     - First synthesis counts in the run records (partition done, top not yet
       run)
   * - R16
     - The allocator to the farthest bin over 500 um in one cycle leaves no
       margin.
     - minor
     - One more register at mid-spine for bins 2, 3, 6 and 7, and a register
       about every 300 um.
     - Top placement run at SS, not yet run
   * - R17
     - A return FIFO written with two IDs a cycle moves its pointer by two. From
       1 to 3 its Gray code changes two bits and can be sampled as 0, so the
       reader returns stale vertices.
     - serious
     - One FIFO of one ID per bank, whose pointers step by one. A beat takes up
       to one ID from each of the stream's two FIFOs.
     - ``test=workload``, ``test=reset_crossing``, sign-off crossing check
   * - R18
     - A port reset in mid-batch sends INIT where the peer expects payload. The
       peer decodes INITs as deltas, sets wrong bits and returns false vertices.
     - serious
     - No gap inside a batch, a valid-low cycle before INIT and INIT_ACK, and a
       gap aborts the batch being received.
     - ``test=reset_each``, ``test=link_init``, ``test=malformed``
   * - R19
     - Batches already in the send FIFO keep credits of the old pool after the
       peer's INIT, so the sender ends with 75 credits for 64 words.
     - serious
     - Credits are spent on the pclk side when a batch starts. INIT sets them
       to zero, and queued batches are charged to the new pool.
     - ``make model``, ``test=link_init``, ``test=rxfull``
   * - R20
     - Control words bypass the receive FIFO, so nothing marks where a batch
       broke off, and the decoder drops a good batch or misaligns.
     - serious
     - A marker bit in the receive FIFO and an ABORT entry in the space the
       sender was charged for. The decoder drops the batch there.
     - ``test=reset_each`` (peer reset with the FIFO nearly full),
       ``test=malformed``
   * - R21
     - Two resets within one link round trip let the reply to the first INIT
       answer the second, and the port ends with 128 credits.
     - serious
     - After any reset a port stays QUIET for 512 pclk cycles, sending nothing
       and discarding every word, longer than the round trip.
     - ``make model`` (repeated resets), ``test=reset_crossing``
   * - R22
     - ``rx_ready`` is registered in the partition, so groups in flight when it
       falls are lost or repeated.
     - serious
     - ``tx_ready`` and ``rx_ready`` are permissions with an allowance of four
       beats or groups. The top's receive queue holds them and its spine
       registers.
     - ``test=rxfull``, ``test=hotport``

The credit round trip of 80 xclk cycles that the 64-word pool covers at the
evenly spread load is a property of the PHY and the peer, stated in the
specification, section 6.3.
