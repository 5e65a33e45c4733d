.. ----------------------------------------------------------------------------
.. top-route-1.rst  Top routed to GDS
.. ----------------------------------------------------------------------------

==============================
top-route-1: top routed
==============================

The placed top of run top-place-2 was taken through the stock clock tree,
global and detailed routing on M2 to M7 with the M7 bands blocked, fill and
the GDS merge with the partition's GDS. The constraints were read again on
the built tree before repair, as in the partition.

The following table gives the figures of the run.

=================================  ======================
Figure                             Value
=================================  ======================
WNS / TNS at SS, extracted         -45.6 ps / -7.9 ns
Hold after the tree (estimated)    +7.0 ps
Global-route overflow              552 tracks, 0 short edges
Router DRC markers                 0
Static drop VDD / VSS              4.97% / 4.18%
Utilization                        59%
=================================  ======================

The drop analysis stopped at first (PSM-0021), since the platform gives M8
and M9 no resistance. They take the kit's extraction values in a hook ahead
of the final report.

The following were seen and are open:

- The stock tree puts the partitions' xclk pins and the SRAM clock pins on
  the register tree of xclk, whose insertion ranged from 389 to 618 ps in
  an earlier pass (skew 229 ps). The partitions' own latency, the scheduled
  SRAM offsets and the 650-ps limit are not yet designed into it.
- The static drop of 4.97% is over the 2% that the top is allowed.
- Timing repair cloned a clock multiplexer cell (``clone_4_u_aclk_mux``).
- 50,785 repair buffers were counted in the final cell report.
- The final DEF is written after the flow takes the routing obstructions
  out, so the M7 bands are checked on the placed DEF.

Not run: the sign-off command, flat timing, scan stitching, equivalence.
