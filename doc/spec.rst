..
   ----------------------------------------------------------------------------
   spec.rst  Specification, floorplan and clocking of the exchange unit
   ----------------------------------------------------------------------------

=====================================
Anyang-FXU specification
=====================================

1. Design overview
==================

The frontier exchange unit (FXU) sits on each of the nine accelerator chips of a
board, which are fully connected by PHY lanes. Each chip owns a ninth of the
vertices. The unit takes vertex IDs from eight traversal engines, sends each
remote ID to the chip that owns it, and keeps the visited bitmap of the current
512k-vertex slice of this chip's own vertices. IDs that the peers send, and IDs
that this chip owns itself, are tested against the bitmap, and those whose bit
was clear are set and returned to the engines.

The unit is built in ASAP7 for an exchange clock (xclk) of 1.5625 GHz, one
32-bit word per cycle of a 50 Gb/s lane. It has two levels. The top level
``fxu`` holds the shared logic and all 32 SRAMs. The partition ``fxu_port``
holds the link logic of one PHY port. It is hardened once and placed eight
times, as ``u_port0`` to ``u_port7``. The planned size is about 300,000 placed
instances, 33,000 in each partition and 38,000 at the top, which sets the batch
size to 8 IDs. As built, the top is larger than planned, and the unit has
about 406,000 placed cells on the final layout, taps aside (section 18).

The ports, the register map and the behaviour seen at the pins are given in the
interface document. This document gives the internal design, the link protocol,
the timing bounds and the physical plan.

2. IDs and owner mapping
========================

A source ID is 23 bits wide, a 4-bit owner chip (bits 22:19) and a 19-bit
slice-local ID (bits 18:0). The register CHIP_ID holds this chip's number,
0 to 8. Owners are mapped to ports as the following table gives.

=========================  ====================================================
Owner                      Destination
=========================  ====================================================
``owner == CHIP_ID``       Local queue, tested against this chip's bitmap
``owner < CHIP_ID``        Port ``owner``
``CHIP_ID < owner <= 8``   Port ``owner - 1``
``owner >= 9``             Dropped and counted as invalid
=========================  ====================================================

Only the 19-bit local ID travels on a link. A slice-local ID selects visited
bank ``id[3:0]``, row ``id[18:11]`` and bit ``id[10:4]``, so consecutive IDs
fall on consecutive banks. A new ID of bank b is returned on stream ``b >> 1``
as the 32-bit vertex number ``{SLICE_BASE[12:0], id[18:0]}``.

The return FIFOs hold only the row and bit of each new ID, 15 bits, since the
bank follows from the FIFO. The bank bits and SLICE_BASE are added on the fclk
side, and SLICE_BASE comes from a copy that is synchronized to fclk by two
flops and is taken as static. CHIP_ID and SLICE_BASE are therefore written only
while CTRL.ENABLE is 0, and SLICE_BASE only while no ID is being returned. The
registers refuse a write to either while ENABLE is 1. The beat register, and
the skid entry that holds an ID popped behind a held beat, load SLICE_BASE
together with the ID. A beat held on the pins therefore keeps its whole value
until it is taken, whatever SLICE_BASE does by a write or by ``xrst_n``.

3. Units and pipelines
======================

3.1 Units
---------

The data path has two directions. On the send side, IDs enter from the fabric,
are binned by owner, wait in the bin SRAMs and are batched, coded and sent by
the port partitions. On the receive side, each partition decodes the peer's
batches, and the top sets the visited bits and returns new IDs. The following
table lists the units with the first estimate of synthesized cells at a batch
size of 16, made before synthesis. Section 18 gives the counts.

========================  =========  =====================================================  =======
Unit                      Level      Function                                               Cells
========================  =========  =====================================================  =======
``fxu_src_ingress`` x8    top        Asynchronous FIFO fclk to xclk, 8 beats of two IDs     5,000
``fxu_alloc``             top        Owner decode, allocator and crossbar, two groups of    5,000
                                     8 candidates to 8 bins and the local queue
``fxu_bin`` x8            top        Six-ID staging row, two SRAM banks in ping-pong,       7,000
                                     serializer to the port
``fxu_local_queue``       top        Local IDs into the visited arbiter                     500
``fxu_visit_arb``         top        34 candidates to 16 bank queues, one ID a bank a       6,000
                                     cycle out
``fxu_visit_bank`` x16    top        Read, read register, bit test, same-row merge, write   9,000
``fxu_ret_egress`` x8     top        Two one-ID asynchronous FIFOs xclk to fclk, read as    4,000
                                     beats of two
``fxu_regs``              top        APB registers, counters, clear and flush control       4,000
``port_collect``,         partition  Batch collection and sorting network                   11,000
``port_sort``
``port_pack``             partition  Duplicate drop, delta coding, groups, word packing     4,000
``port_link_tx``,         partition  Asynchronous FIFOs, framing, credits, link             6,500
``port_link_rx``                     initialization
``port_decode``           partition  Group walk at one group per cycle, four IDs out        4,000
========================  =========  =====================================================  =======

SRAMs, clock gates, clock multiplexers and synchronizers stand behind the
wrappers ``fxu_sram``, ``fxu_clock_gate``, ``fxu_clock_mux``, ``fxu_sync`` and
``fxu_reset_sync``, which both levels use. Every crossing between clocks is an
``fxu_async_fifo`` (Gray-coded pointers through a two-flop ``fxu_sync``,
pointers that step by exactly one per transfer) or a two-flop synchronizer of a
level or of a counter that steps by one. The source and return FIFOs use
``fxu_async_fifo_gated``, the same FIFO with a clock gate on each storage
entry.

Registers that only carry signals along the spine are instances of ``fxu_spine_stage``
(data with valid bits), ``fxu_spine_pipe`` (status bits),
``fxu_config_stage`` (configuration) and ``fxu_reset_tree`` (the xclk reset).

3.2 Send path
-------------

Each source stream enters through an eight-beat asynchronous FIFO whose head
beat is held in an output register, from which the allocator takes it. The
allocator serves the eight sources in two groups, even and odd, which take
turns. A group is ranked in one cycle and its grants are applied in the next,
so each group holds a two-cycle loop and a cycle ranks at most eight
candidates, the two IDs of the head beats of four sources. An ID passes unless
two IDs ahead of it in the rotating order request the same destination, which
grants at most two to each destination (eight bins and the local queue). The
order within a group rotates every second cycle, so that no source starves.
Owners are decoded when a beat is taken from its head register, and invalid
owners are dropped then. A head beat is replaced once both of its IDs are granted or
dropped, and a granted ID is never granted twice. The head, grant and take
form a short loop, so the source FIFOs and the allocator sit together at the
west end. The allocator always drains its heads, and CTRL.ENABLE stops intake
at the source FIFOs.

Eight IDs are binned in a cycle only when the eight ranked IDs hold no more
than two for any destination. Owners spread evenly in the order of the beats
meet this in every cycle, and random owners do not.

The crossbar output is registered at the allocator and again at each bin. The
far bins (2, 3, 6 and 7), up to 500 um away, get two more registers, one
beside the allocator and one at mid-spine, and their room signal one more at
mid-spine. Spine buses get a register about every 300 um. A bin asserts room
only while it can take two IDs a cycle for at least the next 12 cycles, and
the loop from its room register through the allocator back to its input
register is 12 cycles or less for every bin, so the allocator never sends to a
bin that cannot take the IDs still in flight. The local queue works the same
way with a loop of 6 cycles or less. It holds 32 local IDs, which covers
the IDs that wait for their bank while the banks run at their peak. While
the local queue has no room, the allocator grants no ID to any source, and
not only to those whose head beat holds a local ID. The sources then stall
together and keep the common pace on which an even spread of owners rests,
which a stall of some sources alone would lose for good.

A bin writes its six-ID staging row to SRAM when the row is full, when the
batch timeout expires or during a flush. A row word holds six 19-bit IDs (slot
i at bits ``19i+18:19i``) and a count of 1 to 6 in bits 116:114, with the other
bits zero. Rows alternate between the bin's two banks by row parity, so a write
and a read in one cycle go to different banks, and a one-row write buffer
absorbs the case where both fall on one bank. A bin holds 512 rows. Its read
side serializes rows into beats of two IDs toward the port, under the send
allowance of section 9.

In the partition, ``port_collect`` gathers up to BATCH IDs, ``port_sort`` sorts
them, and ``port_pack`` drops duplicates, codes the deltas and packs the words
of the batch into the send FIFO. The pclk side of ``port_link_tx`` sends a
batch when the whole batch is in the send FIFO and it holds credits for all of
its words.

The sorting network compares 20-bit keys, a flag above the 19-bit ID. The flag
is set on every position past the batch's count, so that these positions sort
after every present ID. A comparator decides by the flags alone when they
differ and compares the IDs only when the flags are equal. The ID of an absent
position, whose storage may never have been written since reset, therefore
never decides a swap with a present one, and no unknown value reaches the
swap in a four-state simulation.

3.3 Receive path
----------------

The pclk side of ``port_link_rx`` registers the PHY inputs, frames the words in
the next cycle, takes out the control words and writes batch words into the
receive FIFO at the second edge after the word was sampled. The FIFO holds its
head word in a register, so that the decoder can decode it in the cycle in
which it takes it. ``port_decode``
reads the FIFO on xclk and walks one four-ID group per cycle. Its group walk,
which takes the next group's position from the current class byte, is a
one-cycle loop through one register. A stage ahead of the loop computes the
next-group position for every byte position of the window, so that the loop
itself is a select of small values and a short add. The decoder emits whole
groups, so an ID leaves the receive FIFO in the cycle in which the last word
holding a byte of its group leaves it. It reaches the ``rx_`` port register 4
xclk cycles later.

At the top the ``rx_`` outputs of each port reach a receive queue of groups at
the visited arbiter, which sits at the middle of the spine. Ports 1 and 5, which
lie beside the arbiter, reach it directly. The other six pass one spine
register on the way. A queue holds four groups behind its head register, and
five when a spine register lies ahead of it. It raises ``rx_ready`` only in a
cycle after which its storage holds no group, which leaves room for the group
of the ready register's own cycle, the four of the receive allowance and the
one in the spine register. The bank of each ID is decoded as the group enters
the head register.

The arbiter grants the IDs of a port's head group one at a time into 16 bank
queues of depth 8, so that one busy bank does not hold the others, and pops the
group when all of its IDs are granted. A granted ID is registered in a write
stage and enters its bank queue in the next cycle. One ID a bank a cycle leaves
the bank queues through a transport register to its bank, and only when the
bank can take it. The arbiter keeps a copy of each bank's pair schedule for
this.

3.4 Configuration, status and reset distribution
------------------------------------------------

The registers sit at the west end, and the units that they serve lie up to
500 um away along the spine. Every signal between them passes registers on
the spine, as the following table gives.

=====================================  =================================================
Signal                                 Registers on the way
=====================================  =================================================
FLUSH and BATCH_TIMEOUT to the bins    2 for columns 0, 1, 4 and 5, 3 for columns 2, 3,
and ports                              6 and 7
Port status (``stat_``) and bin        3, then the counter or monitor register
status to the registers and idle
monitors
Bank hits, misses and clear status     Input register and partial sums in
to the counters                        ``fxu_visit_events``, then the counter input
                                       register, and one more for banks 4 to 7 and
                                       12 to 15
