.. ----------------------------------------------------------------------------
.. port-route-1.rst  Partition routed to GDS
.. ----------------------------------------------------------------------------

====================================
port-route-1: partition routed
====================================

The placed partition of run port-place-2 was taken through the clock tree,
global and detailed routing, fill and the GDS merge. The constraints were
read again on the built tree, so that the port budgets count from the mean
clock arrival, and setup and hold were then repaired at both corners with a
hold margin of 10 ps.

The first pass read a static drop of 1.04% on VDD, over the 1% that the
partition is allowed. The drop lay in the M2 rails between the M5 straps,
5.4 um apart. With the straps 2.7 um apart it fell to 0.69%.

==========================  ============  ============
Figure                      5.4-um pitch  2.7-um pitch
==========================  ============  ============
Static drop VDD / VSS       1.04 / 0.96   0.69 / 0.74
WNS at SS (ps)              +8.0          +3.4
TNS at SS (ns)              0             0
Worst hold at FF (ps)       +9.4          +9.4
Router DRC markers          0             0
Utilization                 64%           64%
==========================  ============  ============

The xclk tree has 214 to 225 ps of insertion and about 10 ps of skew. The
pclk registers hang below the PHY clock multiplexer, whose test input is
xclk, so the tree builder balanced them as part of the xclk tree.

The scan inputs still read each flop's own output until the chains are
stitched, and hold repair buffered some of these loops. Their buffers go
once the chains stand.

The same flow on later RTL of the partition (run port-route-2, 29,383
cells) gave +1.2 ps, hold +4.5 ps after the tree, and a drop of 0.99% on VDD
and 0.97% on VSS, at the edge of the limit. The grid needs margin there.

Not run: the sign-off command, flat timing with the top, equivalence.
