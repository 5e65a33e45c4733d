..
   ----------------------------------------------------------------------------
   interface.rst  Ports, registers and behaviour seen at the pins
   ----------------------------------------------------------------------------

=====================================
Anyang-FXU ports and registers
=====================================

The frontier exchange unit (``fxu``) takes vertex IDs from eight traversal
engines, sends each remote ID to the chip that owns it over one of eight PHY
lanes, and keeps the visited bitmap of the current 512k-vertex slice of this
chip's own vertices. IDs that arrive from the peers, and IDs that this chip owns
itself, are tested against the bitmap. Those whose bit was clear are set and
returned to the engines. This document gives what is seen at the top-level
pins, at the pins of the port partition ``fxu_port`` and in the registers. The
internal design, the link word formats and the timing bounds are given in the
specification.

1. Top-level ports
==================

1.1 Source streams
------------------

The eight source streams carry IDs from the traversal engines. They are timed
on fclk with 375 ps of input and output delay.

====================  =====  =====  ==================================================
Port                  Dir    Width  Function
====================  =====  =====  ==================================================
``src_valid[7:0]``    in     8      Stream s presents a beat
``src_ready[7:0]``    out    8      Stream s takes the beat at this edge
``src_keep[15:0]``    in     16     ``src_keep[2s+j]`` is high when slot j holds an ID
``src_id[367:0]``     in     368    Two 23-bit IDs per stream
====================  =====  =====  ==================================================

A beat of stream s is transferred at a rising fclk edge at which both
``src_valid[s]`` and ``src_ready[s]`` are high. Stream s occupies
``src_id[46s+45:46s]`` and slot j of it (j = 0, 1) occupies
``src_id[46s+23j+22:46s+23j]``. Within a slot, bits 22:19 hold the owner chip and
bits 18:0 the slice-local ID. Every keep value is legal. A slot with its keep bit
low is ignored, and a beat with keep ``00`` is taken and carries nothing.
``src_valid[s]`` must not depend on ``src_ready[s]``. A beat that has not been
taken may change or be withdrawn.

1.2 Return streams
------------------

The eight return streams carry the IDs that were found new, as 32-bit vertex
numbers. They are timed on fclk with 375 ps of input and output delay.

====================  =====  =====  ==================================================
Port                  Dir    Width  Function
====================  =====  =====  ==================================================
``ret_valid[7:0]``    out    8      Stream k presents a beat
``ret_ready[7:0]``    in     8      The engine takes the beat of stream k at this edge
``ret_keep[15:0]``    out    16     ``ret_keep[2k+j]`` is high when slot j holds a vertex
``ret_id[511:0]``     out    512    Two 32-bit vertex numbers per stream
====================  =====  =====  ==================================================

A beat is transferred at a rising fclk edge at which ``ret_valid[k]`` and
``ret_ready[k]`` are both high. While ``ret_valid[k]`` is high and
``ret_ready[k]`` low, the beat of stream k holds its whole value, through any
write of SLICE_BASE and through ``xrst_n``. Stream k occupies
``ret_id[64k+63:64k]``, and slot j occupies ``ret_id[64k+32j+31:64k+32j]``. The
vertex number is ``{SLICE_BASE[12:0], local[18:0]}``. A slot whose keep bit is
low carries no defined value. IDs that leave the return FIFOs 3 or 4 fclk edges
or more after a write of SLICE_BASE carry the new value, so the register must
be written only while no ID is being returned (section 4).

Stream k returns the new IDs of visited banks 2k and 2k+1, where the bank of an
ID is ``local[3:0]``. A beat holds at most one ID of each bank. When both banks
have an ID waiting, slot 0 holds the one of bank 2k and slot 1 the one of bank
2k+1. When only one has, it is placed in slot 0 and the keep is ``01``. The keep
is therefore always ``01`` or ``11`` on a valid beat.

1.3 APB
-------

The register interface is an APB3 slave on aclk, timed with 5 ns of input and
output delay.