xclk reset to each region              2, in ``fxu_reset_tree``
=====================================  =================================================

A new flush setting therefore reaches a bin 2 or 3 xclk cycles after the
register changes, and a new timeout setting one cycle later, because each bin
makes its timeout test a cycle ahead. A counter counts an event 2 to 6 xclk
cycles after the event at its unit. STATUS.IDLE is raised only after every unit has reported
idle for 16 consecutive xclk cycles, which is longer than any of these
delays, so an ID passing between two units is never missed. FLUSH waits
31 xclk cycles after it starts before it looks at the send side's idle
report, for the same reason.

An APB access is copied into xclk registers one cycle before it is decoded and
served. This adds one xclk cycle to every access, which the access bound of
the interface document, section 7.1, covers.

4. Visited update
=================

4.1 Pair pipeline
-----------------

Each visited bank is one single-port 256x128 SRAM, which has no write mask, so
every update reads the row and writes the whole row. A bank works in pairs of
operations: read A, read B, write A, write B. The following table gives the
pair cycle by cycle, where t is the rising xclk edge at which the SRAM takes
A's read.

=======  ==================  ==============================  ===============================
Edge     SRAM                Registers                       Logic in the following cycle
=======  ==================  ==============================  ===============================
t        read row of A                                       A's mask decoded from its bit
t+1      read row of B       A's row, A's mask               A's bit test, A's write data,
                                                             B's mask (with A's bit if same
                                                             row)
t+2      write A             B's row, B's mask, A's result   B's bit test, B's write data
t+3      write B             B's result
t+4      next pair, read A'
=======  ==================  ==============================  ===============================

The write data is the registered row ORed with the registered mask, one OR gate
from the read register to the SRAM. When A and B address one row, B's mask also
carries A's bit, because B read the row before A's write. The bit test drives
only the hit flag and the return of the ID. B is a hit when its bit was set in
the row it read or when A set the same bit. B may be empty, and such a pair
takes three cycles, since the next read may follow A's write.

The bank queue releases no ID to a bank while the bank's return FIFO is
closed, or while that FIFO holds five or more IDs, counting those in the
return stream's input and entry registers. The stall goes to the bank queue
directly and not through the bank, so at most four IDs can still reach the
FIFO after it rises, and its eight entries hold them.

A bank completes one read-modify-write every two cycles, so 16 banks set at
most eight bits per cycle. This is the peak rate, and it is reached only when
new IDs fall evenly on the banks.

4.2 Bitmap clear
----------------

The clear writes zero to the 256 rows of every bank in 256 cycles, once the
pairs in flight are written. It runs after every ``xrst_n`` and on CTRL.CLEAR.
The banks take no IDs during the clear. Because the SRAM contents are not
defined at power-up, the bitmap is valid only after the first clear.

5. Link word formats
====================

Each PHY lane carries one 32-bit word per pclk cycle in each direction, with a
valid bit. Header and control words carry their type in bits 31:28.

5.1 Word types
--------------

The following table gives the header and control words bit-exact.

===========  ====  ================================================  =========================
Word         Type  Fields                                            Other bits
===========  ====  ================================================  =========================
BATCH        0x1   27:23 ID count (1 to 16), 22:18 payload words     17:0 zero, ignored
                   (1 to 13)
CREDIT       0x2   6:0 credit words (1 to 64)                        27:7 zero, ignored
INIT         0x3                                                     27:0 zero, ignored
INIT_ACK     0x4                                                     27:0 zero, ignored
===========  ====  ================================================  =========================

Any other type in a header position is malformed.

5.2 Payload
-----------

The payload is a byte stream, placed in the words least significant byte first
(byte 0 in bits 7:0, byte 1 in bits 15:8). The encoder sorts the batch's local
IDs in ascending order and drops duplicates. It codes the first ID against zero
(the delta may be 0) and each later ID against the previous one (the delta is at
least 1). The header's ID count is the count after duplicates are dropped.

The deltas go in groups of four. Each group starts with a class byte, and the
class of ID k of the group (k = 0 to 3) is in bits 2k+1:2k. The following table
gives the classes.

=====  ============================================================
Class  Meaning
=====  ============================================================
0      1-byte delta (up to 255)
1      2-byte delta (up to 65,535)
2      3-byte delta (up to 524,287)
3      No ID. Only in the last group, after its last ID
=====  ============================================================

The class is the smallest byte count that holds the delta. The deltas of a
group follow its class byte, least significant byte first. After the last group
the payload is padded with zero bytes to a whole word.

5.3 Sizes
---------

The payload word count is ``ceil(bytes / 4)``, where bytes is the number of
groups plus the sum of the delta bytes. The largest batch of 16 IDs has 4 groups
and 48 delta bytes, 52 bytes or 13 words, so a batch is at most 14 words with
its header. A batch of 8 IDs is at most 2 + 24 bytes, 7 words, or 8 words with
its header.

A port sends batches of at most BATCH IDs, 8 in this design, and receives
batches of up to 16 IDs, the largest that the format carries. Ports built with
any BATCH from 8 to 16 therefore work together.

5.4 Example
-----------

The IDs 5, 5, 300 and 70,000 form a batch of three IDs with deltas 5, 295 and
69,700, of classes 0, 1 and 2. The class byte is ``0b11_10_01_00`` = 0xE4 and
the payload is the bytes E4 05 27 01 44 10 01, padded with one zero byte. The
batch is the words 0x1188_0000, 0x0127_05E4 and 0x0001_1044.

5.5 Decoder checks
------------------

The decoder finds a batch malformed when a class 3 precedes a valid class, when
a class 3 appears in a group other than the last, when a group runs past the
payload word count, when an ID exceeds 2^19 - 1, when a delta after the first
is zero, or when the number of IDs differs from the header's count. It then
stops emitting IDs of that batch (IDs already emitted stay), skips to the end
of the batch and counts one receive error. Bytes and whole words after the
last group are padding and are ignored, whatever they hold.

5.6 FIFO entries
----------------

Both link FIFOs are 33 bits wide, ``{marker, word}``. In the send FIFO the
marker is 1 on a batch header. In the receive FIFO the marker is 1 on a batch
header and on an ABORT entry, ``{1'b1, 32'hF000_0000}``. The pclk side writes
an ABORT entry when a batch is cut by a valid-low cycle, and the decoder drops
the rest of the batch there and counts one receive error. A cut batch was
charged for all its words and has written fewer, so the ABORT entry always fits
in the space that the sender was charged for. Only batch words and ABORT
entries enter the receive FIFO. Control words never do.

6. Framing and flow control
===========================

6.1 Framing
-----------

A batch, its header and its payload words, is sent in consecutive pclk cycles
with valid high. CREDIT, INIT and INIT_ACK are sent only between batches. INIT
and INIT_ACK are always preceded by a cycle with valid low, so that a receiver
inside a batch that its sender abandoned sees the gap before the INIT. A CREDIT
may follow the last word of a batch directly.

The receiver frames the words on the pclk side in three states.

========  ==================================================================
State     Behaviour
========  ==================================================================
HUNT      Discards every valid word (counted) until a valid-low cycle, then
          goes to IDLE. The receiver starts in HUNT after its own reset.
IDLE      The next valid word is a header or control word. Control words
          are recognized only here, between batches, and are handled on the
          pclk side. A well-formed BATCH header is written to
          the receive FIFO and the state goes to PAYLOAD(n). A malformed header
          is counted as an error and the state goes to HUNT.
PAYLOAD   Writes each valid word to the receive FIFO. After the n-th the state
          goes to IDLE. A valid-low cycle writes an ABORT entry and the state
          goes to IDLE. The decoder counts the error when it reaches the ABORT.
========  ==================================================================

A header is malformed when its type is unknown, its ID count is 0 or above 16,
or its payload count is 0 or above 13.

The framing runs in every link state. In QUIET and INIT_WAIT (section 7) it
still follows headers and payload counts, but discards and counts the words
that it would write to the FIFO, so a payload word is never taken for an INIT.
In QUIET it takes no control word and counts no error, so every word received
there is discarded and counted in RX_DISCARDS. A malformed header still sends
the framing to HUNT.
Because a batch never contains a valid-low cycle, every valid-low cycle lies
on a batch boundary, and HUNT always ends aligned.

6.2 Credits
-----------

Credits are counted in words of the receiver's 64-word receive FIFO. The sender
spends them on the pclk side. The pclk side of ``port_link_tx`` holds the credit
count (0 to 64), starts a batch only when the whole batch is in the send FIFO
and the count is at least the batch's word count (header and payload), and
subtracts the word count when it sends the header. The encoder on xclk never
sees credits, so batches that wait in the send FIFO are never charged to an old
pool, and no credit total crosses between clocks.

The pclk side of ``port_link_rx`` keeps ``limit``, a 7-bit value modulo 128 that
gives the write-pointer position up to which the peer may write. The credit
due is computed as follows::

    due = (read pointer seen in pclk + 64) - limit   (modulo 128)

While the link is UP, the receiver sends CREDIT(due) and adds due to limit when
due is 16 or more, or when due is above 0 and no batch word has arrived for 16
cycles. The count is computed, and limit advanced, in the pclk cycle in which
the CREDIT word goes on the lane, and never held across an INIT. On leaving reset limit equals the write pointer (0), so the first CREDIT
after UP grants 64. On an INIT heard while UP, limit is set to the write
pointer, so the next CREDIT grants exactly the free space. A CREDIT that would
take the sender's count above 64 saturates it at 64 and counts an error.

6.3 FIFO depths
---------------

Credits must cover the credit round trip at the evenly spread load. With 8 IDs
binned per cycle and owners spread over nine chips, each port carries 8/9 ID
per xclk cycle. The credit round trip, 80 xclk cycles, is a property of the PHY
and the peer. The following table gives the words in flight over it.

=================================  ==============  ===============  ============
Batch                              Words per ID    Words per cycle  In 80 cycles
=================================  ==============  ===============  ============
16 IDs, all deltas of 3 bytes      14 / 16         0.78             62
8 IDs, all deltas of 3 bytes       8 / 8           0.89             71
8 IDs at random over the slice     6.6 / 8         0.73             59
=================================  ==============  ===============  ============

Eight IDs drawn at random over the 512k slice have deltas of about 58,000 on
average, so about two thirds take 2 bytes. A batch then takes about 21 payload
bytes and 6.6 words on average with its header. The receive FIFO has 64 entries (6 address
bits), and the credit pool is 64 words. At a batch size of 8 it covers the
80-cycle round trip for IDs spread over the slice, and 72 cycles when every
delta takes 3 bytes. A longer round trip, or a worse coding, lowers the rate
but never loses data.

The send FIFO has 32 entries. Because a batch is sent only when all of it is in
the FIFO, the FIFO must hold a whole batch while the previous one is being
sent. Two of the largest batches of the format take 28 entries, and the other
4 cover the pointer crossings in both directions. At a batch size of 8, four
batches fit.

The following table lists the other queues and their sizes.

