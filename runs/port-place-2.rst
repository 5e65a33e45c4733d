.. ----------------------------------------------------------------------------
.. port-place-2.rst  Partition placed at BATCH 8
.. ----------------------------------------------------------------------------

=====================================
port-place-2: partition placed
=====================================

The partition was placed at BATCH 8 in its derived outline (die 142.02 x
59.13 um), with the scan flops swapped in after the floorplan and setup
repaired on the placed wires ahead of detailed placement. The PHY pins lie
on the north edge, the pins toward the top on the south edge with ``xclk``
at 71.0 um, all on M3, and the supply pins are the M5 straps.

The following table gives the figures of the run.

===========================  ===============
Figure                       Value
===========================  ===============
Placed instances             31,850
Scan flops (SDFH)            7,928
Taps                         972
Utilization                  63%
LVT share of cells           15%
SLVT cells                   0
WNS / TNS (SS)               +40.0 ps / 0
===========================  ===============

The worst endpoints, all met:

::

  u_pack.difference1[6][15]      39.97 (MET)   xclk
  u_pack.group_bytes[32]         43.89 (MET)   xclk
  u_decode.queue_read[1]         44.63 (MET)   xclk
  u_link_tx.credits[3]           73.18 (MET)   pclk

The decoder's group walk (``u_decode.position`` to itself), a loop through
one register that no clock offset can help, closes with 77 ps to spare and
no offset.

Not run: clock trees, routing, hold at the fast corner, equivalence.