=======================  =====  =====  ==============================================
Port                     Dir    Width  Function
=======================  =====  =====  ==============================================
``apb_psel``             in     1      Select
``apb_penable``          in     1      Access phase
``apb_pwrite``           in     1      Write when high
``apb_paddr[11:0]``      in     12     Byte address
``apb_pwdata[31:0]``     in     32     Write data
``apb_prdata[31:0]``     out    32     Read data, valid with ``apb_pready``
``apb_pready``           out    1      Access completes
``apb_pslverr``          out    1      Access refused, valid with ``apb_pready``
``apb_irq``              out    1      Interrupt, level, active high
=======================  =====  =====  ==============================================

1.4 PHY lanes
-------------

Each of the eight ports has one PHY lane, which carries one 32-bit word per
pclkN cycle in each direction. Both directions are timed on the port's own
clock pclkN, with 224 ps of input and output delay against pclkN at the pin.

=========================  =====  =====  ============================================
Port (N = 0 to 7)          Dir    Width  Function
=========================  =====  =====  ============================================
``phyN_tx_data[31:0]``     out    32     Word sent to the peer
``phyN_tx_valid``          out    1      ``phyN_tx_data`` holds a word
``phyN_rx_data[31:0]``     in     32     Word from the peer
``phyN_rx_valid``          in     1      ``phyN_rx_data`` holds a word
=========================  =====  =====  ============================================

There is no ready signal on the lane. Flow control is by credits, as described
in section 6 and in the specification, section 6.

1.5 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test pins. Every reset is
asserted low and may be asserted and released at any time. It is synchronized
inside the unit.

=======================  =====  =====  ==============================================
Port                     Dir    Width  Function
=======================  =====  =====  ==============================================
``xclk``                 in     1      Exchange clock, 1.5625 GHz
``pclk0`` to ``pclk7``   in     1      PHY clock of port N, 1.5625 GHz ±100 ppm
``fclk``                 in     1      Fabric clock, 1.2 GHz
``aclk``                 in     1      APB clock, 100 MHz
``scan_clk``             in     1      Scan shift clock, 250 MHz
``xrst_n``               in     1      Reset of the xclk domain
``frst_n``               in     1      Reset of the fclk domain
``arst_n``               in     1      Reset of the APB interface
``prst0_n`` to           in     1      Reset of port N
``prst7_n``
``test_mode``            in     1      All clocks taken from ``scan_clk``
``scan_en``              in     1      Scan shift enable
``scan_in[15:0]``        in     16     Scan chain inputs
``scan_out[15:0]``       out    16     Scan chain outputs
=======================  =====  =====  ==============================================

``test_mode`` must be held low in functional operation. The scan chains are
described in the specification, section 12.

2. Partition ports
==================

The partition ``fxu_port`` holds the link logic of one port and is placed eight
times (``u_port0`` to ``u_port7``). Every data, configuration and status port
is registered inside the partition, with one flop at the pin. Clocks, resets,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered.
The following table lists its ports.

===========================  =====  =====  =====  ===================================
Port                         Dir    Width  Clock  Function
===========================  =====  =====  =====  ===================================
``xclk``                     in     1             Exchange clock (scan clock in shift)
``xrst_n``                   in     1             Reset of the xclk domain
``pclk``                     in     1             PHY clock
``prst_n``                   in     1             Reset of this port
``phy_tx_data[31:0]``        out    32     pclk   Word sent to the peer
``phy_tx_valid``             out    1      pclk   Word valid
``phy_rx_data[31:0]``        in     32     pclk   Word from the peer
``phy_rx_valid``             in     1      pclk   Word valid
``tx_valid[1:0]``            in     2      xclk   Send beat, slot valid bits
``tx_ready``                 out    1      xclk   Permission to send
``tx_id[37:0]``              in     38     xclk   Two 19-bit local IDs
``rx_valid[3:0]``            out    4      xclk   Receive group, slot valid bits
``rx_ready``                 in     1      xclk   Permission to send
``rx_id[75:0]``              out    76     xclk   Four 19-bit local IDs
``cfg_enable``               in     1      xclk   Not read; the top ties it low
``cfg_flush``                in     1      xclk   Send partial batches at once
``cfg_batch_timeout[15:0]``  in     16     xclk   BATCH_TIMEOUT
``stat_link_up``             out    1      xclk   Link is UP (level)
``stat_idle``                out    1      xclk   Port holds no ID (level)
``stat_tx_batch``            out    1      xclk   One batch sent (strobe)
``stat_rx_batch``            out    1      xclk   One batch received (strobe)
``stat_rx_error``            out    1      xclk   One receive error (strobe)
``stat_rx_discard``          out    1      xclk   One received word discarded (strobe)
``test_mode``                in     1             Scan mode
``scan_en``                  in     1             Scan shift enable
``scan_in[3:0]``             in     4             Scan chain inputs
``scan_out[3:0]``            out    4             Scan chain outputs
===========================  =====  =====  =====  ===================================

