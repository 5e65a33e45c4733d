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
for the plan and was fixed in it. Findings R23 to R29 were found later, in the
layout runs and simulations of the design, and are recorded in the same form.
Tests are named by their testbench run (``test=NAME``), by the script that
covers them, or by the layout run in ``runs/``. The following table lists
them.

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
     - ``make model`` (link model), ``test=rxfull`` (a batch sent with no
       credit into the full receive FIFO is discarded and counted),
       ``test=reset_crossing``, sign-off crossing check
   * - R2
     - The end that sends INIT never grants credits, so after a reset at one
       end the peer's traffic stops for good. A naive fix grants 128 when both
       ends reset, and a lost INIT hangs the link.
     - serious
     - Grant the free space on the first INIT or INIT_ACK after the own reset
       and on any INIT while UP. INIT repeats every 1,024 pclk cycles until
       answered.
     - ``make model`` (one end, both ends, lost INIT), ``test=link_init``,
       ``test=reset_each``, ``test=apb`` (port counters unchanged across
       ``prst6_n``)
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
     - The enable of every clock gate whose flops one domain resets and reads
       is forced on while that domain is in reset. FIFO storage that another
       clock reads is never written by a reset, and its words are read only
       while the synchronized write pointer shows them written.
     - ``test=reset_all`` (random start state), four-state reset simulation
       (``tb/xcheck_tb.sv``)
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
       run (top-route-1 used the stock tree without offsets).
       ``test=random`` for same-row pairs.
   * - R8
     - A clock offset cannot help the decoder's group walk, a loop through one
       register.
     - serious
     - A stage ahead computes the next-group position for every byte position.
       The loop is a small select and add, and closes with no offset.
     - port-place-2 (the loop closes at +77 ps with no offset), port-route-1
       (routed, +3.4 ps worst setup at SS)
   * - R9
     - The 12-cycle bound fails for the first ID of a group, which leaves the
       decoder only with the group's last word.
     - serious
     - The bound counts from the output cycle of the last word holding a byte
       of the ID's group.
     - Receive latency check (``make check-latency``, run verif-4), which
       measures the bound itself and reads up to 14 edges, an open item.
       Pin-to-pin latency check (17.7 ns) in ``test=workload``,
       ``test=random`` and ``test=reset_crossing``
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
     - Receive latency check (the part from ``rx_`` to the row write is as
       tabled, run verif-4), top-place-1, top-place-2
   * - R13
     - An 18-um band between the SRAM rows is a channel wider than 12 um.
     - serious
     - Centre channel of 12 um, SRAM rows and centre channel of 180 um,
       east-west buses on M6 over the SRAM rows. As placed, the spine is
       200 um with 10-um channels along the partitions.
     - Floorplan check script in CI (``scripts/check_floorplan.tcl``), which
       passes the centre channel and fails the gaps of R25
   * - R14
     - A clock split of 270 ps at the top and 380 ps in the partition cannot
       be built: the longest xclk branch is 460 um, and the PHY output budget
       leaves about 270 ps for the pclk tree.
     - serious
     - Partition trees of about 250 ps, partition xclk pin at the middle of its
       spine edge, about 400 ps at the top.
     - port-route-1 (xclk 214 to 225 ps, skew about 10 ps),
       ``scripts/check_clock_tree.tcl``. The top's tree is not yet built to
       the budget (R26).
   * - R15
     - The named top registers alone take 3,100 of the 4,560 um2 estimated for
       all top cells.
     - minor
     - Top cells estimated at 6,500 um2. The outline is derived again from the
       first synthesis of both levels.
     - port-synth-1, top-place-1 (the top at 19,316 um2, see R23)
   * - R16
     - The allocator to the farthest bin over 500 um in one cycle leaves no
       margin.
     - minor
     - One more register at mid-spine for bins 2, 3, 6 and 7, and a register
       about every 300 um.
     - top-place-1, top-place-2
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
   * - R23
     - The first synthesis of the top gave 129,468 cells of its own
       (top-place-1), above the 114,000 of the sign-off limits. The return
       FIFOs of 16 entries of 32 bits and the arbiter's queues, all in flops,
       took most of it.
     - serious
     - Return FIFOs of 8 entries holding row and bit only, with SLICE_BASE
       applied on the fclk side from a static copy and refused while ENABLE is
       1. Receive and bank queues cut to the receive allowance. A clock gate
       on each queue entry in place of load multiplexers.
     - top-place-2 (85,980 cells), ``test=apb`` (SLICE_BASE refused),
       ``test=workload``
   * - R24
     - Single-cycle paths of up to 500 um between the registers at the west
       end and the far columns (status strobes, configuration, the xclk reset
       fan-out, the receive groups of the far ports) missed the clock by up to
       503 ps at placement (top-place-1).
     - serious
     - Registers on the spine for configuration, status and the return
       stall, a reset tree of two register levels with one copy a region, and
       a spine register on the ``rx_`` buses of every port but 1 and 5. The
       spine register and the bank queue's write stage take the spare cycle
       of the 12-cycle receive bound, so six ports meet it exactly. The
       minimum reset lengths still cover the two added reset edges.
     - top-place-2, top-route-1 (-45.6 ps, open), pin-to-pin latency check,
       ``test=reset_each``, ``test=reset_all``
   * - R25
     - The SRAM groups lean toward their neighbours and leave two gaps of
       120.32 um at the middle of the spine for the visited arbiter, against
       the 12-um channel rule.
     - serious
     - None yet. The arbiter must sit at the middle of the spine to keep the
       receive paths within the cycle, and it needs the area. The item stands
       in ``signoff/pending``.
     - ``scripts/check_floorplan.tcl`` (fails)
   * - R26
     - The insertion budget is 400 ps at the top plus 250 ps in the partition,
       which meets the 650-ps limit with no margin. Any growth at either level
       breaks it.
     - serious
     - The partition's tree is kept near 225 ps (port-route-1), which leaves
       about 425 ps to the top. The top's tree is built from LVT buffers of x4
       to x24 behind root multiplexers held at AO22x2, with the partitions'
       insertion taken into account.
     - port-route-1 and route-9, ``scripts/check_clock_tree.tcl`` at both
       levels: the top's xclk insertion is at most 557.9 ps from the root,
       partitions included, within the 650 ps.
   * - R27
     - With every delta of 3 bytes, a batch of 8 takes 8 words, 0.89 words a
       cycle at the evenly spread load, so the 64-word credit pool covers a
       round trip of 72 cycles, below the 80 of the PHY and peer.
     - minor
     - None. The rate falls but no data is lost, and IDs spread over the
       slice need 59 words in 80 cycles. The throughput conditions in the
       interface document, section 5, state the 72 cycles.
     - ``test=workload``, ``test=rxfull``
   * - R28
     - The sorting network compared 20-bit keys of flag and ID as one number.
       Absent positions hold IDs never written since reset, so in four-state
       simulation the compare gave X where the flags alone decide. The X
       merged present IDs and drove ``phyN_tx_valid`` to X on every lane.
     - minor
     - The comparator decides by the flags alone when they differ and compares
       the IDs only when the flags are equal. Silicon was not affected, since
       a compare of known values is decided by the flag.
     - Four-state runs of ``test=hotport``, ``test=random``,
       ``test=reset_crossing`` and ``test=apb``, ``tb/xcheck_tb.sv``
   * - R29
     - The top's static IR drop is 4.97% on VDD in top-route-1, over the 2%
       share of the 3% limit that the top is given.
     - serious
     - Open. The top's grid is to be reworked, as the partition's was when
       its strap pitch was halved (port-route-1).
     - top-route-1, the sign-off IR check

The credit round trip of 80 xclk cycles that the 64-word pool covers at the
evenly spread load is a property of the PHY and the peer, stated in the
specification, section 6.3.
