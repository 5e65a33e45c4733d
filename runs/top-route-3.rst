.. ----------------------------------------------------------------------------
.. top-route-3.rst  Both levels with scan, clock tree and timing fixes
.. ----------------------------------------------------------------------------

===============================================================
top-route-3: both levels with scan, the clock tree and the RTL
===============================================================

The placement fixes of run top-place-4, the scan chains of run scan-1 and
the clock tree and power grid of run top-route-2 had each been run on its own.
This run took both levels from the RTL to GDS with all three together
(``make final-port abstract-port final-top``, four threads), in three
passes. The third is the layout that the sign-off runs of this state read.

The first pass (RTL with the registered read count of the return streams)
routed at -148.8 ps. Its worst classes were the far return stage into the
egress stall (-148.8 ps, 30 endpoints) and a lockup latch into the scan
input of a far bank register (-112.8 ps). The second pass, on the RTL of
commit a712b2a, read -56.8 ps at placement and -97.0 ps after routing:

::

  CLASS      1    -97.0 scan_lockup_7_1/Q -> g_bank[*].u_bank
  CLASS     50    -90.0 g_egress[*].g_far.u_return_stage -> g_egress[*].u_egress
  CLASS     32    -42.3 u_port4/phy_tx_data[*] -> phy4_tx_data[*]
  CLASS      1    -44.6 u_port7/scan_out[*] -> scan_out[*]      (placement)

Two of these were scan paths in the functional mode. Each scan output then
stood on the west edge, 600 um from the east partitions whose chains end
there, and was given two cycles. The outputs now stand on the die edge over
their own partition and keep one cycle. A lockup latch feeds scan input
pins alone, and ``scan_en`` holds every flop on its D input in the
functional mode, so the latches are bounded there by the scan clock period
instead of one xclk period. The third pass then read as the following table
gives (flow reports at SS).

=================================  ===============  ===============  ===============
Figure                             Pass 1           Pass 2           Pass 3
=================================  ===============  ===============  ===============
Placed WNS / TNS                   -100.5 / -1.45   -56.8 / -0.20    +18.9 / 0
                                   ns               ns               ns
Routed WNS / TNS                   -148.8 / -31.9   -97.0 / -8.6     -56.0 / -13.9
                                   ns               ns               ns
Router DRC markers                 0                0                0
Top instances placed               n/a              150,180          150,167
Top instances routed, no fill      n/a              n/a              182,376
Static drop VDD (flow)             1.87%            n/a              1.98%
=================================  ===============  ===============  ===============

The partition was built once for all three passes: 31,841 instances placed
and 32,726 routed, placed WNS +37.0 ps, routed WNS 0, drop 0.79% VDD and
0.78% VSS, no router marker.

The floorplan check passed on the third pass (17 items, the SRAM channel
gaps open as listed), with every one of the 26,875 top scan flops on one of
16 chains of 1,678 to 1,680 top flops. The shift simulation
(``make -f tools/checks.mk check-scan-port check-scan-top``) passed on the
routed netlists of both levels:

::

  PASS scan shift fxu_port: 4 chains, 7928 flops
  PASS scan shift fxu: 16 chains, 90299 flops
  FIGURE scan_longest_fxu 5644

The routed top still misses setup at SS. Its worst classes after routing are
the far return stages into the egress stall, the PHY output budget, and the
arbiter's queues, as the sign-off slack check of this layout gives in run
signoff-2. Detailed routing took two minutes here against fifteen in the
first pass, where the repair had left more wire to route.