2.1 Send and receive contract
-----------------------------

Because the ports are registered on both sides, ``tx_ready`` and ``rx_ready``
are permissions to send with a fixed allowance, not handshakes.

* Send direction (top to partition). Slot j of ``tx_id`` is
  ``tx_id[19j+18:19j]``. ``tx_valid`` is ``00``, ``01`` or ``11``, and slot 0
  fills first. Every beat with ``tx_valid`` not zero at the partition pins is
  taken. If ``tx_ready`` is low at the pins in every cycle from cycle t on, the
  top may still present beats in cycles t to t+3 and must present none from
  cycle t+4 until ``tx_ready`` is high again. The partition absorbs the four
  beats.
* Receive direction (partition to top). Slot j of ``rx_id`` is
  ``rx_id[19j+18:19j]``. ``rx_valid`` is ``0000``, ``0001``, ``0011``, ``0111``
  or ``1111``. Every group with ``rx_valid`` not zero is taken by the top. If
  ``rx_ready`` is low at the pins in every cycle from cycle t on, the partition
  may still present groups in cycles t to t+3 and presents none from cycle t+4
  until ``rx_ready`` is high again. The top sizes its receive buffer for these
  four groups plus its own spine registers.

The status strobes are one xclk cycle long, one strobe per event. Events that
arise in the pclk domain (received batches, discarded words and framing errors)
are carried to xclk by a counter that steps by one and are re-emitted as
strobes, so they may appear some cycles after the event but are never merged.
They are lost only when the port is reset before they are counted (section 8).

3. Stream behaviour
===================

3.1 Owner mapping
-----------------

Every source ID is decoded by its owner field ``id[22:19]`` against the CHIP_ID
register, as the following table gives.

=======================================  ===========================================
Owner                                    Outcome
=======================================  ===========================================
equal to CHIP_ID                         Local, tested against this chip's bitmap
0 to 8, below CHIP_ID                    Sent on port ``owner``
0 to 8, above CHIP_ID                    Sent on port ``owner - 1``
9 to 15                                  Dropped and counted in IDS_INVALID
=======================================  ===========================================

Only the 19-bit local ID travels on the link. A peer sends this chip the local
IDs of its own slice, and every ID that arrives on any port is tested against
this chip's bitmap. IDs from the peers and local IDs are treated alike.

3.2 Binning
-----------

The allocator serves the sources in two groups, even and odd, which take turns
cycle by cycle. Each cycle it ranks the head beats of the four sources of one
group, up to eight IDs, and grants at most two IDs to each destination (the
eight port bins and the local queue). Owners are decoded when a beat is taken
from its source, and IDs with an invalid owner are dropped then and never
ranked. A head beat is replaced once both of its IDs are granted or dropped. A
beat whose first ID is granted and whose second waits keeps its place, and the
granted ID is never granted again. The order within a group rotates every
second cycle, so an ID whose destination has room is granted within eight
cycles.

A bin holds a six-ID staging row and 512 rows of SRAM (3,072 IDs when the rows
are full). A row is written when it holds six IDs, when the batch timeout
expires or on a flush. The bin's timeout starts at the xclk edge at which its
staging row takes the row's first ID, and the partial row is written
BATCH_TIMEOUT + 1 edges later. A bin without room for the IDs that its pipeline
may still deliver takes no grants. IDs for a port whose link is down wait in
its bin, and once the bin is full, sources whose head beat holds an ID for that
bin stall. Sources whose heads do not need the full bin go on. While the
local queue has no room, no source is granted an ID, so that all sources
stall together and keep their pace.

3.3 Batching and the link
-------------------------