==========================  =============  =================================================
Queue                       Depth          Reason
==========================  =============  =================================================
Source FIFO                 8 beats        Covers the pointer round trip of about 4.5 ns,
                                           5.4 fclk beats, at one beat per fclk cycle
Receive queue at arbiter    4 groups and   ``rx_ready`` is raised only when no group is
                            the head, 5    stored after the edge, which leaves room for the
                            behind a       group of the ready register's own cycle, the four
                            spine          of the receive allowance and the one in the spine
                            register       register
Bank queue                  8 IDs and a    One ID a bank a cycle in, one every two cycles
                            write stage    out. At the banks' peak the nine streams reach
                                           a bank with unrelated phases, and 8 IDs keep
                                           a backlog that covers their spread, so that
                                           the bank always has a second ID for its pair
Return FIFO (per bank)      8 IDs of       The bank queue stops at 5 held or on their way,
                            {row, bit}     which leaves room for the four IDs in flight
                                           behind the stall, and 5 cover the pointer round
                                           trip of about 4.5 ns at one ID per two xclk
                                           cycles
==========================  =============  =================================================

7. Link initialization
======================

Each port runs one link state machine in its pclk domain. The following table
gives its states.

===========  ==========================================================================
State        Behaviour
===========  ==========================================================================
QUIET        Entered after any reset of the port (``prst_n``, or ``xrst_n`` seen in
             pclk). For 512 pclk cycles the port sends nothing, discards every
             received word (counted) and holds no credits.
INIT_WAIT    Sends INIT, with valid low in the cycle before, and repeats it every
             1,024 pclk cycles. Takes only INIT and INIT_ACK, and discards other words
             (counted). On INIT it replies INIT_ACK and goes to UP. On INIT_ACK it goes
             to UP. Either way its first CREDIT (64) follows, and never ahead of the
             INIT_ACK that it owes.
UP           Batches flow. On INIT the port replies INIT_ACK, sets its send credits to
             0 and sets limit to the write pointer, so a grant of its free space
             follows. INIT_ACK is ignored.
===========  ==========================================================================

A batch being sent when INIT arrives is finished first. Control words are
inserted between batches, INIT and INIT_ACK with one valid-low cycle ahead.

The worst link round trip is the 80-cycle credit loop plus the longest time that
the peer may take before its reply, which is one batch of 14 words and the
valid-low cycle, about 95 pclk cycles in all. QUIET lasts 512 cycles, more than
five times that, so every reply to an INIT sent before a reset arrives during
QUIET and is discarded. A port that is reset twice within one round trip
therefore never takes the reply to its first INIT as the reply to its second,
and never holds more than 64 credits. INIT repeats after 1,024 cycles, more than
the round trip, so a second INIT is sent only when the first was lost.

A batch cut by the peer's reset was charged for words that never arrived.
These credits stay out until the peer's INIT sets limit to the write pointer,
which returns them. Cuts come only from a reset of the peer, which is always
followed by an INIT.

The grant rules give one grant per link initialization. When one end is reset,
the other hears its INIT while UP and grants its free space, and the reset end
grants 64 when it goes UP. When both ends are reset, each goes UP on the other's
INIT and grants 64 once.

8. Latency
==========

8.1 Receive to bitmap
---------------------

From the receive FIFO output cycle of the last word holding a byte of the ID's
group to the row written takes at most 12 xclk cycles when no bank conflict
delays the ID. The level barrier of the traversal depends on this bound. The
following table gives the edges that a conflict-free ID passes in the design.

===================================================  ===========  ===========
Stage                                                Ports 1, 5   Other ports
===================================================  ===========  ===========
Decoder, from the receive FIFO output to ``rx_``     4            4
Spine register ahead of the arbiter                  0            1
Receive queue head register                          1            1
Arbitration into the bank queue write stage          1            1
Bank queue write                                     1            1
Transport register to the bank                       1            1
Read, read register and write                        3            3
Total                                                11           12
===================================================  ===========  ===========

The bank's part is three edges, because a conflict-free ID is never the second
of a pair: an ID is second only when it follows another ID of the same bank.
The first budget kept four cycles for the bank and one spare. The write stage
of the bank queue and the spine register, both added to meet the clock, have
taken that cycle and the spare, so the six ports behind a spine register meet
the bound with no cycle to spare. The bank registers the result of the bit test
at the edge at which it writes the row. A new ID then reaches its return FIFO
at the west end through the FIFO's input register, and for the far streams (2,
3, 6 and 7) through one more register at mid-spine, as section 8.2 counts.

The table holds for a group that finds the decoder and the receive queue free.
Two cases add edges in the decoder part, and the bound is missed by up to two
edges. The receive queue lowers ``rx_ready`` for one cycle after every group
that it takes, even one that goes straight to its head register, so the decoder
stalls a cycle when its next group completes then. A group that ends in the
same receive FIFO word as the group ahead leaves the decoder a cycle after it,
since the decoder sends one group a cycle. The receive latency check of the
project (``make check-latency``) measures every conflict-free ID in simulation,
from the decoder's read of the word to the bank's row write, and reads 11 to 14
edges (run verif-4). The part from ``rx_`` to the row write is always as
tabled.

8.2 Pin to pin
--------------

The testbench cannot see the receive FIFO. It checks the bound at the pins, on
IDs that meet an otherwise quiet unit (no other ID for the same bank or return
stream in flight, ``ret_ready`` high). The bound runs from the rising pclkN edge
at which the port samples, at ``phyN_rx_data``, the last word holding a byte of
the ID's group, to the first rising fclk edge at which ``ret_valid`` is sampled
high with that vertex in the beat. The following table gives its parts, each
counted as the worst number of edges of the clock that ends it.

=====================================================  ========  ========
Part                                                   Edges     ns
=====================================================  ========  ========
Framing, from the PHY input register to the receive    2 pclk    1.280
FIFO write
Write pointer through two flops in xclk, one edge      4 xclk    2.560
for a near miss, and the FIFO's head register
Receive FIFO output cycle to the row write and the     12 xclk   7.680
bank's result register (section 8.1)
Mid-spine register, return FIFO input register and     3 xclk    1.920
write
Write pointer through two flops to ``r_valid`` in      3 fclk    2.500
fclk, one edge for a near miss
Return beat register (``ret_valid``)                   1 fclk    0.833
Sampling edge of ``ret_valid``                         1 fclk    0.833
Total                                                            17.606
=====================================================  ========  ========

The testbench checks every such ID against 17.7 ns. IDs received on ports 1
and 5 take one xclk cycle less than the bound of section 8.1, and IDs
returned on the near streams (0, 1, 4 and 5) skip the mid-spine register.

8.3 Lone ID on the send path
----------------------------

A remote ID that meets an empty bin and an empty port waits for the batch
timeout twice, once in the bin and once in the port. The bin's timeout starts
at the edge at which its staging row takes the row's first ID, and the partial
row is written BATCH_TIMEOUT + 1 edges later. The port's timeout starts at the
edge at which the collection stores the batch's first ID, and the batch closes
BATCH_TIMEOUT + 1 edges later, or at that edge for a BATCH_TIMEOUT of 0. The
following table counts the path register by register in the RTL, from the
rising fclk edge at which the source beat is taken to the rising pclkN edge at
which the batch header is on ``phyN_tx_data``, with T for BATCH_TIMEOUT and
the link UP with credits. Each part is counted as the worst number of edges of
the clock that ends it, as in section 8.2.

=====================================================  ==========
Part                                                   Edges
=====================================================  ==========
Source FIFO, write pointer through two flops in xclk,  4 xclk
one edge for a near miss, and the head register
Allocator, one cycle for the group's turn, take, rank  4 xclk
and crossbar output register
Lane and mid-spine registers of the far bins (2, 3,    2 xclk
6 and 7)
Bin input register and staging row                     2 xclk
Bin timeout, to the row write                          T + 1 xclk
SRAM read, row queue and beat register at the port     3 xclk
pins
Port input register and collection                     2 xclk
Port timeout, to the closed batch                      T + 1 xclk
Launch register                                        1 xclk
Sorting network, six layers at BATCH 8                 6 xclk
Packing stages, batch buffer, group select and         9 xclk
assembly, header and payload word into the send FIFO
Write pointer through two flops in pclk, one edge for  4 pclk
a near miss, and the PHY output register
Total                                                  2T + 39
=====================================================  ==========

Because pclkN and xclk differ by 100 ppm at most, the pclk edges count as
xclk cycles in the total.

9. Partition ports
==================

Every data, configuration and status port of the partition is registered
inside it, with one flop at the pin. Only clocks, resets, ``test_mode``,
``scan_en`` and the scan chains are not. Status events of the pclk domain reach
xclk through an event counter that steps by one and are re-emitted as one-cycle
strobes. The partition leaves ``cfg_enable`` unconnected, and the top ties it
low, because CTRL.ENABLE acts only at the source FIFOs (section 3.2), and IDs
already in a port are sent whatever it is.

Because the ready signals are registered on both sides, they are permissions
to send with a fixed allowance:

* ``tx_ready``. After ``tx_ready`` falls at the partition pins in cycle t, the
  top may still present beats in cycles t to t+3, and none after that while
  ``tx_ready`` stays low. The partition takes every beat with ``tx_valid`` not
  zero. The collection decides ``tx_ready`` in the cycle before the pins show
  it and keeps it high only while it has space for 12 more IDs, the six beats
  that can follow the arrivals that its decision counted. A partial batch
  closes on the timeout or a flush only while no other batch waits, so that
  the unused entries of a closed partial batch never take that space. The
  partition thus absorbs the four beats at every BATCH from 8 to 16.
* ``rx_ready``. After ``rx_ready`` falls at the partition pins in cycle t, the
  partition may still present groups in cycles t to t+3, and none after that
  while ``rx_ready`` stays low. The top takes every group with ``rx_valid`` not
  zero, and its receive queue holds the four groups and those in its spine
  registers.

The xclk period is split between the levels at each port, 30% inside the
partition and 70% at the top but at the scan inputs, as the following table
gives. The PHY ports carry
224 ps of input and output delay against pclk at the pin.

==========================  ============  ===========  ============
Ports                       Clock         Inside       Outside
==========================  ============  ===========  ============
``tx_``, ``rx_``,           xclk 640 ps   192 ps       448 ps
``cfg_``, ``stat_``,
``scan_out``
``scan_in``                 xclk 640 ps   416 ps       224 ps
All, shift mode             xclk 4 ns     1,200 ps     2,800 ps
``phy_rx_``                 pclk          416 ps       224 ps
``phy_tx_``                 pclk          416 ps       224 ps
==========================  ============  ===========  ============

A scan input comes from one register or latch of the top's chain, so the top
takes 35% of the period there in the functional mode. The rest leaves room
for the hold delay that the first flop of each chain needs from an input at
the clock's mean arrival.

The PHY inputs change 224 ps after pclk at the pin, which is less than the
insertion delay of the partition's pclk tree at SS (about 250 ps). Their capture
flops therefore need about 40 ps of hold delay at SS on the 33 input paths.

10. Clocks and modes
====================

10.1 Clocks
-----------

