.. ----------------------------------------------------------------------------
.. route-9.rst  The top laid out again with a clock tree of chosen cells
.. ----------------------------------------------------------------------------

=================================================================
route-9: the top laid out again with a clock tree of chosen cells
=================================================================

On the layout of run route-8 the project's clock tree check read xclk
insertion at 711.7 ps at SS against the requirements' 650 ps from the top
root, and flat timing across both levels missed hold in shift mode on the
top's outputs (-17.8 ps at SS, -17.3 ps at FF). The path to the latest xclk
registers ran 192.3 ps from the pin to the root multiplexer's output (two
RVT tree buffers on a 270 um wire, then an AO22x1, which repair had sized
down from the RTL's AO22x2) and 11 tree levels with RVT cells down to
BUFx2 behind it.

This run lays the top out again from its floorplan, with the RTL,
constraints and partition of run route-8 (partition GDS ``41df05d3...``).
The placement came out the same as that of run route-8 (the same
``3_place.odb``, by checksum), since the root multiplexers are held only
from the tree stage on. It was made with ``make final-top abstract-top``
and checked with
``make -k checks check-floorplan``, ``make size-table-top
CHECK_SIZE_RUN=route-9`` and ``make timing-top``, at commit a572993.

1 Tree cells, tried at the tree stage
=====================================

Each trial ran the flow's tree stage alone on the placement of run route-8,
with the tree builder's options set by hand. The figures are the tree
builder's own latency and skew over the xclk and fclk registers at the tree
stage, on estimated wires (the same stage of run route-8 read 667.7 to
697.3 ps; its routed tree read 711.7 ps).

====  ==============================================  ================  =========  ================
Run   Tree cells and options                          xclk latency      xclk skew  Largest register
                                                      (ps)              (ps)       slew, fclk (ps)
====  ==============================================  ================  =========  ================
t0    libraries' list (as route-8)                    667.7 to 697.3    29.6       45.5
t1    as t0, root multiplexers AO22x2, skew bound     669.1 to 694.3    25.2       44.3
      of 40 ps
t2    RVT BUFx8 to BUFx24, x24 root, AO22x2           646.9 to 677.1    30.2       46.0
t3    LVT BUFx8 to BUFx24, x24 root, AO22x2           526.0 to 569.6    43.6       76.6
t4    LVT BUFx4 to BUFx24, x24 root, AO22x2           478.6 to 499.7    21.1       76.6
t5    as t4, x16 for every trunk buffer               519.1 to 558.2    39.2       76.6
t6    as t4, leaves built for 50 ps at registers      517.0 to 541.8    24.8       41.9
====  ==============================================  ================  =========  ================

A bound on skew changed nothing. The LVT cells took 170 ps off the tree;
the smaller sizes gave it room to size its leaves to their clusters. In
t3 to t5 an x24 leaf buffer drove 48 gated registers of an ingress FIFO
entry (47 fF), whose clock slew read 77 ps at SS on estimated wires,
against sign-off's 60 ps at the typical corner, so the leaves are built
for 50 ps (t6), for 42 ps more latency.

The flow now takes t6: the top's own tree hook ``flow/fxu/clock_tree.tcl``
(commit 5d9d09e) holds the three root multiplexers at AO22x2 in LVT and
sets the tree cells, and the tree stage builds its leaves for 50 ps of
register slew (commit 82c8630).

2 Layout and ECO stages
=======================

The first layout on these settings stopped in the scan clock ECO, which
wires the scan_clk inputs of the fclk and aclk multiplexers, now held
against resizing; the ECO lifts the hold while it wires them. It then left
a feed buffer on the scan_clk pin's net that drove nothing: the buffer
removal keeps a buffer on a pin's net, and the root that had taken its
output now hangs on the pin's net itself, since the tree stage moved the
xclk multiplexer beside the pins. The 380 um wire to that buffer put
scan_clk over its slew limit; the ECO now deletes such a buffer. The slew
ECO then stopped on an endpoint at 31.75 ps that lost 1.12 ps of setup
when its neighbour's driver was resized and rerouted; it now stops only on
an endpoint that loses setup and is left under the 5 ps floor of the other
ECO stages (commit 0c8618b).