A port collects up to BATCH IDs (8 in this design) into a batch. It closes the
batch when it is full, on its timeout or at once while a flush runs, and sends
it once it is coded and the port holds credits for it. The port's timeout
starts at the xclk edge at which the batch takes its first ID and expires
BATCH_TIMEOUT + 1 edges later. A BATCH_TIMEOUT of 0 closes every batch as soon
as it holds an ID. A partial batch closes only while no other batch of the
port waits to be coded, so under back pressure it waits longer. A remote ID
that meets an empty bin and an empty port waits for the timeout in both, and
the header of its batch is on ``phyN_tx_data`` at most 2 x BATCH_TIMEOUT + 39
xclk cycles after the fclk edge at which its source beat is taken, when the
link is UP with credits (specification, section 8.3). The batch is sorted, its
duplicate IDs are dropped and it is coded as in the specification, section 5.
The IDs of one batch therefore reach the peer in ascending order, each once.
The order of IDs across batches and across ports is free.

3.4 Visited test and return
---------------------------

Each ID that arrives from a port, or from the local queue, is tested against
bit ``local[10:4]`` of row ``local[18:11]`` in bank ``local[3:0]``. If the bit
was clear, it is set, IDS_NEW counts the ID and its vertex number is returned on
stream ``local[3:0] >> 1``. If the bit was set, IDS_SEEN counts the ID and
nothing is returned. Each ID that reaches the bitmap is counted exactly once, in
one of the two. The order of returned IDs within a stream and across streams is
free. An ID that is never returned is one whose bit was already set.

4. Meeting points
=================

The following table gives the outcome wherever requests meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - More than two IDs for one bin in a cycle
     - Two are granted, in the rotating source order. The others stay at their
       source heads and are granted in later turns. The order among them is
       free.
   * - More than eight valid IDs waiting in a cycle
     - At most eight, those of the group whose turn it is, are ranked, and at
       most two per destination are granted. The rest wait for their group's
       next turn. Invalid IDs are dropped whatever the count.
   * - Two IDs of one beat for one destination
     - Both may be granted in the same cycle as part of the two.
   * - A full bin
     - The bin takes no grants. Sources whose head holds an ID for it stall,
       others go on. Nothing is dropped.
   * - Repeated IDs in one batch
     - The batch carries the ID once. IDS_BINNED counts every copy that was
       granted. The peer sees one.
   * - Repeated IDs in different batches, ports or cycles
     - Each copy reaches the bitmap. The first tested is new and returned, the
       others are seen. Which copy is first is free.
   * - One ID arriving from two ports in one cycle
     - Both copies go to the same bank and are tested one after the other.
       Exactly one is returned and counted in IDS_NEW, the other is counted in
       IDS_SEEN. Which port's copy is returned is free.
   * - Two IDs for one bank in one cycle
     - The bank takes one ID a cycle. The other waits in its bank queue. Order
       is free.
   * - Same-row pair in one bank (different bits)
     - Both bits are set, both IDs are returned.
   * - Same-row pair in one bank (same bit)
     - The bit is set once. The first of the pair is returned, the second is
       seen.
   * - Local ID and remote ID for one bank
     - As two IDs for one bank. Order is free.
   * - CLEAR during traffic
     - The clear starts once the pairs that are in flight in the banks have
       been written. It then writes zero to all 256 rows of every bank. During
       the clear the banks take no IDs, so IDs wait in the bank queues and the
       receive buffers and the ports apply back pressure through credits.
       Nothing is lost. An ID tested before the clear sees the old bitmap and
       one tested after it sees the cleared bitmap, so an ID returned before a
       clear can be returned again after it. The source side and the links
       keep running.
   * - FLUSH during a batch
     - A batch that is being sent is not affected. Every bin writes its partial
       staging row and every port sends its partial batch at once, with the IDs
       collected so far, once it holds credits for it. FLUSH_BUSY stays high
       until every bin and every port send side is empty at the same time. With
       ENABLE high and traffic arriving, a flush may not end. Software clears
       ENABLE first for a bounded flush.
   * - FLUSH or CLEAR written while already running
     - No effect. Writing 0 to a running FLUSH or CLEAR does not stop it.
   * - APB write while ENABLE is 1
     - Accepted for CTRL, BATCH_TIMEOUT, IRQ_STATUS and IRQ_ENABLE, and
       refused with pslverr for CHIP_ID and SLICE_BASE, which keep their
       values. The base is added to each ID on the fclk side, as the ID leaves
       its return FIFO, from a static copy, which is only allowed to change
       while the sources are closed. Software writes SLICE_BASE with ENABLE
       low and no returns pending. A new BATCH_TIMEOUT or FLUSH reaches the
       bins and ports 2 or 3 xclk cycles after the write and applies to the
       next decision there.
   * - CHIP_ID write of 9 to 15
     - Refused with pslverr, the register keeps its value.
   * - IRQ event and W1C write to the same IRQ_STATUS bit in one cycle
     - The bit stays set.
   * - Control words between batches
     - CREDIT, INIT and INIT_ACK may follow one another in any number between
       two batches, and a CREDIT may follow the last word of a batch directly.
       They are handled on the pclk side and never wait behind batch words or
       a stalled receive side.
   * - Invalid owner (9 to 15)
     - Dropped at the allocator, counted in IDS_INVALID, never counted in
       IDS_BINNED.
   * - A batch word that arrives while the link is not UP
     - Discarded and counted in RX_DISCARDS of that port.