The following table lists the clocks. SDC clock names equal their port names.
In the partition the PHY clock port is ``pclk``.

========================  ===========  ==========  =====================================
Clock                     Frequency    Period      Domain
========================  ===========  ==========  =====================================
``xclk``                  1.5625 GHz   640 ps      Top and every partition
``pclk0`` to ``pclk7``    1.5625 GHz   639.936 ps  Port N link and PHY lane N, timed at
                          ±100 ppm                 the fast end
``fclk``                  1.2 GHz      833.333 ps  Source and return streams, top only
``aclk``                  100 MHz      10 ns       APB interface, top only
``scan_clk``              250 MHz      4 ns        Every flop, shift mode only
========================  ===========  ==========  =====================================

The clocks are asynchronous to one another. Every path between two of them
passes an asynchronous FIFO or a synchronizer and is constrained as a maximum
delay without clock latency, with no hold check.

10.2 Modes and clock multiplexers
---------------------------------

There are two modes, as the following table gives. Both are signed off at the
same targets.

=======  ============  =========  =============================================
Mode     test_mode     scan_en    Clocks
=======  ============  =========  =============================================
func     0             0          Each domain on its own clock
shift    1             1          Every flop on scan_clk at 250 MHz
=======  ============  =========  =============================================

The top multiplexes xclk, fclk and aclk with scan_clk under ``test_mode``, at
their roots, in ``u_xclk_mux``, ``u_fclk_mux`` and ``u_aclk_mux``. Each pclkN
goes straight to its partition. The partition multiplexes its pclk with its
xclk port in ``u_pclk_mux``, and its xclk port carries scan_clk in shift mode.
In shift mode the pclk and xclk trees of a partition therefore carry one clock,
and the paths between them are timed as paths of one clock. The wrapper builds
each multiplexer from kit cells (an inverter and an AO22), because a mapped
behavioural multiplexer can gain a consensus term that passes both clocks in
functional mode.

10.3 Clock gating
-----------------

Clock gates are ASAP7 integrated clock gates behind ``fxu_clock_gate``, with
their test enable on ``scan_en``. One gate serves each bin (its staging row,
serializer and both SRAMs) and one each visited bank (its pipeline and its
SRAM). Every entry of the source and return FIFOs and of the receive and bank
queues has a gate of its own, opened when the entry is written. Where one
domain both resets and reads the gated flops (bins, banks, receive and bank
queues), the gate's enable is ORed with that domain's synchronized reset, so
that every such flop sees the synchronous reset. The storage of the source and
return FIFOs is read by the other clock and is never written by a reset. Its
gates open only on a write to the entry, because the far side may still read
an entry until the reset has crossed (section 11.2).

11. Resets
==========

11.1 Reset domains
------------------

The resets ``xrst_n``, ``frst_n``, ``arst_n`` and ``prst0_n`` to ``prst7_n``
(``prst_n`` in the partition) are asserted low and asynchronous at the pins.
ASAP7 scan flops have no asynchronous reset, so each clock domain that uses a
reset synchronizes it in ``fxu_reset_sync`` (two flops sampling the pin) and
resets its logic synchronously. The synchronized reset rises two or three edges
after the pin falls and falls two or three edges after the pin rises.

At the top, one net cannot carry the synchronized ``xrst_n`` across the die in
a cycle. It is therefore spread by a tree of two register levels, with one
copy at each level for every region: the registers, the west end, the status
monitors, the arbiter, the mid-spine registers and each of the eight columns
of bin and banks. The top's xclk logic thus enters and leaves reset four or
five xclk edges after the pin. The write sides of the return FIFOs take the
synchronizer's output itself, and the partitions synchronize ``xrst_n``
themselves, both at two or three edges. The following table gives what each
reset clears when it acts alone.

=============  ===================================================================
Reset          Clears
=============  ===================================================================
``xrst_n``     The xclk logic of the top (configuration, counters, bins, arbiter,
               banks and the xclk side of every FIFO), every partition in both of
               its domains, and through the FIFOs the fclk sides of the source
               and return FIFOs. The aclk side holds APB accesses in wait states
               while it sees the xclk side in reset. After release the bitmap
               clear runs and every link starts in QUIET.
``frst_n``     The fclk sides of the source and return FIFOs, and through the FIFO
               rule their xclk sides. Bins, banks and configuration are kept.
``arst_n``     The aclk side of the APB interface only. Configuration and traffic
               are kept.
``prstN_n``    Port N in both of its domains. The partition's pclk logic is reset by
               ``prst_n`` or ``xrst_n`` synchronized in pclk, and its xclk logic by
               either synchronized in xclk. The link starts in QUIET.
=============  ===================================================================

11.2 Order at a crossing
------------------------

Each asynchronous FIFO has a near side, whose domain is reset, and a far side.
Each side is in clear while its own synchronized reset, or the other side's
synchronized reset seen through ``fxu_sync``, is high. While a side is in clear
its port is closed (``w_ready`` low on the write side, ``r_valid`` low on the
read side) and its pointers are held at zero, and the read side's head
register, where there is one, is emptied. The storage is neither cleared nor
loaded by a reset. Its words are read only while the synchronized write
pointer shows them written. A reset goes through these steps in order.

#. The near side's synchronized reset rises. At that edge the near port closes,
   and at the next edge the near logic and the near pointers are cleared.
#. The far side sees the near reset through its synchronizer two or three far
   edges later. Its port closes, and at its next edge its pointers are cleared.
#. The pin rises. The near side leaves clear two or three near edges later, and
   the far side two or three far edges after that. The near side opens first.

The following table applies the steps to each crossing.

==============================  ===========  ==========  ===============================
Crossing                        Reset        Closes      Then cleared
                                             first
==============================  ===========  ==========  ===============================
Source FIFO (fclk to xclk)      ``frst_n``   src_ready   xclk read side
                                ``xrst_n``   read side   fclk write side, src_ready low
Return FIFO (xclk to fclk)      ``xrst_n``   write side  fclk read side, ret_valid low
                                ``frst_n``   ret_valid   xclk write side, banks wait
Send FIFO (xclk to pclk)        either       own side    other side (both reset anyway)
Receive FIFO (pclk to xclk)     either       own side    other side (both reset anyway)
Event counters (pclk to xclk)   either       own side    other side
APB handshake (aclk and xclk)   ``xrst_n``   xclk side   aclk side holds accesses
                                ``arst_n``   aclk side   xclk side returns to idle
==============================  ===========  ==========  ===============================

Closing an output takes longer than closing an input. After ``xrst_n`` falls,
the write side of a return FIFO enters reset within three xclk edges, and its
fclk side closes within three fclk edges more through its reset synchronizer,
after which the beat register drops ``ret_valid``. The specified bound is
``ret_valid`` low at most 5 xclk edges plus 5 fclk edges (about 7.4 ns) after
``xrst_n`` falls, and a beat shown before then is a valid return. A beat that
is already shown while ``ret_ready`` is low is the one exception. It stays on
the pins with its whole value until the fabric takes it, because a valid beat
is never withdrawn, and only ``frst_n`` clears it.

No port accepts a transfer while the logic behind it is in clear. A transfer
that a far port completes before it sees the near reset (step 2) lies in the
FIFO storage and is lost when the pointers are cleared. The interface document
lists these losses. Across the APB handshake, an access that is pending when
the xclk side enters reset, or that starts while it is in reset, is held in
wait states and carried out once the xclk side has left reset, so it sees the
reset values. A write in
progress when ``arst_n`` is asserted is applied whole or not at all, and a write
applied before it stays applied. The handshake is a four-phase request and
acknowledge, which returns to idle when either side alone is reset.

11.3 Minimum reset lengths
--------------------------

A reset must stay low until every side it clears has entered clear, and until
the far pointers, cleared to zero, have been seen back on the near side. A
synchronized reset is as long as the pin pulse to within one edge. With three
edges for each synchronizer (one for a near miss) and one for the clear, the
near reset must last at least three far edges and four near edges. Synchronous
resets clear every flop that they reset, gated ones included, in one edge. The
following table gives the derived lengths and the minimum lengths that the
design specifies.

=============  ==========================================  =========  =============
Reset          Longest chain                               Derived    Minimum
=============  ==========================================  =========  =============
``xrst_n``     APB handshake: 3 aclk + 6 xclk              34 ns      320 ns
                                                                      (32 aclk)
``frst_n``     FIFOs: 3 xclk + 4 fclk                      5.3 ns     26.7 ns
                                                                      (32 fclk)
``arst_n``     APB handshake: 3 xclk + 4 aclk              42 ns      320 ns
                                                                      (32 aclk)
``prstN_n``    Port FIFOs: 3 xclk + 4 pclk                 4.5 ns     20.5 ns
                                                                      (32 pclk)
=============  ==========================================  =========  =============

The ``xrst_n`` chain counts six xclk edges, because the reset tree adds two
register levels to the four near edges. This lengthens the derived figure by
1.3 ns only, so the minimum is unchanged. Every minimum is 32 cycles of the
slowest clock whose logic the reset clears, which gives at least 4.5 times the
derived length. Resets may be longer. After ``xrst_n`` the unit is ready for
traffic once STATUS.IDLE is high, at the end of the bitmap clear of about 260
xclk cycles.

12. Scan
========

The block has full scan. The partition has four chains (``scan_in[3:0]`` to
``scan_out[3:0]``), and the top has 16. Top chains 2N and 2N+1 each pass
through two chains of partition N, as the following table gives. Top flops are
stitched ahead of the partition chains in the layout, and the RTL ties the scan
outputs to zero.

==============================================  ==============================================
Connection                                      Driven by
==============================================  ==============================================
``u_portN.scan_in[0]``                          ``scan_in[2N]`` (after the top flops)
``u_portN.scan_in[1]``                          ``u_portN.scan_out[0]``
``u_portN.scan_in[2]``                          ``scan_in[2N+1]`` (after the top flops)
``u_portN.scan_in[3]``                          ``u_portN.scan_out[2]``
``scan_out[2N]``                                ``u_portN.scan_out[1]``
``scan_out[2N+1]``                              ``u_portN.scan_out[3]``
==============================================  ==============================================

Scan flops are swapped in after the floorplan. Shift runs at 250 MHz with every
clock taken from scan_clk and every clock gate held on by ``scan_en``.

13. Floorplan
=============

13.1 Outline and utilization
----------------------------

Utilization is the placed standard cells, taps and macros over the core, with
each partition counted by its outline at the top. The starting targets are 62%
in the partition and 60% at the top. The following table derives both outlines
from the partition's first synthesis at a batch size of 8 and gives the areas
as placed and routed in run top-route-3, the pass that closed the RTL, and for
the top in run top-route-4, whose partitions stand off the core edge.

==========================================  ==========  ==============
Item                                        Area (um2)  From
==========================================  ==========  ==============
Partition cells at first synthesis          4,344       port-synth-1
Scan flops, 7,806 at 0.073 more each        570         estimate
Taps and repair buffers, about 5%           250         estimate
Partition placed                            5,161       top-route-3
Partition routed                            5,279       top-route-3
Partition core, 140.94 x 58.05 um           8,182       63% placed
Partition outline, 142.02 x 59.13 um        8,398
Top cells and taps placed                   20,457      top-route-4
32 SRAMs of 16.72 x 84 um                   44,940
8 partitions by outline                     67,180
Top placed                                  132,577     58% placed
Top routed                                  135,296     60% routed
Top core, 712.692 x 318.33 um               226,870
==========================================  ==========  ==============

