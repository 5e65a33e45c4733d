.. ----------------------------------------------------------------------------
.. route-6.rst  Top laid out again with delay cells for hold
.. ----------------------------------------------------------------------------

=========================================================
route-6: the top laid out again with delay cells for hold
=========================================================

Run signoff-11 left the top with two misses of its own layout: 10 fclk port
registers up to 46.4 ps from their clock's mean arrival at SS, against
41.7 ps, and hold buffers on 7.24% of its cell area, against 7%. This run
mends both and builds the top again from placement with ``make final-top
abstract-top`` at the flow's four threads (commit e96fb9f). The RTL, the
constraints and the floorplan are unchanged.

1 Port registers behind weak clock gates
=========================================

The late registers are the 48-bit entries of the source FIFO of stream 4,
each behind its own clock gate. The tree builder gave each gate a tree of
three buffer levels, and the gate is the smallest ICG, so the whole branch
came late. The following excerpt is the clock path of the worst register at
SS on the layout of run route-5.

::

   in 147.7 out 189.7  clkbuf_leaf_0__031872_  BUFx16f   (fclk tree)
   in 198.2 out 243.3  storage[1].u_clock_gate ICGx1
   in 244.1 out 284.0  clkbuf_0__031834_       BUFx6f
   in 285.5 out 321.0  clkbuf_2_0__f__031834_  BUFx16f
   in 328.9 out 363.7  clkbuf_leaf_0__031834_  BUFx12f
   368.0 ps at entry_q[25], against a mean of 320.9 ps

Trials on the routed wires gave the following arrivals for the 48 registers
of entry 1, from the mean.

=============================  ================
Change                         Deviation (ps)
=============================  ================
None                           +31.5 to +38.8
BUFx6f to BUFx12f              +38.2 to +45.6
Gate ICGx1 to ICGx2            +18.6 to +26.0
Gate ICGx1 to ICGx3            +17.2 to +24.5
=============================  ================

A larger first buffer loads the gate more and makes the branch later, while
a larger gate brings it in. The port ECO used to move branch heads first
and size the cells afterwards. In run route-5 it moved a leaf of entry 1
onto the gate's first net, which slowed the gate's other leaves from
38.8 ps to 47.1 ps, and no later size could bring them back. The ECO now
sizes first, from the latest register up to and including its gate, and
keeps a size when it brings that register in by 1 ps and leaves no port
register further out. Routed wires differed from the trial wires by up to
11 ps at a gate, so the sizes run in up to three passes, each on the wires
of the last. Moves follow only where the sizes leave a port register
outside the limit, since a move that is taken back is routed again and
does not give the old wires back (one came 6 ps later).

On the new layout the ECO sized the gates of entries 1 to 4 to ICGx2 and,
in its second pass, that of entry 1 to ICGx3. Its own timing at SS:

============  ===============  ===============
Step          Worst (ps)       Over the aim
============  ===============  ===============
Before        38.9             88
Sizes 1       37.0             36
Sizes 2       28.4             0
============  ===============  ===============

2 Hold buffers
==============

The top's hold buffers are mostly BUFx2 cells at about 15 ps each, on scan
hops and SRAM inputs. The kit's delay cells HB1xp67 to HB4xp67 give two to
three times that delay for their area (HB4xp67 34 ps in 0.102 um2 at FF,
BUFx2 13 ps in 0.073 um2), but the flow bars every xp cell.

A first build freed the delay cells for the whole top and stopped at the
scan stitch after global placement: the placement's repair had used them
as buffers ahead of partition scan inputs, and only 10 of the 16 partition
inputs still followed a scan input. The level's configuration now names
them in ``HOLD_DELAY_CELLS``, and the clock tree stage repairs setup first
with the usual buffers and then hold with the delay cells free. The
partition names none, and its layout came out the same (DEF SHA-256
``c8a41f7d...``).

==========================  ===============  ===============
Top                         Run route-5      Run route-6
==========================  ===============  ===============
Hold buffers                20,224           18,686
Area (um2)                  1,648.98         1,448.33
Share of cell area          7.24%            6.40%
SRAM inputs (um2)           762.29           687.80
Scan shift (um2)            673.22           585.66
==========================  ===============  ===============

3 A clock gate enable
=====================

The new layout missed setup by 9.6 ps at SS in the flow's final timing, on
the enable of ``g_bank[11]``'s clock gate. The gate stands 140 um from its
bank's logic, and the flow's repair had buffered the net for its length
with five BUFx12f cells 25 um apart, which took 124 ps. The repeater ECO of
the scan hops now also runs in the functional mode, after the scan-output
repeaters. It takes the buffers off a net that misses setup and lays a chain
from the cell that drives them. Laid from the startpoint register, as on a
scan hop, the chain ran back over the logic ahead of the buffers and read
-23.7 ps once routed. From the driving NAND gate, two BUFx6f 80 um apart
give +40.6 ps, and no other endpoint lost more than 0.2 ps. In this session
the functional mode's port budgets count from another reference register
than sign-off's, so ports are only reported there.

4 Result
========

The flow's final timing of the top, with the partition's views, one mode
and corner a session, reads:

============  ==============  ==============  ==============
Mode          Setup at SS     Hold at SS      Hold at FF
============  ==============  ==============  ==============
func          +11.3 ps        +20.4 ps        +5.4 ps
shift         +73.2 ps        +21.0 ps        +5.4 ps
============  ==============  ==============  ==============

The top has 60% utilization after routing (135,576 um2 with the partitions
by their outline), 162 tracks of global routing overflow before detailed
routing, and no router violation. Its DEF has SHA-256 ``f6e9a38f...``. The
tap ECO set the taps of four SRAMs again, and the hold ECO added one cell
on each of four output ports in its first round and none in its second.

The partition's GDS carries the time of its writing, so the rebuilt
partition, with the same DEF, has another GDS, and was signed off again
(run signoff-12).