5. Throughput
=============

The following table gives the throughput figures and the conditions under which
they hold. A figure is counted over a steady window in xclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Value
     - Conditions
   * - IDs binned per xclk cycle (IDS_BINNED)
     - 8
     - Every source stream valid in every cycle, every link UP with a credit
       round trip of 80 pclk cycles or less (72 when every delta takes 3
       bytes), return streams ready, and owners spread evenly over the nine
       chips, so that the eight IDs ranked together never hold more than two
       for one destination. For example, slot j of beat n of source s may
       carry owner (2 x floor(s/2) + j + n) mod 9, which gives the eight IDs of
       a group eight different owners while the sources keep pace.
   * - IDs tested per xclk cycle (IDS_NEW plus IDS_SEEN)
     - 8
     - The traffic of the first row at the same time, with every ID new and
       ``ret_ready`` high in every cycle. Every peer sends batches of 16 IDs
       at 8/9 ID per pclkN cycle (one batch every 18 cycles). The IDs of a
       batch are 16 consecutive local IDs, so one falls in each bank, and the
       first may fall in any bank, with no phase relation between the peers.
       The local IDs from the sources, one in nine, are ascending.
   * - IDs binned per xclk cycle with random owners
     - below 8, reported
     - As the first row, with owners drawn at random. A cycle in which three
       or more of the ranked IDs go to one destination grants fewer than
       eight.
   * - IDs tested per xclk cycle with random bank numbers
     - below 8, reported
     - As the second row, with bank numbers drawn at random. Bank collisions
       lose slots that are not recovered. The figure is measured and
       reported, and has no target.

The first two rows are one load and hold together. The eight peers send
64/9 IDs per cycle and the sources 8/9 local IDs, which makes the 8 tested IDs.
Eight tested IDs per cycle is the peak of the 16 banks, which complete one
read-modify-write every two cycles each. The peers' IDs reach the banks in
groups of four, in cycles that the crossings decide, and the bank queues and
return FIFOs even out the arrivals. A bank queue holds 8 IDs, so that each
bank keeps a second ID for its pair when the nine streams reach it with
unrelated phases.

The top testbench's run ``test=workload`` measures both figures in one window
of 2,000 xclk cycles after 600 cycles of warm-up, with the traffic above,
CHIP_ID 4, BATCH_TIMEOUT 32, one-way lane delays of 8 to 43 pclk cycles and
the remote IDs of each owner ascending in steps of 1 to 3. It counts the IDs
taken at the ``src_`` pins and the vertices taken at the ``ret_`` pins. The
run ``test=phases`` measures the same figures with peers of unrelated
phases, each sending batches of 16 consecutive IDs of its own range every
18 cycles, 0 to 17 cycles apart and each batch 16 to 31 IDs after the last,
and with the sources' local IDs ascending in the order presented. It reads
the counters and the pins over 8,000 xclk cycles after 600 cycles of
warm-up, with CHIP_ID 8 and BATCH_TIMEOUT 16, and holds each figure to 7.99
a cycle or more. The rate of 8 is met as an average over the window, not in
every cycle.