The partition keeps the 142-um spine edge of the first estimate, which holds its
158 spine pins and lines four partitions up with their SRAM groups, and takes
its height from the area, 215 rows.

The top's height is the two partition rows of 59.13 um, a spine of about 200 um
and the core margins, 322.65 um in all. Each partition stands 0.81 um (three
rows) inside the core edge, and the two outer rows hold the port buffers of its
PHY pins between the partition and the die edge. The spine between the
partition rows is then 198.45 um. The top's width is a 110-um area at the west
end for the stream FIFOs and the registers, four partitions at a pitch of
152.064 um, and the margins, 717.012 um in all, a rectangle of 2.22:1. The die
was sized in run top-place-1 for the first synthesis of the top, whose own
cells took 19,316 um2 against the 6,500 um2 of the estimate, and placed at 61%.
The area pass on the top then cut its cells by about a third, and in the same
die the top placed at 58% in every later run.

The outline is frozen with the RTL. The following table gives it as measured
on the layouts of run top-route-3 (die and core corners in um, from the
floorplan settings of each level).

=========  =================================  =================================  ===========  ===========
Level      Die                                Core                               Placed       Routed
=========  =================================  =================================  ===========  ===========
fxu_port   0 0 142.02 59.13                   0.54 0.54 141.48 58.59             63%          65%
fxu        0 0 717.012 322.65                 2.16 2.16 714.852 320.49           58%          60%
=========  =================================  =================================  ===========  ===========

13.2 Placement
--------------

The partitions ``u_port0`` to ``u_port3`` sit west to east along the north
edge in R0, and ``u_port4`` to ``u_port7`` along the south edge in MX, so that
each partition's PHY pins face its die edge and its ``tx_``, ``rx_``, ``cfg_``
and ``stat_`` pins face the spine. The channels between partitions are
10.044 um. The PHY of port N abuts the die edge over its partition, and the
top's ``phyN_``, ``pclkN`` and ``prstN_n`` pins lie on the die edge straight
over the partition's pins. The port buffers of the PHY pins stand in the
rows between each partition and the die edge (section 13.1).

The spine is 198.45 um tall. It holds two rows of 16 upright SRAMs (84 um
each), one along each partition row and 9.2 um from it (run top-route-4), and
a 12-um centre channel between the rows. In the row along each partition lie
its bin's two banks and visited banks 2N and 2N+1, as two pairs whose pin
edges face each other across a logic channel of 10 um that holds the bin or
bank logic. The groups under even partitions lean east and those under odd
ones west, so that neighbouring groups meet across the channel between their
partitions. This leaves the middle of the spine to the visited arbiter, in two
gaps of 120.32 um between SRAM groups, and the west end to the stream FIFOs
and the registers. The centre channel carries the allocator's lanes to the
bins and the receive buses to the arbiter. Every register clocked by fclk or
aclk is kept by a region in the west area, by its pins. Every other channel,
between partitions, between SRAM groups and along the SRAM rows, is 12 um or
less. The two gaps at the middle of the spine break the 12-um channel rule
(design review, R25).

13.3 Pins
---------

The following table gives the pin sides.

========================================  ==========================================
Pins                                      Side
========================================  ==========================================
Source and return streams, APB,           Top, west edge (1,048 pins, M4 and M6)
fclk, aclk, frst_n, arst_n,
``test_mode``, ``scan_en``, ``scan_in``
xclk, scan_clk, xrst_n                    Top, north channel between ``u_port1`` and
                                          ``u_port2``, over the middle of the spine
                                          (M5)
``phyN_``, ``pclkN``, ``prstN_n``         Top, die edge over partition N (M3)
``scan_out[2N]``, ``scan_out[2N+1]``      Top, die edge over partition N, beside
                                          its west corner (M5)
PHY, pclk, prst_n                         Partition, outer (north) edge (M3)
``tx_``, ``rx_``, ``cfg_``, ``stat_``,    Partition, spine (south) edge, xclk at its
xclk, xrst_n, test and scan               middle (M3)
========================================  ==========================================

The west edge of 322.65 um has about 6,700 M4 tracks, so the 1,048 pins there
need less than a sixth of them. The partition's spine edge carries 158 pins on
142 um.

13.4 Routing layers
-------------------

Partitions route signals on M2 to M5. The top routes signals on M2 to M7, with
a third of the M7 tracks blocked over the whole die for the chip's mesh links,
in vertical bands 10 um wide every 30 um. Spine buses run east to west on M2, M4 and M6, reach
across the SRAM rows north to south on M5 and M7, and may pass over the
partitions on M6 and on the free two thirds of M7. Most east-west bus wiring
runs on M6 over the SRAM rows. M8 and M9 carry power.

14. Power grid
==============

The partition's grid has M1 and M2 rails and M5 straps at a 2.7-um pitch,
which are its supply pins. The top's grid is given in the following table.
Each strap layer carries VDD and VSS straps side by side at the pitch given,
and every crossing of two strap layers is joined by vias.

=========  ==========  ===================  ==============================================
Layer      Width (um)  Pitch (um)           Role
=========  ==========  ===================  ==============================================
M1, M2     0.018       one row              Cell rails
M5         0.12        5.4                  Straps over the logic
M5         0.12        2.16                 Straps over each SRAM, meeting its M4 pins
M6         0.288       10.8                 Meet the M5 straps and the partitions' M5 pins
M7         0.544       two pairs per 30     In the free 20 um of each mesh-link period
M8         1.6         20                   Join M7 and M9
M9         1.6         20                   Supply pins of the top
=========  ==========  ===================  ==============================================

The M7 straps stay out of the vertical bands that are reserved for the
chip's mesh links (10 um in every 30 um), so the reserved third of the M7
tracks holds no power. The four M7 straps of a period take 7% of the M7
tracks.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The top may drop 2%, from its supply pins to the partition's
pins and the SRAM pins, and the partition 1%. Each SRAM is assumed to draw
2.5 mW, 80 mW for the 32 in the spine. In run port-route-1 the partition
dropped 0.69% on VDD and 0.74% on VSS.

The current of the spine, where the SRAMs and nearly all of the top's own
logic sit, runs down from the M9 pins. With M8 and M9 at a 40-um pitch and
one M7 pair in each period, the top dropped 2.89% on VDD in the sign-off
analysis, evenly over the whole spine, because each M7 strap carried its
current up to 20 um to the next M8 strap and each M8 strap up to 20 um to
the next M9 strap. Halving both pitches cuts each of those runs to a quarter
of its drop, and the second M7 pair halves the current of each M7 strap.
The top then drops 1.01% on VDD and 1.53% on VSS (run top-route-2).

15. Clock trees
===============

The following table gives the clock tree budgets.

============================  ==============  ==============  ==============
Level                         Built to        Skew limit      Insertion limit
============================  ==============  ==============  ==============
Partition, per domain         about 250 ps    60 ps           380 ps
Top, root to partition pins   about 400 ps    120 ps          650 ps in all
============================  ==============  ==============  ==============

The partition's trees are built to about 250 ps for two reasons. The PHY output
budget leaves 640 - 224 - 20 = 396 ps from pclk at the pin to the output, of
which about 270 ps can go to the tree. In shift mode the pclk and xclk trees
carry one clock, so they are built alike. The top then has about 400 ps from
its root to the partition pins, which covers the longest xclk branch of about
460 um from the north-centre pin to a south corner partition. The total of 650
ps meets the insertion limit with no margin, so neither level may exceed its
share. Skew figures exclude scheduled offsets.

The top's xclk tree starts at the root multiplexer ``u_xclk_mux``, an
AO22x2 in LVT, which repair may not resize. The tree stage places it about
50 um south of the xclk pin in the north channel, behind an x24 buffer at
the pin, so that the tree proper starts 73 ps after the pin at SS. The tree
builder builds the tree over the top's registers and clock gates from LVT
buffers of x4 to x24, with an x24 at the root, and builds the leaves for
50 ps of clock slew at their registers. It has no skew bound of its own,
since a bound gained nothing (runs top-cts-1 and route-9), and makes no
copies of gates. Copies of the aclk multiplexer hung
at different points of the buffered scan_clk net and broke hold in shift
mode (run top-route-4). The SRAM and partition clock pins are held off the
tree while it is built, because the tree builder would balance them with the
registers, and the clock tree hooks tap them in afterwards, each at its
planned arrival:

- Each SRAM gets a copy of its bin or bank clock gate, with the same enable
  and test enable, beside its clock pin, fed from the ungated tree. The
  gated net itself arrives too late for an early offset, since the
  registers behind a gate hang one or two buffers below it. A buffer beside
  the driver of the tree net takes the wire to the copy, and a buffer of
  its own drives the SRAM clock pin, so that neither the tree net nor the
  copy drives a long wire. The tree stage aims each tap 40 ps early. After
  global routing, each tap is measured on the extracted routes against the
  mean clock arrival of the registers that launch into its SRAM, delay
  stages are added or removed in up to three rounds of incremental routing,
  and the pin buffer is sized for the remainder, so that the SRAM arrives
  at that mean plus its scheduled offset (section 16).
- The eight partition xclk pins get a branch of their own from the root: a
  buffer at the root, a tree balanced over the eight pins, and delay stages
  ahead of the buffer that place the pins at the mean arrival of the top's
  xclk registers less the partition's own tree latency. That latency is read
  from the partition's slow timing view (209 ps at a 20 ps input slew).

The fclk and aclk trees are built by the tree builder alone, from the same
cells, over their registers in the west area, with their multiplexers held
at AO22x2 in LVT. Each pclkN runs from its pin straight to its partition,
with no tree at the top: the root buffer that the tree stage hangs on each
such net is taken out of the routed layout (``flow/scripts/eco_phy_clocks.tcl``),
since the PHY budgets count from the pin.

The following table gives the routed trees of the final layout at SS (run
route-9), from each root to every register and macro clock pin, those of the
partitions included. The skew leaves the scheduled offsets out. The pclkN
trees lie inside the partitions, and their limits are the partition's. The
pclkN row gives the worst of the eight clocks.

===========  ==============  ==============  ==========  ==========  ========
Clock        Insertion (ps)  Insertion       Skew (ps)   Skew        Result
                             limit (ps)                  limit (ps)
===========  ==============  ==============  ==========  ==========  ========
``xclk``     557.9           650             53.0        120         met
``fclk``     385.4           650             65.0        120         met
``aclk``     221.8           650             28.8        120         met
``pclkN``    268.6           380             16.9        60          met
===========  ==============  ==============  ==========  ==========  ========

The latest xclk register, ``g_bin[0].u_bin.read_ptr_q[8]``, arrives at
557.9 ps, 92.1 ps under the limit. The partition xclk pins are tapped so that
the partitions' registers meet the mean arrival of the top's own. The
earliest xclk clock pin is that of the early SRAM
``g_bin[5].u_bin.u_bank1``, at 491.2 ps.

