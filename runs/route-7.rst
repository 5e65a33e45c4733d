.. ----------------------------------------------------------------------------
.. route-7.rst  The top laid out again with bank queues of 8
.. ----------------------------------------------------------------------------

==========================================================
route-7: the top laid out again with bank queues of 8 IDs
==========================================================

The top was built again from synthesis with the RTL of commit 159cbde, whose
16 bank queues hold 8 IDs, whose local queue holds 32 and whose allocator
stalls every source while the local queue is full (run verif-5). The
partition's RTL did not change, so ``make`` kept its layout of run route-6
(GDS ``41df05d3...``) and its views. The flow ran with ``make final-top
abstract-top THREADS=8`` and the checks with ``make -k checks
check-floorplan``.

1 Two ECO stages mended
=======================

The first build stopped in the scan-out ECO. It took the two buffers off
``scan_out[0]`` and found the bare wire from the partition's pin to the
port buffer best, but could only choose among chains of repeaters, and its
best chain ended worse than before:

::

  Trial scan_out[0]  without repeaters    22.04 ps
  ECO scan_out[0]: 1 BUFx12f_ASAP7_75t_R every 130 um, vertical leg first, 3.78 ps on estimated wires
  Error: eco_scan_out.tcl, 340 eco_scan_out: scan_out[0] went from -12.52 to -17.76 ps

The bare wire is now a candidate as well, and the net into the port buffer
is routed again (commit 33a8d79). All five outputs under 0 ps kept no
repeater and ended better than they began:

::

  Setup scan_out[0]     -12.52 >  -2.04 ps
  Setup scan_out[1]      -8.14 >   4.87 ps
  Setup scan_out[3]      -6.84 >   7.18 ps
  Setup scan_out[9]     -10.83 >   3.08 ps
  Setup scan_out[11]     -8.76 >   7.30 ps

The second build stopped in the functional setup ECO, on a path from the
input ``ret_ready[1]`` (-13.89 ps in that session), because the stage looks
for a driving cell at the start of the hop. That session's port budgets
count from another reference register than sign-off's, which is why paths
to output ports were already only reported there. Paths from input ports
are now reported the same way and left to the final timing, which reads the
functional mode at +6.6 ps at SS.

2 Results
=========

The following table gives the flow's final timing of the top, with the
partition's views, one mode and corner a session, against run route-6.

==========================  ==============  ==============
Figure                      route-6         route-7
==========================  ==============  ==============
Setup, func, SS             +11.3 ps        +6.6 ps
Setup, shift, SS            +73.2 ps        +51.1 ps
Hold, both modes, SS        +20.4 ps        +17.7 ps
Hold, both modes, FF        +5.4 ps         +7.0 ps
Placed WNS at SS            +24.3 ps        +20.3 ps
Global route overflow       162 tracks      299 tracks
Router violations           0               0
Utilization, routed         60%             60% (136,018 um2)
Synthesized cells           87,010          91,231
Placed cells                153,805         155,610
Hold-buffer area            6.40%           5.47%
==========================  ==============  ==============

The DEF has SHA-256 ``fda5953b...`` and the GDS ``2ccf82b9...``.

The project's checks on this layout read as follows.

======================  ====================================================================
Check                   Result
======================  ====================================================================
Four-state after reset  0 unknown control or data bits at both levels
Cells                   SLVT 0%, hold buffers 5.47% of cell area
Clock trees             xclk skew 76.4 ps, insertion 711.7 ps against 650 ps (FAIL, open);
                        fclk 61.3 / 398.8 ps, aclk 12.7 / 206.9 ps, pclkN 16.9 / 268.5 ps
SRAM offsets            32 of 32 within 10 ps of the plan at SS (-25.4 to -37.2 ps)
Flat timing, func       setup +5.5 ps SS, hold +7.0 ps FF
Flat timing, shift      hold -17.8 ps SS (``ret_id[468]``), -17.3 ps FF (``ret_id[135]``),
                        on the top's outputs (open, as before)
Scan                    16 chains, 91,719 flops with the partitions, shift simulated
Scan paths              40 exceptions proved
Floorplan               passes but the two 120.32 um channels (open, as before)
======================  ====================================================================

3 xclk insertion
================

The top's own xclk registers arrive at up to 701 ps at SS, and the
partitions' clock pins are tapped so that their registers meet the same
reference, up to 711.7 ps. The clock path to the latest top register
passes 167 ps from the pin to the root multiplexer, an AO22x1 that takes
67 ps to drive the first tree buffer, then 11 levels of tree buffers, some
of them BUFx2 to BUFx4 on trunk levels at 40 to 77 ps each, and a clock
gate with one buffer behind it:

::

  67.4  167.0 ^ u_xclk_mux.u_mux/Y (AO22x1_ASAP7_75t_L)
  72.3  322.1 v clkbuf_3_0_0__033113_/Y (BUFx8_ASAP7_75t_R)
  64.1  408.6 ^ clkbuf_5_3__f__033113_/Y (BUFx4_ASAP7_75t_R)
  35.1  658.3 ^ u_visit_arb.g_bank[10].u_queue.g_entry[7].u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   2.7  700.6 ^ u_visit_arb.g_bank[10].u_queue.g_entry[7].entry_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Run route-6 read 624.2 ps on the same flow, and runs top-clock-3 and
top-eco-3 read 698.8 and 669.2 ps: the tree builder's result moves by up to
90 ps with the placement. A tree of strong buffers alone and a stronger root
multiplexer were not tried in this run. The item stands in
``signoff/pending``.

Not run on this layout: the power and IR figures outside sign-off (run
signoff-14 gives them), and the hand-off folder.