6. Link partner rules
=====================

A link partner (peer) that follows these rules exchanges batches with a port
without loss. The word formats are given in the specification, section 5, and
the link states in section 7. The peer and the port use the same rules, so the
port itself obeys every rule below.

#. Words are sent one per pclkN cycle with valid high. A batch (header and its
   payload words) is sent in consecutive cycles with valid high. A valid-low
   cycle inside a batch ends it, and the receiver drops the rest.
#. A batch is sent only while the link is UP and only when the sender holds
   credits for all of its words (header and payload). The sender subtracts the
   word count when it sends the header. Credits start at zero after every
   reset and after every INIT received while UP.
#. A CREDIT word adds its count (1 to 64) to the receiver of that word.
   Outstanding credits never exceed 64, the depth of the receive FIFO.
#. The receiver of batch words grants credit as its receive FIFO drains. A port
   grants with a CREDIT word when 16 or more words are due, or when any are due
   and no batch word has arrived for 16 cycles. A peer may grant by any rule
   that keeps the outstanding total at 64 or below.
#. After a reset, a side sends nothing and discards every received word for 512
   pclk cycles (QUIET). It then sends INIT, and repeats it every 1,024 cycles
   until it hears INIT or INIT_ACK. Words other than INIT and INIT_ACK are
   discarded in this state.
#. Every INIT is answered with INIT_ACK. A side that hears INIT or INIT_ACK
   after its own reset goes UP and grants its free space (64) in one CREDIT.
   A side that owes an INIT_ACK sends it before any CREDIT.
#. A side that hears INIT while UP answers INIT_ACK, sets its own send credits
   to zero and grants its free space again. A batch being sent is finished
   first. INIT_ACK heard while UP is ignored.
#. INIT and INIT_ACK are always sent with a valid-low cycle just before them,
   so that a receiver that is inside a cut-off batch sees the gap first.
#. CREDIT, INIT and INIT_ACK are sent only between batches, and the receiver
   recognizes them only there. A CREDIT's count is fixed in the cycle in which
   it is sent.
#. The round trip, from a word sent at a pin to the reply that it causes at the
   same pin, must be below 512 pclk cycles. The credit pool covers a round trip
   of 80 cycles at the evenly spread load with IDs spread over the slice, and
   72 cycles when every delta takes 3 bytes. A longer round trip works but
   costs throughput.

The port checks what it receives and handles errors as follows. In QUIET
every received word is discarded and counted in RX_DISCARDS, and no error is
counted.

* A header with an unknown type, an ID count of 0 or above 16, or a payload
  count of 0 or above 13 is counted in RX_ERRORS. Every following valid word
  is discarded and counted in RX_DISCARDS until a valid-low cycle is seen.
  CREDIT words discarded in this way are lost until the next INIT.
* A batch cut by a valid-low cycle is counted once in RX_ERRORS. IDs of the
  batch that were already passed on stay.
* A batch whose payload breaks the coding rules of the specification,
  section 5.5, is counted once in RX_ERRORS. IDs of the groups before the
  faulty group stay, and the rest is dropped.
* A CREDIT that would take the credits above 64 saturates them at 64 and is
  counted in RX_ERRORS. A CREDIT with a count of 0 is ignored.
* A batch word that finds the receive FIFO full, because the peer sent beyond
  its credits, is discarded and counted in RX_DISCARDS.
* Non-zero padding bytes, and bits outside the defined fields of CREDIT, INIT
  and INIT_ACK, are ignored.

Ignored words (a CREDIT of 0, and INIT_ACK while UP) are not counted in
RX_DISCARDS.

7. Registers
============

The register map is 32 bits wide, with byte addresses on ``apb_paddr`` and
word-aligned registers. All registers except the APB interface itself are held
in the xclk domain and are reset by ``xrst_n`` only. The following table lists
them.

===========  ===================  ======  =============  =======================================
Address      Name                 Access  Reset          Contents
===========  ===================  ======  =============  =======================================
0x000        ID                   RO      0x4658_5501    Block identity
0x004        CTRL                 RW      see text       Bit 0 ENABLE, bit 1 FLUSH, bit 2 CLEAR
0x008        STATUS               RO      see text       Bit 0 IDLE, bit 1 CLEAR_BUSY,
                                                         bit 2 FLUSH_BUSY, bits 15:8 LINK_UP