That layout routed clean and met the insertion limit (557.9 ps), but its
PHY outputs missed setup by 8.7 ps: the tree stage hung an x24 root buffer
of the new cells on each pclkN net, 28 ps at SS against 6 ps of wire, and
the PHY budgets count from the pin. Leaving the pclkN nets out of the tree
stage changed the repairs after it (3,363 hold buffers at the tree stage
against 5), and the router then ran for 44 minutes and left 3 shorts in the
west rows by the egress FIFOs, where two further calls of the router left
3 and 5. That setting was dropped. A new first ECO stage,
``flow/scripts/eco_phy_clocks.tcl`` (commits b1d956c, a572993), takes each
buffer between a pin and partition clock pins alone out of the routed
layout and joins the pins to the pin's net:

::

  ECO PHY ports' worst setup at SS before the ECO: -8.76 ps
  ECO pclk0: clkbuf_0_pclk0 (BUFx24_ASAP7_75t_L) taken out, 1 partition pins on the pin's net
  ...
  Setup PHY ports' worst setup at SS: -8.76 > 11.84 ps

Run again on its own output, it stops with ``eco_phy_clocks: no buffer
found between a pin and partition clock pins``.

The hold ECO aims the output ports' shift-mode hold 25 ps higher (commit
82c8630). It added 4 cells, on ``apb_prdata[1]`` and ``apb_prdata[5]``. The
slew ECO gave four scan enable drivers a BUFx3 (373.9 to 254.7 ps on
``net3242``).

3 Results
=========

The following table gives the flow's final timing of the top, one mode and
corner a session with the partition's views, against run route-8.

==========================  ==============  ==============
Figure                      route-8         route-9
==========================  ==============  ==============
Setup, func, SS             +6.6 ps         +11.9 ps
Setup, shift, SS            +51.1 ps        +71.9 ps
Hold, both modes, SS        +17.7 ps        +21.3 ps
Hold, both modes, FF        +7.0 ps         +6.4 ps
Global route overflow       299 tracks      164 tracks
Router violations           0               0
Placed cells                155,610         149,612
Cell area                   23,086.83 um2   22,775.2 um2
Fill and decap              379,542         376,393
Hold-buffer area            5.47%           4.42%
==========================  ==============  ==============

The top's DEF has SHA-256 ``23dd6207956eb4e0...`` and its GDS
``a89175bf84d39949...``.

The project's checks on this layout:

======================  ====================================================================
Check                   Result
======================  ====================================================================
Four-state after reset  0 unknown control or data bits at both levels
Cells                   SLVT 0%, hold buffers 4.42% of cell area
Clock trees             xclk skew 53.0 ps, insertion 557.9 ps against 650 ps (PASS);
                        fclk 65.0 / 385.4 ps, aclk 28.8 / 221.8 ps, pclkN 16.9 / 268.6 ps
SRAM offsets            32 of 32 within 10 ps of the plan at SS (-35.3 to -22.7 ps)
Flat timing, func       setup +8.7 ps SS, hold +6.4 ps FF
Flat timing, shift      hold +21.3 ps SS, +2.8 ps FF (PASS)
Scan                    16 chains, 91,719 flops with the partitions, shift simulated
Scan paths              40 exceptions proved
Floorplan               passes but the two 120.32 um channels (open, as before)
======================  ====================================================================

The path to the latest xclk register (``g_bin[0].u_bin.read_ptr_q[8]``,
557.9 ps) now reaches the root multiplexer's output at 72.9 ps: an x24 at
the pin and the AO22x2 beside the pins. The earliest xclk pin is that of
the early SRAM ``g_bin[5].u_bin.u_bank1``, at 491.2 ps. In shift mode the
top's outputs keep +21.3 ps of hold at SS flat. In the top's own timing
two output ports lay under 20 ps in shift mode at FF (``apb_prdata[1]``
18.6 ps, ``apb_prdata[5]`` 19.4 ps); the port margin brought them under the
ECO's 5 ps, and they took the 4 cells.
