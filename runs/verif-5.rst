.. ----------------------------------------------------------------------------
.. verif-5.rst  Throughput with peer batches of unrelated phases
.. ----------------------------------------------------------------------------

===============================================================
verif-5: throughput with peer batches of unrelated phases
===============================================================

The first two rows of the throughput table (interface, section 5) hold
together: eight IDs binned and eight tested a cycle, while every peer sends
batches of 16 consecutive local IDs whose first ID may fall in any bank,
with no phase relation between the peers. The bench's run ``test=workload``
drew the peers' and the sources' local IDs from one ascending counter, which
tied the bank phases of all peers together, and read 8.000 and 8.000. With
unrelated phases the unit fell short. A new bench run was written from the
interface's conditions, and the RTL was mended where the shortfall arose.

1 Bench run
===========

``+test=phases +seed=N`` (commit e2ffcdf) sets CHIP_ID 8, BATCH_TIMEOUT 16
and ENABLE. Every peer grants a credit as soon as 8 words are due or after
4 cycles without a batch word, with no lane delay, and ``ret_ready`` is high
throughout. All eight sources are valid in every fclk cycle with keep 11,
slot j of beat n of source s carries owner (2 x floor(s/2) + j + n) mod 9,
remote IDs are random over the slice, and the local IDs ascend in the order
in which the beats reach the pins. After 4,800 xclk cycles of this alone,
every peer sends one batch every 18 pclk cycles, the eight peers 0 to 17
cycles apart. A batch holds 16 consecutive IDs of the peer's own range, half
a slice from the sources' local IDs, and starts 16 to 31 IDs after the
peer's last batch, so every ID is new and each batch starts at a random
bank. After 600 cycles of warm-up, the run reads IDS_BINNED, IDS_NEW plus
IDS_SEEN, and the IDs and vertices at the pins, over 8 windows of 1,000
xclk cycles whose edges fall on aclk edges, and fails if any of the four
figures over the 8,000 cycles is below 7.99 a cycle, if IDS_SEEN is not 0,
or if a count is missing. With ``+windows=0`` or with APB reads that time
out, the run fails as it must. The simulation list (``make sim``, and so CI)
holds seeds 1, 4, 6 and 19.

2 Cause
=======

A bank completes one read-modify-write every two cycles only while it reads
in pairs. A read whose second ID has not arrived runs alone, and the bank
loses that read slot. At the peak the banks have no slot to spare, so every
single read adds to the backlog. With a bank queue of four IDs, the nine
streams that reach a bank with unrelated phases often left it without a
second ID, and the backlog reached the local queue. While the local queue
had no room, the allocator granted no local ID, and the sources whose head
beat held one stalled while the others went on. The sources then lost the
common pace on which the spread of owners rests, ranked groups held three
or more IDs for one destination, and binning fell for good.

3 Mend
======

Commit 159cbde makes three changes. Each bank queue holds 8 IDs, which
keeps a backlog that covers the spread of the nine streams, so a bank
always has a second ID for its pair. The local queue holds 32 IDs. While the
local queue has no room, the allocator grants nothing to any source, so the
sources stall together and keep their pace.

4 Results
=========

The following table gives the four figures of the run over seeds 1 to 48, a
cycle over the 8,000-cycle window, with the simulator's two-state build.

===============================  ==================  ==================
Figure                           RTL of 8ca14bd      RTL of 159cbde
===============================  ==================  ==================
IDS_BINNED                       6.724 to 7.933      8.000
IDS_NEW plus IDS_SEEN            7.859 to 7.989      7.998 to 8.000
IDs taken at the ``src_`` pins   6.736 to 7.938      8.000
Vertices at the ``ret_`` pins    7.864 to 7.988      7.998 to 8.000
Seeds that pass                  0 of 48             48 of 48
===============================  ==================  ==================

On the old RTL, the worst 1,000-cycle window of binning is about 6.67 or
lower in 31 seeds and 5.33 in seeds 6 and 33. The local queue lacked room
in 2% to 30% of cycles, while no bin filled and no peer waited for a credit.
On the new RTL every window of binning reads 8.000, and the tested figure
stays at 7.993 to 8.000 a window over the 384 windows, lowest in the first
window while the bank queues fill. The four-state simulator gave the same
figures as the two-state build for seeds 1 to 8 on the old RTL, and on the
new RTL it passed all 48 seeds with the same ranges.

The new bench gives the same output as the old one on the old RTL in the
17 runs that it had before. On the new RTL those runs pass, ``test=workload``
reads 8.000 and 8.000 as before, and the reported figures of
``test=randombank`` rise from 6.222 to 6.805 tested IDs a cycle with random
bank numbers and from 6.340 to 7.146 binned IDs with random owners. The receive latency check reads as in run
verif-4.

5 Weaknesses
============

- The tested figure of a good unit reads 7.998 to 8.000, and a unit that
  filled its bank queues one batch later could read near 7.993, so the
  limit of 7.99 leaves little margin.
- pclk runs at exactly 640 ps, so each seed keeps one pattern of phases, and
  the drift of the lanes against xclk is not exercised by this run.
- The run reads lane delay 0 for "no added delay", and a peer that a credit
  held back makes up at most about two batches.