0x00C        CHIP_ID              RW      0x0000_0000    Bits 3:0, this chip's number (0 to 8)
0x010        SLICE_BASE           RW      0x0000_0000    Bits 12:0, upper bits of returned vertices;
                                                         refused while ENABLE is 1
0x014        BATCH_TIMEOUT        RW      0x0000_0100    Bits 15:0, in xclk cycles
0x018        IRQ_STATUS           W1C     0x0000_0000    Bit 0 FLUSH_DONE, bit 1 CLEAR_DONE,
                                                         bit 2 RX_ERROR, bit 3 LINK_DOWN
0x01C        IRQ_ENABLE           RW      0x0000_0000    Bits 3:0, one per IRQ_STATUS bit
0x100        IDS_BINNED           RO      0              Valid IDs granted to bins and local queue
0x104        IDS_LOCAL            RO      0              Of those, local IDs
0x108        IDS_INVALID          RO      0              IDs dropped for an invalid owner
0x10C        IDS_NEW              RO      0              IDs found clear, set and returned
0x110        IDS_SEEN             RO      0              IDs found already set
0x200+16N    BATCHES_SENT         RO      0              Port N, batches sent
0x204+16N    BATCHES_RECEIVED     RO      0              Port N, batch headers taken by the decoder
0x208+16N    RX_ERRORS            RO      0              Port N, receive errors
0x20C+16N    RX_DISCARDS          RO      0              Port N, received words discarded
===========  ===================  ======  =============  =======================================

Bits not listed read as 0 and are ignored on write. The counters are 32 bits
wide and wrap. A counter that counts several events in one cycle adds them all.
A read returns the value at the xclk cycle in which the request is seen there.
Events reach the registers through registers along the spine, so a counter
counts an event 2 to 6 xclk cycles after it occurs, and STATUS.LINK_UP and the
IRQ_STATUS bits RX_ERROR and LINK_DOWN follow their ports 3 to 4 xclk cycles
after the partition pins.

BATCHES_RECEIVED counts every well-formed header that the decoder takes from
the receive FIFO, including those of batches that are later cut or found
malformed. A header discarded by the framing, in HUNT or while the link is not
UP, is not counted.

The CTRL bits act as follows.

* ENABLE opens the source streams. While it is low, ``src_ready`` is low and no
  new IDs are taken. IDs already inside the unit are still binned, sent, tested
  and returned, and the links and the receive side keep running.
* FLUSH written as 1 starts a flush (section 4). It reads 1 until the flush is
  done, then 0, and IRQ_STATUS.FLUSH_DONE is set.
* CLEAR written as 1 starts a bitmap clear (section 4). It reads 1 while any
  clear runs, including the one after ``xrst_n``. At the end of a clear started
  here IRQ_STATUS.CLEAR_DONE is set.

STATUS.IDLE is high when no ID has been held anywhere in the unit (source
FIFOs, bins, ports, queues, banks and return FIFOs), every port has been idle
and no clear has run for 16 consecutive xclk cycles. It therefore rises at
least 16 xclk cycles after the last ID leaves, and falls a few xclk cycles
after an ID is taken. A beat shown on ``ret_valid`` counts as returned, and IDs
behind it as held. STATUS.CLEAR_BUSY and STATUS.FLUSH_BUSY read as
CTRL.CLEAR and CTRL.FLUSH. STATUS.LINK_UP[N] is high while port N is UP.
After ``xrst_n``, CTRL reads 0x0000_0004 (CLEAR 1) while the bitmap clear
runs and 0x0000_0000 after it. STATUS reads IDLE 0 and CLEAR_BUSY 1 while the
clear runs, then IDLE 1 and CLEAR_BUSY 0 with all links down until they come
UP.

The IRQ_STATUS bits are set by these events: FLUSH_DONE at the end of a flush,
CLEAR_DONE at the end of a clear started through CTRL (not the clear that
follows a reset), RX_ERROR when any RX_ERRORS counter counts, and LINK_DOWN when
any LINK_UP bit falls. A write of 1 clears a bit, a write of 0 leaves it.
``apb_irq`` is high while any bit of IRQ_STATUS is set together with its
IRQ_ENABLE bit. It follows the registers within 8 aclk cycles.

