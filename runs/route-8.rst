.. ----------------------------------------------------------------------------
.. route-8.rst  The routed top with the slew ECO
.. ----------------------------------------------------------------------------

==================================================
route-8: the routed top with the slew ECO
==================================================

Run signoff-14 failed the electrical check of the top on one scan enable
net: ``net2369``, 42 loads (the SE pins of 38 flops of banks 2 and 3 and
four buffers), driven by a BUFx2 (``rebuffer2529``), reached 352.3 ps of
slew at SS against the 320 ps of the cells' Liberty, in both modes. The
flow's repair judges slew on estimated wires, and its final timing does
not judge slew.

A new ECO script, ``flow/scripts/eco_slew.tcl`` (commit 2ee11b2), runs in
the top's ECO chain after the SRAM tap ECO and ahead of the hold ECO
(commit ce3849c). The RTL, the constraints and the stages up to the routed
layout did not change, so ``make final-top abstract-top THREADS=8`` redid
the ECO chain from ``5_3_fillcell.odb`` and the stages after it; the
partition's layout and views are those of run route-6 (GDS ``41df05d3...``).
The checks ran with ``make -k checks check-floorplan``, the sizes with
``make size-table-top CHECK_SIZE_RUN=route-8``.

1 The slew ECO
==============

The layout tool computes no slew on a net that the mode's case analysis
holds constant, while sign-off judges every net. On ``5_4_eco_taps.odb``
with the functional constraints read as they stand, the session saw 0 pins
over the limit; the script therefore sets the ports that the functional
mode holds (``test_mode``, ``scan_en``, ``scan_clk``) free while it judges
slew, and holds them again for its setup check. It lists every pin over
85% of its limit, gives each such net's driver the smallest stronger cell
of its family that brings the net under that target on the same wires,
legalizes the resized cells with every other cell locked and routes their
nets again. Its log in this run:

::

  ECO 43 pins over their slew limit before the ECO
  ECO round 1: 74 pins on 2 nets over 85% of their limit
  ECO net2369   BUFx2_ASAP7_75t_R > BUFx3_ASAP7_75t_R (rebuffer2529), 357.8 > 242.2 ps
  ECO net4293   BUFx2_ASAP7_75t_R > BUFx3_ASAP7_75t_R (rebuffer4453), 276.9 > 189.1 ps
  Slew 0 pins over the target, 0 over their limit, 2 cells resized
  Setup 7225 endpoints under 100 ps, 5 of them worse

``net4293`` is a second scan enable net, of 30 loads (25 SE pins in the
visited arbiter's receive queues), that lay under the limit but over the
target. The five endpoints that lost setup lost 0.09 to 0.14 ps. The
stand-alone timer, on the flow's extraction of the final layout, reads the
worst slew at 264.0 ps (``load_slew88847/A``), 56 ps under the limit.

The script was seen to stop on a bad input: with the target at 10% of the
limit (32 ps) it ended with ``eco_slew: no cell of the family of
BUFx2_ASAP7_75t_R brings net net2369 under 32.0 ps``.

The hold ECO that follows chose the same cells as in run route-7: 16,327
hold buffers, 27 of them from the ECO, 5.47% of the cell area.

2 Results
=========

The following table gives the flow's final timing of the top, one mode and
corner a session with the partition's views, against run route-7.

==========================  ==============  ==============
Figure                      route-7         route-8
==========================  ==============  ==============
Setup, func, SS             +6.6 ps         +6.6 ps
Setup, shift, SS            +51.1 ps        +51.1 ps
Hold, both modes, SS        +17.7 ps        +17.7 ps
Hold, both modes, FF        +7.0 ps         +7.0 ps
Global route overflow       299 tracks      299 tracks
Router violations           0               0
Placed cells                155,610         155,610
Cell area                   23,086.80 um2   23,086.83 um2
Fill and decap              379,543         379,542
Hold-buffer area            5.47%           5.47%
==========================  ==============  ==============

The top's DEF has SHA-256 ``3142c36a03ec5426...`` and its GDS
``f0d82d397ac06841...``.

The project's checks on this layout read as in run route-7:

======================  ====================================================================
Check                   Result
======================  ====================================================================
Four-state after reset  0 unknown control or data bits at both levels
Cells                   SLVT 0%, hold buffers 5.47% of cell area
Clock trees             xclk skew 76.4 ps, insertion 711.7 ps against 650 ps (FAIL, open);
                        fclk 61.3 / 398.8 ps, aclk 12.7 / 206.9 ps, pclkN 16.9 / 268.5 ps
SRAM offsets            32 of 32 within 10 ps of the plan at SS (-25.4 to -37.2 ps)
Flat timing, func       setup +5.5 ps SS, hold +7.0 ps FF
Flat timing, shift      hold -17.8 ps SS, -17.3 ps FF, on the top's outputs (open, as before)
Scan                    16 chains, 91,719 flops with the partitions, shift simulated
Scan paths              40 exceptions proved
Floorplan               passes but the two 120.32 um channels (open, as before)
======================  ====================================================================

3 xclk insertion, a trial on the timer
======================================

The xclk path runs from the pin through two tree buffers and the root
multiplexer before the tree proper: 192.3 ps at SS to the multiplexer's
output. The pin's BUFx12 drives 15.6 fF of wire, the next BUFx8 18.2 fF
(69.8 ps), and the AO22x1 multiplexer 5.7 fF (80.4 ps). These three cells
are common to every xclk sink, so resizing them moves every arrival alike
and leaves the skew as it is. On the routed wires of run route-7, the
stand-alone timer read the latest top register 700.6 ps before and, one
cell after another:

::

  u_xclk_mux.u_mux     AO22x1 > AO22x2     676.1 ps
  clkbuf_leaf_0_xclk   BUFx8  > BUFx16f    663.4 ps
  clkbuf_0_xclk        BUFx12 > BUFx16f    657.3 ps

That is 43.3 ps, which would bring the check's 711.7 ps to about 668 ps,
still over 650 ps. The change was not made: it would not close the item,
and the layout would need a further ECO stage and sign-off run. The rest
lies in the tree below the root, whose levels move by up to 90 ps between
placements (run route-7). The item stays in ``signoff/pending``.
