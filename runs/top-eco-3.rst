.. ----------------------------------------------------------------------------
.. top-eco-3.rst  Rail vias of the top's edge rows
.. ----------------------------------------------------------------------------

=============================================
top-eco-3: rail vias of the top's edge rows
=============================================

Sign-off's ir check failed on the final top of run top-eco-2 with 29.4% of
static drop on VDD and 38.8% on VSS, against 2% (run signoff-7). The
layout of run top-route-3, before the edge rows under the partitions were
added, read 1.86% and 1.74% (run signoff-2).

1 Cause
=======

The drop is local. Of 551,949 VDD nodes in the solver's voltage report,
376 lie more than 14 mV below the supply, all on the rails of the bottom
and top rows of the core between x = 2.2 um and x = 105 um, and the same
holds for VSS:

::

  FILLER_0_2,VDD,M1,2.8620,2.4300,0.494243
  g_egress\[6\].u_egress.g_bank\[1\].u_fifo.u_write_pointer_sync.stage2_q\[1\]$_DFF_P_,VDD,M1,7.2360,2.4300,0.494243
  g_egress\[7\].u_egress.g_bank\[0\].u_fifo.read_binary\[0\]$_DFFE_PP_,VDD,M1,18.1980,2.4300,0.499717

The floorplan makes two edge rows between each partition and the core
edge (run top-route-4). They abut the row pieces that the tap step left at
the west end (2.16 to 111.29 um), between the partitions (8 um each) and at
the east end (3.3 um). The grid tool laid M1 to M2 via arrays on the edge
rows' rails alone, so the six rails at these heights had no M1 to M2 via
over the other pieces. The 109 um west pieces hung on their M1 rails
(0.018 um wide, about 7.7 kohm end to end), fed only where they meet the
first edge row.

2 Fix
=====

Two fixes ahead of placement were tried and dropped, because any change to
the floorplan database gave another placement and other clock trees:

- Joining each edge row with the pieces beside it into one row gave one
  via array across the core. The rebuilt top lost margin in the project
  checks (xclk insertion 669.2 ps against 650 ps, hold-buffer area 7.45%
  against 7%, flat hold -13.0 ps in shift mode at SS), and its hold ECO
  stopped on an output port, which it could not yet repair.
- Adding the missing arrays after the grid step, with the rows as before,
  changed the placement too (155,000 common cells, 52,000 at the same
  place), and the hold ECO stopped on a 2.3 ps setup loss at an output.

The arrays are therefore added to the routed top, as the last of its ECO
stages (``flow/scripts/rail_vias.tcl``). Each rail without M1 to M2 vias
gets the array that the grid laid on a rail of the same extent one row
further in. The arrays' metal lies within the rails, so only the cuts are
new, and the stage stops if a signal via from M1 to M2 lies within the cut
spacing (18 nm) of one. It searched the 282 nets of the cells beside the
new arrays and found none. With the search reach widened to 400 nm the
same stage finds 839 such vias and stops, as it must.

::

  ECO VDD M1 to M2 array via1_2_109134_18_1_3031_36_36 at y 2.430 um, x 2.176 to 111.278 um
  ECO VSS M1 to M2 array via1_2_109134_18_1_3031_36_36 at y 2.160 um, x 2.176 to 111.278 um
  ECO 282 nets searched for signal cuts near the new arrays
  ECO 30 via arrays added

The rest of the layout is that of run top-eco-2: the flow of this commit
gives the same stage results up to the hold ECO (the same six BUFx2), and
the project checks read the same figures as in run signoff-7.

The hold ECO can now also repair an output port. The joined-row layout
had ``ret_id[8]`` 0.8 ps short of hold in shift mode, and the ECO stopped
because an output is no cell pin. It now puts its delay cell on the input
of the port's buffer, which keeps driving the port (+20.6 ps at SS and
+9.1 ps at FF on that layout). The final layout has no output under 5 ps.

3 Results
=========

The flow of commit 83306fc was run from the grid step (``make
final-top``, four threads). Sign-off's ir check on the new layout (run
signoff-8), first with the top's own power alone (182.34 mW, as in run
signoff-7), reads:

::

  drop/VDD  1.1379 % (at most 2), 7.96 mV at clkbuf_0__031685_ (313.146, 164.97)
  drop/VSS  1.4199 % (at most 2), 9.94 mV at _135063_ (533.358, 178.2)

The worst drop now lies at cells in the middle of the spine, away from the
edge rows. Once the partition's whole run stood beside it, sign-off counted
each partition copy with that run's power (354.52 mW in all), and read
1.85% on VDD and 1.72% on VSS, worst at the partitions ``u_port0`` and
``u_port1``. Run signoff-7 had no partition run beside it, so its drop
left the partitions' power out. The following table compares the two
layouts.

===============================================  ==================  ==================
Figure                                           top-eco-2           top-eco-3
===============================================  ==================  ==================
Static drop, top's power alone (sign-off)        29.4% / 38.8%       1.14% / 1.42%
Static drop, partitions included (sign-off)      not run             1.85% / 1.72%
Worst drop at                                    west end, bottom    mid-spine
                                                 edge rows
Routing, LVS and DRC (sign-off)                  pass                pass
Setup WNS, func, SS / FF (sign-off)              +13.9 / +143.7 ps   +13.9 / +143.7 ps
Hold WNS, both modes, SS / FF (sign-off)         +21.0 / +7.5 ps     +21.0 / +7.5 ps
===============================================  ==================  ==================

Not done: the drop was not analysed with bump or pad locations of a
package, which this block does not have. Sign-off feeds the grid at the
block's M9 pins, the whole length of each strap.