16. Scheduled offsets
=====================

Every SRAM input has a 50 ps hold time in the typical-only model, which a
flip-flop's clock-to-output of about 42 ps at FF does not cover with the 8 ps
hold uncertainty. The SRAM clocks are therefore scheduled early, as the
following table gives. Each offset is 90 ps or less. The table of the flow
(``flow/fxu/offsets.csv``) lists each of the 32 clock pins with its offset
and reason, and the clock tree hooks build the tree from it.

==========================  ===========  ====================================  ===========================
SRAM clock pins             Offset       Path                                  Reason
==========================  ===========  ====================================  ===========================
Bin SRAMs, 16               30 ps        Bin staging row, write buffer and     SRAM input hold at FF,
                            early        read pointer to SRAM inputs, SRAM     read path setup
                                         read data to the serializer
Visited SRAMs, 16           30 ps        Bank address, mask and read           SRAM input hold at FF,
                            early        registers to SRAM inputs, SRAM read   read path setup
                                         data to the read register
==========================  ===========  ====================================  ===========================

An offset is measured as the SRAM's clock arrival less the mean clock
arrival of the registers that launch into its inputs. The offsets are
planned at SS, and each must lie within 10 ps of the table there. At FF the
same taps give smaller offsets, because every delay of the tree shrinks, and
they are listed but not held to the table. The slack without the offset is
the slack on the built tree moved by the measured offset, because only the
SRAM's own clock moves. An early clock takes setup time from the paths into
the SRAM and gives it to the paths out of it, and gives hold time to the
paths into it. Setup is read at SS and hold at FF, each at the worst pin of
the SRAM.

No other clock pin carries a scheduled offset. The partition has no table of
offsets and its tree hooks tap no pin. At the top the eight partition xclk
pins are placed at the mean clock arrival of the top's xclk registers less
the partition's own tree latency (section 15), with no offset, and each
pclkN runs from its pin to its partition.

The following table gives the register groups whose paths each offset
serves, by kind of SRAM, with the number of bits of each group. Groups of
the SRAM's own bin or bank module are named below that module, and the
others from the top. Both SRAMs of a bin serve the same groups.

================================  ====================  ==================================================
SRAMs                             Paths                 Register groups (bits)
================================  ====================  ==================================================
``g_bank[N].u_bank.u_sram``, 16   Launch, in module     clear_count (8)
                                                        clear_state (2)
                                                        mask_q (128)
                                                        op2_row (8)
                                                        op2_valid (1)
                                                        read_q (128)
                                  Launch, from top      u_visit_arb.g_bank[N].u_queue.xfer_row (8)
                                                        u_visit_arb.g_bank[N].u_queue.xfer_valid (1)
                                                        u_xrst_tree.leaf_q (1)
                                  Capture, in module    group_seen_q (8)
                                                        read_q (128)
``g_bin[N].u_bin.u_bank0``, 8     Launch, in module     buffer_data_q (117)
                                                        buffer_row_q (9)
                                                        buffer_valid_q (1)
                                                        commit_ptr_q (10)
                                                        form_ptr_q (9)
                                                        in_id_q (38)
                                                        in_valid_q (2)
                                                        issue_valid_q (1)
                                                        queue_count_q (2)
                                                        read_ptr_q (10)
                                                        stage_count_q (3)
                                                        stage_q (114)
                                                        timed_out_q (1)
                                  Launch, from top      g_config[N].u_north_stage.data_q (1), 4 of 8
                                                        g_config[N].u_south_stage.data_q (1), 4 of 8
                                                        u_xrst_tree.leaf_q (1)
                                  Capture, in module    beat_q (2)
                                                        queue_count_q (2)
                                                        queue_read_q (1)
                                                        tx_id_q (38)
                                                        tx_valid_q (1)
``g_bin[N].u_bin.u_bank1``, 8     Launch, in module     buffer_data_q (117)
                                                        buffer_row_q (9)
                                                        buffer_valid_q (1)
                                                        commit_ptr_q (10)
                                                        form_ptr_q (9)
                                                        in_id_q (38)
                                                        in_valid_q (2)
                                                        issue_valid_q (1)
                                                        queue_count_q (2)
                                                        read_ptr_q (10)
                                                        stage_count_q (3)
                                                        stage_q (114)
                                                        timed_out_q (1)
                                  Launch, from top      g_config[N].u_north_stage.data_q (1), 4 of 8
                                                        g_config[N].u_south_stage.data_q (1), 4 of 8
                                                        u_xrst_tree.leaf_q (1)
                                  Capture, in module    beat_q (2)
                                                        queue_count_q (2)
                                                        queue_read_q (1)
                                                        tx_id_q (38)
                                                        tx_valid_q (1)
================================  ====================  ==================================================

The following table gives each offset on the final routed tree with its
slack (run route-9).

====================================  =======  =======  =======  ===============  ===============  ===============  ======
SRAM                                  Plan     SS       FF       Setup in, SS     Setup out, SS    Hold in, FF      Result
                                      (ps)     (ps)     (ps)     without / with   without / with   without / with
====================================  =======  =======  =======  ===============  ===============  ===============  ======
``g_bank[0].u_bank.u_sram``           -30.0    -29.7    -25.2    87.8 / 58.1      97.5 / 127.2     1.8 / 27.0       PASS
``g_bank[1].u_bank.u_sram``           -30.0    -22.7    -20.3    102.3 / 79.5     95.8 / 118.5     -0.8 / 19.5      PASS
``g_bank[2].u_bank.u_sram``           -30.0    -27.7    -21.3    102.3 / 74.7     95.6 / 123.3     0.4 / 21.7       PASS
``g_bank[3].u_bank.u_sram``           -30.0    -31.0    -29.0    106.0 / 75.0     99.1 / 130.1     -5.6 / 23.4      PASS
``g_bank[4].u_bank.u_sram``           -30.0    -28.8    -19.7    118.9 / 90.1     63.3 / 92.1      0.6 / 20.3       PASS
``g_bank[5].u_bank.u_sram``           -30.0    -27.2    -17.6    110.8 / 83.5     92.3 / 119.5     7.1 / 24.7       PASS
``g_bank[6].u_bank.u_sram``           -30.0    -32.3    -24.2    142.6 / 110.3    82.0 / 114.3     -3.5 / 20.7      PASS
``g_bank[7].u_bank.u_sram``           -30.0    -33.1    -19.4    128.6 / 95.5     79.8 / 112.9     1.4 / 20.8       PASS
``g_bank[8].u_bank.u_sram``           -30.0    -27.4    -25.5    129.6 / 102.1    101.0 / 128.4    -3.3 / 22.2      PASS
``g_bank[9].u_bank.u_sram``           -30.0    -30.8    -24.2    152.0 / 121.2    108.1 / 139.0    -3.0 / 21.2      PASS
``g_bank[10].u_bank.u_sram``          -30.0    -31.2    -28.5    151.7 / 120.5    84.5 / 115.7     -4.3 / 24.2      PASS
``g_bank[11].u_bank.u_sram``          -30.0    -26.8    -23.8    114.0 / 87.2     80.8 / 107.6     -2.7 / 21.1      PASS
``g_bank[12].u_bank.u_sram``          -30.0    -25.2    -13.7    163.9 / 138.7    106.5 / 131.7    7.3 / 20.9       PASS
``g_bank[13].u_bank.u_sram``          -30.0    -33.2    -24.0    104.0 / 70.8     108.5 / 141.7    4.7 / 28.6       PASS
``g_bank[14].u_bank.u_sram``          -30.0    -29.7    -21.3    121.2 / 91.6     91.6 / 121.2     2.6 / 23.9       PASS
``g_bank[15].u_bank.u_sram``          -30.0    -30.5    -28.1    122.9 / 92.4     119.9 / 150.4    -9.0 / 19.1      PASS
``g_bin[0].u_bin.u_bank0``            -30.0    -32.4    -29.2    118.7 / 86.3     61.7 / 94.1      -5.6 / 23.6      PASS
``g_bin[0].u_bin.u_bank1``            -30.0    -32.7    -29.4    80.2 / 47.5      59.0 / 91.8      -5.2 / 24.2      PASS
``g_bin[1].u_bin.u_bank0``            -30.0    -32.3    -30.0    89.8 / 57.6      45.0 / 77.3      -8.8 / 21.1      PASS
``g_bin[1].u_bin.u_bank1``            -30.0    -31.6    -32.7    73.3 / 41.6      25.3 / 56.9      -9.0 / 23.7      PASS
``g_bin[2].u_bin.u_bank0``            -30.0    -33.9    -29.2    111.4 / 77.5     54.9 / 88.8      -6.3 / 22.9      PASS
``g_bin[2].u_bin.u_bank1``            -30.0    -30.3    -34.1    84.5 / 54.3      43.6 / 73.8      -12.3 / 21.8     PASS
``g_bin[3].u_bin.u_bank0``            -30.0    -32.4    -31.8    130.5 / 98.1     42.0 / 74.4      -9.4 / 22.4      PASS
``g_bin[3].u_bin.u_bank1``            -30.0    -31.9    -28.9    94.9 / 63.1      40.5 / 72.4      -10.5 / 18.4     PASS
``g_bin[4].u_bin.u_bank0``            -30.0    -33.9    -38.5    98.5 / 64.7      42.7 / 76.5      -14.0 / 24.5     PASS
``g_bin[4].u_bin.u_bank1``            -30.0    -26.5    -26.4    68.5 / 42.0      34.3 / 60.7      -8.6 / 17.8      PASS
``g_bin[5].u_bin.u_bank0``            -30.0    -30.7    -28.7    65.5 / 34.7      78.2 / 108.9     -6.5 / 22.2      PASS
``g_bin[5].u_bin.u_bank1``            -30.0    -35.3    -34.8    77.4 / 42.1      101.7 / 137.0    -16.4 / 18.4     PASS
``g_bin[6].u_bin.u_bank0``            -30.0    -28.5    -18.5    66.1 / 37.6      24.9 / 53.5      -0.8 / 17.7      PASS
``g_bin[6].u_bin.u_bank1``            -30.0    -30.3    -20.0    82.3 / 52.0      22.1 / 52.4      2.2 / 22.2       PASS
``g_bin[7].u_bin.u_bank0``            -30.0    -29.8    -30.8    99.7 / 70.0      52.6 / 82.4      -8.7 / 22.0      PASS
``g_bin[7].u_bin.u_bank1``            -30.0    -32.9    -27.6    109.9 / 77.1     63.5 / 96.3      -10.5 / 17.0     PASS
====================================  =======  =======  =======  ===============  ===============  ===============  ======

At SS all 32 offsets lie within 10 ps of the table, from -35.3 to
-22.7 ps. At FF they lie between -38.5 and -13.7 ps, and 5 of the 32
lie more than 10 ps from the table. With the offsets the worst SRAM input
hold slack at FF is +17.0 ps (``g_bin[7].u_bin.u_bank1``), and without them
it would be -16.4 ps (``g_bin[5].u_bin.u_bank1``). The offsets leave at
least +34.7 ps of input setup (``g_bin[5].u_bin.u_bank0``) and +52.4 ps of
read setup at SS. The table is written and checked by ``make
check-offset-table``.