7.1 APB timing and errors
-------------------------

Every access takes a setup phase and an access phase. The access phase lasts
until ``apb_pready`` is high, which takes one or more wait states because the
registers are in the xclk domain. An access completes with ``apb_pready`` high
for exactly one aclk cycle, at most 12 aclk cycles after the first
access-phase cycle, which covers the return of the previous access's handshake
and the xclk cycle in which the access is copied into xclk registers.
``apb_prdata`` and ``apb_pslverr`` are valid only in that cycle.

An access completes with ``apb_pslverr`` high, writes nothing and reads 0, in
the following cases:

* the address is not in the map, or ``apb_paddr[1:0]`` is not 0,
* a write to a read-only register (ID, STATUS or a counter),
* a write to CHIP_ID of a value above 8, taken over the whole 32-bit word, or
  while CTRL.ENABLE is 1,
* a write to SLICE_BASE while CTRL.ENABLE is 1.

An access that starts, or is pending, while the xclk domain is in reset is held
in wait states until the xclk domain has left reset, and is then carried out on
the reset values. The 12-cycle bound applies outside reset.

8. Resets at the ports
======================

Each reset can act alone. The following table gives what each one does as seen
at the pins. The order of the internal steps and the minimum length of each
reset are given in the specification, section 11. While a domain is in reset,
no port whose logic it clears accepts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Ports that close
     - Lost
     - Kept and counted
   * - ``xrst_n``
     - ``src_ready`` low, ``ret_valid`` low, every ``phyN_tx_valid`` low, APB
       accesses held in wait states. After release the links run QUIET and
       INIT, and the bitmap clear runs before the banks take IDs.
     - Every ID inside the unit, the configuration, the counters and the
       bitmap. Words received during the reset and QUIET are discarded.
     - Nothing kept. Words discarded after release are counted in
       RX_DISCARDS.
   * - ``frst_n``
     - ``src_ready`` low and ``ret_valid`` low until the reset ends.
     - Beats in the source FIFOs and IDs in the return FIFOs, including new
       IDs that reach a return FIFO while it is closed. Those IDs were counted
       in IDS_NEW and their bits are set, but they are not returned.
     - Bins, ports, links, bitmap, configuration and counters are kept.
       Banks wait while their return FIFO is closed.
   * - ``arst_n``
     - The APB interface. An access in progress is abandoned, and a write in
       it is applied whole or not at all. ``apb_irq`` is low until the
       interface is out of reset.
     - Nothing of the traffic or the configuration.
     - Traffic, configuration, counters and IRQ state are kept.
   * - ``prstN_n``
     - ``phyN_tx_valid`` low, and low for QUIET after release. Port N takes
       no IDs from its bin.
     - The IDs held in port N (its partial batch, its send FIFO, its receive
       FIFO and decoder), and the four beats of the send allowance that were
       in flight to it. The peer's batch that was being received is dropped.
       Events of the port not yet counted when it is reset are lost.
     - IDs for port N wait in bin N. LINK_UP[N] falls and LINK_DOWN is set.
       Words discarded in QUIET and INIT_WAIT count in RX_DISCARDS. Other
       ports are not affected.

An ID lost in a reset is neither returned nor sent. The testbench treats the
IDs in the places listed above as possibly lost, and every other ID as
delivered.

A port stays closed (ready low, or APB wait states) until its own synchronized
reset and every synchronized copy of the reset that reaches it through a
crossing have been released. This takes at most three edges of each clock on
the way after the pin rises, and five xclk edges for the top's xclk logic,
which takes ``xrst_n`` through a tree of registers (specification,
section 11.1). It then opens without further delay. An access
presented in the first cycle after the pin rises, and held as the protocol
requires, is therefore taken once the port opens and is handled completely.
After ``xrst_n`` the source streams stay closed until software sets
CTRL.ENABLE, and the links need QUIET and INIT before batches flow.

A reset of the peer is seen at a port as a cut batch (one RX_ERRORS count),
words discarded until the peer's INIT, and a renewed grant of credits. The
batches that the port sends while the peer is resetting are discarded by the
peer, and the port's later batches wait for the peer's new credits.