The visited update needs no late offset, since its write data is one OR gate
from the read register. The decoder's group walk is a loop through one
register, which a clock offset cannot help, and it closes with no offset, with
77 ps to spare at placement in run port-place-2. The final partition layout
meets setup at SS with +4.2 ps in the flow's final timing (run route-5,
whose partition layout run route-6 builds again unchanged).

17. Timing targets
==================

17.1 Targets
------------

The following table gives the sign-off targets, which hold at every level and in
both modes.

=====================================  ===========================================
Target                                 Value
=====================================  ===========================================
Setup corner                           SS, 0.63 V, 100 C
Hold corners                           SS and FF
On-chip variation                      5%
Setup uncertainty                      20 ps
Hold uncertainty                       8 ps
Fabric stream delay                    375 ps on fclk, from the mean clock arrival
APB delay                              5 ns on aclk, from the mean clock arrival
PHY delay                              224 ps on pclk, against the pin
Hold buffers                           7% of cell area or less, per level
SLVT cells                             28% of cells or less, per level
Scheduled offsets                      90 ps or less each, each listed
Static IR drop                         2% top, 1% partition
=====================================  ===========================================

Timing that rests on the SRAM, whose model is typical-only, is an estimate.

17.2 Hold buffers
-----------------

The hold buffers are the cells that the flow's hold repair inserts, named
``hold<N>``, and those of the hold ECO on the routed layout, named
``eco_hold<N>``. Both count against the limit of 7% of the level's cell
area, which leaves out macros and fill, tap and decap cells. Each buffer is
traced forward on the final netlist to the endpoints that it drives and back
to the start points of its input. It is counted in the first of the
following classes that fits.

#. Scan shift, where it reaches a scan input of a flip-flop, ``scan_in`` or
   ``scan_out``.
#. SRAM inputs, where it reaches a data, address or control pin of an SRAM.
#. Crossings, where it reaches the first stage of a synchronizer, or where
   its start and end points lie on different clocks.
#. Level ports, where it reaches an input or output port of the level.
#. Partition pins (top only), where it reaches a register inside a
   partition across the partition's pins.
#. Register to register, for any other path inside one clock.

The following table gives the hold buffers of each level on its final
layout, with the run that measured them. The partition's layout is that of
run route-6. The delay is the mean delay of one buffer at FF.

===============  ========  ===========  =========  ==========  =======  ============
Level            Buffers   Of them      Area       Cell area   Share    Run
                           ECO          (um2)      (um2)
===============  ========  ===========  =========  ==========  =======  ============
``fxu``          13,198    4            1,005.80   22,775.17   4.42%    route-9
``fxu_port``     581       0            48.33      5,266.05    0.92%    signoff-12
===============  ========  ===========  =========  ==========  =======  ============

Both levels are within the limit of 7%. The top's hold repair may use the
delay cells HB1xp67 to HB4xp67, which give two to three times the hold
delay of a BUFx2 for their area, while setup repair and every other step
keep to the usual buffers. The following table gives the top's hold
buffers by class of path (run route-9).

====================  ========  =========  ===========  ==========
Class                 Buffers   Area       Of hold      Delay FF
                                (um2)      buffers      (ps)
====================  ========  =========  ===========  ==========
Scan shift            7,587     560.59     55.7%        15.4
SRAM inputs           4,714     372.87     37.1%        16.4
Crossings             0         0.00       0.0%
Level ports           5         0.36       0.0%         12.7
Partition pins        433       36.49      3.6%         19.5
Register to register  459       35.49      3.5%         13.2
====================  ========  =========  ===========  ==========

Scan shift takes the most. Its buffers reach the scan inputs of 448
modules, with at most 177 in one (``u_regs``). The SRAM input buffers hold
FF hold at the SRAM pins under the planned offset of 30 ps, with at most 343
on one SRAM (below). The partition pin buffers lie mostly on the receive
outputs of ``u_port6`` and ``u_port2`` into their spine stages (382), and
75 of the register to register buffers lie in the receive queues of the
visited arbiter.

The following table gives the partition's hold buffers by class of path
(run signoff-12).

====================  ========  =========  ===========  ==========
Class                 Buffers   Area       Of hold      Delay FF
                                (um2)      buffers      (ps)
====================  ========  =========  ===========  ==========
Scan shift            264       19.74      40.8%        15.3
Level ports           316       28.52      59.0%        13.8
Register to register  1         0.07       0.2%         12.3
====================  ========  =========  ===========  ==========

The following table gives the hold buffers whose paths reach each SRAM's
inputs (run route-9). A buffer that reaches two SRAMs counts in both rows, as
the write data of a bin's two SRAMs do, and one that reaches pins of two
buses counts in both columns. The FF hold slack is that of the SRAM's worst
input, with its offset, as section 16 gives it.

============================  ========  =========  ========  ========  ========  ========  ========
SRAM                          Buffers   Area       On        On        On        On        FF hold
                                        (um2)      wd_in     addr_in   ce_in     we_in     (ps)
============================  ========  =========  ========  ========  ========  ========  ========
``g_bank[0].u_bank.u_sram``   291       23.02      291       0         0         0         27.0
``g_bank[1].u_bank.u_sram``   325       26.32      325       0         0         0         19.5
``g_bank[2].u_bank.u_sram``   343       27.75      329       12        4         2         21.7
``g_bank[3].u_bank.u_sram``   222       17.71      190       28        4         0         23.4
``g_bank[4].u_bank.u_sram``   53        4.04       53        0         0         0         20.3
``g_bank[5].u_bank.u_sram``   312       24.86      312       0         0         0         24.7
``g_bank[6].u_bank.u_sram``   230       18.87      230       0         0         0         20.7
``g_bank[7].u_bank.u_sram``   146       11.18      146       0         0         0         20.8
``g_bank[8].u_bank.u_sram``   202       15.57      202       0         0         0         22.2
``g_bank[9].u_bank.u_sram``   160       12.39      160       0         0         0         21.2
``g_bank[10].u_bank.u_sram``  296       23.72      285       9         1         1         24.2
``g_bank[11].u_bank.u_sram``  95        7.64       71        21        3         0         21.1
``g_bank[12].u_bank.u_sram``  316       26.00      316       0         0         0         20.9
``g_bank[13].u_bank.u_sram``  287       22.73      287       0         0         0         28.6
``g_bank[14].u_bank.u_sram``  197       15.27      197       0         0         0         23.9
``g_bank[15].u_bank.u_sram``  86        6.68       86        0         0         0         19.1
``g_bin[0].u_bin.u_bank0``    13        0.98       4         7         0         2         23.6
``g_bin[0].u_bin.u_bank1``    116       8.63       115       1         0         0         24.2
``g_bin[1].u_bin.u_bank0``    18        1.31       12        2         2         2         21.1
``g_bin[1].u_bin.u_bank1``    234       18.49      220       9         3         2         23.7
``g_bin[2].u_bin.u_bank0``    9         0.66       6         4         1         1         22.9
``g_bin[2].u_bin.u_bank1``    86        6.27       82        4         0         0         21.8
``g_bin[3].u_bin.u_bank1``    84        6.12       83        1         0         0         18.4
``g_bin[4].u_bin.u_bank0``    7         0.51       7         0         0         0         24.5
``g_bin[4].u_bin.u_bank1``    154       11.84      144       8         2         0         17.8
``g_bin[5].u_bin.u_bank0``    137       10.44      118       18        1         0         22.2
``g_bin[5].u_bin.u_bank1``    1         0.15       0         0         1         0         18.4
``g_bin[6].u_bin.u_bank0``    155       11.82      140       15        1         1         17.7
``g_bin[6].u_bin.u_bank1``    243       19.14      219       21        2         1         22.2
``g_bin[7].u_bin.u_bank0``    24        1.75       19        5         0         0         22.0
``g_bin[7].u_bin.u_bank1``    1         0.07       0         1         0         0         17.0
============================  ========  =========  ========  ========  ========  ========  ========

Every SRAM's worst input keeps 17.0 ps or more of hold slack at FF, where
the flow repairs to 5 ps.

18. Sizing
==========

The batch size BATCH is the sizing parameter, planned at 16 and allowed from 8
to 16. It is a parameter of ``fxu`` and ``fxu_port`` with a default of 8, and
the partition is hardened with its default. BATCH sets the size of the
partition alone, and no unit of the top depends on it. At its first
synthesis the partition had 41,481 cells at a BATCH of 16 and 35,630 at 12
(run port-synth-1). BATCH is set to 8, the value that comes nearest 33,000
placed instances in each partition. It costs compression on hot ports, as
section 6.3 gives, but not binning rate.

The top's figures in sections 18.1, 18.2 and 18.4 come from run route-9,
which measured the top's synthesized netlist and final layout. The
partition's figures in sections 18.1 and 18.4 come from run size-3, which
measured its synthesized netlist and the final layout of run route-6. The
partition's unit table in section 18.3 comes from run size-1, on the RTL
before the mends of run verif-4, which changed its synthesized count by less
than 1% (section 18.1). ``make size-table CHECK_SIZE_RUN=NAME``
writes them again (``scripts/size_table.py``, output in
``build/checks/size``). Cells are counted in the slow-corner netlist with
registers kept. Areas are cell areas, from Liberty for the netlist and from
LEF for the layout.

18.1 Counts
-----------

Placed cells are the standard cells of the final layout, repair, hold and
clock tree buffers included. Taps and end caps are counted apart, and fill,
decap and macros are left out. The following table gives the counts of both
levels against the plan, with the top from run route-9 and the partition from
run size-3.

====================================================  =========  =======  =======
Count                                                 Partition  Top      Total
====================================================  =========  =======  =======
Planned placed instances                              33,000     38,000   302,000
First estimate at synthesis (section 3.1, BATCH 16)   25,500     40,500   244,500
Synthesized, BATCH 8                                  29,577     91,231   327,847
Registers (flops) at synthesis                        7,927      28,303   91,719
Placed cells                                          32,098     149,612  406,396
Taps and end caps                                     972        27,667   35,443
====================================================  =========  =======  =======

The partition lies within its plan, at 32,098 placed cells against 33,000.
The top holds 2.3 times its first estimate at synthesis and 3.9 times its
planned placed instances. The first estimate of the top was made per unit
before synthesis, and section 18.2 traces the difference unit by unit. The
corrected plan of the top is its measured size, about 91,000 synthesized
and 150,000 placed cells.

The top's first synthesis gave 129,468 cells (run top-place-1), above the
114,000 of the sign-off limits. An area pass brought it to 85,980 (run
top-place-2) by shortening the return FIFOs to eight entries of row and bit,
applying SLICE_BASE on the fclk side, cutting the receive and bank queues to
the receive allowance, and gating the clock of each queue entry in place of
a load multiplexer. The stages added for timing since, and the bank queues
of 8 IDs and the local queue of 32 IDs, bring it to 91,231 (run route-9).

18.2 Top by unit
----------------

Registers and wrapper cells keep their hierarchical names in the netlist,
and every other gate is given to the units whose registers, macros or named
cells it feeds. A gate that feeds several units is shared equally between
them, which applies to 6,316 of the top's gates. The following table gives
the top's synthesized cells by unit (run route-9).

=================================  ======  ========  ===========  ======  ==========
Unit                               Copies  Estimate  Synthesized  Flops   Area (um2)
=================================  ======  ========  ===========  ======  ==========
Visited arbiter                    1       6,000     24,831       7,139   3,999.3
Visited banks                      16      9,000     18,428       5,504   2,740.3
Bins                               8       7,000     14,375       3,256   2,240.0
Return egress                      8       4,000     9,529        3,632   1,639.6
Source ingress FIFOs               8       5,000     6,629        3,752   1,449.6
APB registers and counters         1       4,000     6,456        1,477   906.0
Allocator and crossbar             1       5,000     5,123        1,264   809.9
Local queue                        1       500       2,912        662     458.1
Spine stages                       15      0         1,478        965     307.8
Configuration stages               6       0         479          238     80.0
Events and idle monitors           3       0         441          162     71.9
Status pipes                       8       0         383          192     67.2
Configuration synchronizers        2       0         54           28      9.7
Reset tree and synchronizers       4       0         50           32      10.5
Clock roots                        3       0         6            0       0.6
Tie cells at ports                         0         56           0       2.4
Total                                      40,500    91,231       28,303  14,793.0
=================================  ======  ========  ===========  ======  ==========

The top's queues and FIFOs are held in flops, 28,303 in all, and each flop
comes with its write enable and its share of a clock gate and of a read
select, so that the top has 3.2 cells for each flop. The size of each large
unit is therefore set by the registers that the following table gives, with
the flops of all copies together.

==========================  ======================================================  ======
Unit                        Registers that set the size                             Flops
==========================  ======================================================  ======
Visited arbiter             Receive queues, 6 ports of 5 groups and 2 ports of 4,   3,002
                            79 bits a group (4 IDs and 3 valid bits)
Visited arbiter             Head registers, pointers and counts of the 8 receive    1,282
                            queues
Visited arbiter             16 bank queues of 8 entries of 15 bits, with their      2,656
                            write stage and transport register
Visited banks               Read and mask registers, 2 x 128 bits a bank            4,096
Visited banks               Operation, new entry and clear walk registers           1,408
Bins                        Write buffer row (117 bits) and staging row (114 bits)  1,848
                            a bin
Bins                        Input and output registers (2 x 38 bits), age and row   1,408
                            pointers
Return egress               Two FIFOs a stream, 8 entries of 15 bits                1,920
Return egress               Pointers, counts and synchronizers of the 16 FIFOs      576
Return egress               Entry, skid and beat registers (3 x 30 bits), and       928
                            SLICE_BASE (13 bits) in the skid and beat registers
Source ingress FIFOs        8 entries of 48 bits (2 IDs and their keep) a stream    3,072
Source ingress FIFOs        Head register (48 bits), pointers and synchronizers     680
APB registers and counters  37 counters of 32 bits (5 of the unit, 4 for each       1,184
                            port)
Local queue                 32 entries of 19 bits                                   608
==========================  ======================================================  ======

The logic beside these registers accounts for the rest, as follows.

* The visited arbiter selects, for each of its 16 bank queues, one of 34
  candidates (8 ports of 4 IDs and 2 local IDs), with a 15-bit entry. The
  bank queues with these selects take 12,170 cells, 761 a queue. The eight
  receive queues, with their read selects over 4 or 5 groups and the bank
  decode of their head group, take 11,792 cells.
* Each visited bank decodes its bit number into a 128-bit mask, merges the
  masks of a same-row pair, holds both 128-bit registers at zero for the clear
  walk, ORs them into the write data and tests its bit in eight groups of 16
  read bits (1,152 cells a bank, 152 of them ahead of the SRAM pins).
* Each bin inserts up to two IDs into a six-slot staging row, serializes rows
  into beats of two IDs and selects the 128-bit write data of its two SRAMs
  from the staging row and the write buffer (1,797 cells a bin, 466 of them
  ahead of the SRAM pins).
* Each return stream reads two FIFOs through 8-way selects and forms beats of
  two 32-bit vertex numbers (1,191 cells a stream).
* The APB registers hold an incrementer for each of the 37 counters and a read
  select over every register.
* The spine, configuration and status stages, the event counting and the idle
  monitors were added after the estimate for timing over the spine and for
  the idle report. Together they take 2,781 cells.

18.3 Partition by unit
----------------------

The following table gives the partition's synthesized cells by unit (run
size-1), against the first estimate at BATCH 16.

==============================  ========  ===========  ======  ==========
Unit                            Estimate  Synthesized  Flops   Area (um2)
==============================  ========  ===========  ======  ==========
Batch collection and sorting    11,000    5,619        1,639   843.3
Packing and delta coding        4,000     5,025        1,497   805.8
Link send and receive           6,500     12,791       3,539   1,895.3
Decoder                         4,000     5,544        1,118   789.7
Crossings, resets, clock root   0         235          70      35.0
Port registers                  0         164          65      29.1
Tie cells at ports              0         4            0       0.2
Total                           25,500    29,383       7,928   4,398.5
==============================  ========  ===========  ======  ==========

At BATCH 8 collection and sorting take half their estimate. The collection
(2,453 cells) holds three buffers of 8 IDs of 19 bits (456 flops), and the
sorting network (3,166 cells) registers six layers of 8 keys of up to 20
bits (948 flops). The link units take twice theirs, because their
asynchronous FIFOs are held in flops. The receive FIFO holds 64 words of 33
bits (2,112 flops) and the send FIFO 32 words of 33 bits (1,056 flops),
each with its read select, and the two FIFOs take 11,898 of the 12,791
cells of the link units (send 4,594, receive 8,197).

18.4 Final layout by kind
-------------------------

Instances of the final layout are told apart by name. Those that keep a
name of the synthesized netlist are synthesized logic, and the others carry
the names that the flow's steps give them: ``hold<N>`` for hold repair,
``eco_hold<N>`` for the hold ECO, ``clkbuf_``, ``clock_tap_`` and
``scan_clock_`` for the clock trees, ``rebuffer``, ``split``, ``load_slew``,
``max_length``, ``wire``, ``eco_scan_out`` and ``eco_shift`` for repair, ``input<N>`` and
``output<N>`` for port buffers and ``remap<N>`` for gates that repair
rebuilt. The following table gives the
final layouts by kind, the top from run route-9 and the partition from run
size-3 on its layout of run route-6, with each kind's share of the level's
standard cell area.

================================  =========  =======  =========  =======
Kind                              Partition  Share    Top        Share
                                             (%)                 (%)
================================  =========  =======  =========  =======
Synthesized logic                 28,990     93.87    87,069     74.41
Tie cells                         25         0.02     265        0.05
Repair buffers, timing            1,525      2.61     30,886     12.26
Repair buffers, slew and length   1          0.00     9,718      3.78
Gates rebuilt by repair           456        0.95     4,875      2.15
Port buffers                      201        0.30     1,181      0.52
Hold buffers                      581        0.92     13,198     4.42
Clock tree                        305        1.29     2,387      2.37
Scan lockup latches and buffers   14         0.04     33         0.03
Placed cells                      32,098     100.00   149,612    100.00
Cell area (um2)                   5,266.0             22,775.2
Taps and end caps                 972                 27,667
Fill and decap                    29,828              376,393
Macros                            0                   40
================================  =========  =======  =========  =======

Of the synthesized cells, 587 in the partition and 4,162 at the top are no
longer in the layout. They are gates that repair rebuilt or removed. The
top's repair and hold buffers make up 53,802 cells, 59% of its synthesized
count, against 2,107 (7%) in the partition. Section 17.2 gives the hold
buffers by class of path. Of the top's 27,667 taps and end caps, 21,734 are
end caps, two for each piece of row between the macros and partitions.

19. Protocol models
===================

The link protocol and the visited bank pipeline were model-checked before their
RTL was written, with Murphi models run by ``make model``. Each model checks
ownership of credits and FIFO space, data, order and freedom from deadlock,
and each runs in under five minutes. The following table gives their sizes.

========================  ==========================================================
Model                     Size
========================  ==========================================================
Link, both ends           Receive FIFO of 3 words, batches of 1 or 2 payload words,
                          2 batches each way, 3 words in flight each way, 2 resets,
                          1 lost INIT or INIT_ACK
Visited bank              2 rows of 2 bits, 4 IDs each arriving up to twice (8
                          arrivals), bank queue of 2, return FIFO of 2, random
                          memory at reset, one CTRL.CLEAR
========================  ==========================================================

The link model leaves out the payload coding, which the reference model
covers, the crossings between xclk and pclk, which only delay grants, and the
cycle counts of QUIET and the INIT repeat, which it replaces by the rule that
QUIET ends only when nothing sent before the reset, and no reply owed by the
peer, is still in flight. The visited model leaves out the other banks, the
arbiter's order across ports and the return crossing.

With the rules of sections 4, 6 and 7 both models find no error. Each of the
following rules was removed in turn, and the model then failed as the table
gives. The visited cases carry the names of the model's rule switches. Each
counterexample is a testbench case.

==================  ======================================  ======================================
Case                Rule removed                            Failure
==================  ======================================  ======================================
L1                  QUIET covers the peer's owed reply      A stale INIT_ACK answers the second
                                                            INIT, and credits exceed the FIFO
L2                  Credits spent when the batch starts     A batch charged to the old pool is
                                                            sent under the new grant, and credits
                                                            exceed the FIFO
L3                  A valid-low cycle cuts a batch          INIT is taken as a payload word
L4                  ABORT entry on a cut                    The decoder reads the next header
                                                            inside the cut batch
L5                  HUNT after the receiver's own reset     A payload word is taken as a header
L6                  INIT_ACK before any CREDIT              The peer discards the CREDIT in
                                                            INIT_WAIT and the link deadlocks
L7                  limit set to the write pointer on INIT  The reset peer never gets credits, and
                                                            the link deadlocks
CLEAR_WHEN_EMPTY    Clear waits for the open pair           The clear walk and a pair write meet
                                                            on one SRAM edge, or B sets a bit in a
                                                            cleared row
MERGE_SAME_ROW      Same-row merge                          A's bit is lost
HIT_FROM_A          B is a hit when A set the same bit      An ID that arrives twice is returned
                                                            twice
EGRESS_ROOM_TWO     Return room of two at read A            B's new ID meets a full return FIFO
==================  ======================================  ======================================

The models also settled these points, which the sections above state: the
CREDIT count is computed in the cycle it is sent (section 6.2), framing runs in
QUIET and INIT_WAIT and control words are recognized only between batches
(section 6.1), the INIT repeat exceeds the round trip (section 7), and the
credits of a cut batch return at the peer's INIT (section 7). In the bank, the
transport register holds its ID while the bank cannot take it, because the
return stall and the clear are not part of the pair schedule. B's hit term is
a registered flag (A valid, same row, same bit) captured with B's merged mask,
and both use only A's own mask.

The visited model was written for the return stall as it stood before the
return FIFOs were cut to eight entries, when the room test was made on the
write side's count at the edge that takes read A. The stall that now holds
the bank queue (section 4.1) is not yet in the model.
