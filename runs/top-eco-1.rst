.. ----------------------------------------------------------------------------
.. top-eco-1.rst  Shift-mode setup ECO on the routed top
.. ----------------------------------------------------------------------------

=================================================
top-eco-1: shift-mode setup ECO on the routed top
=================================================

The final top of run signoff-3 missed setup in shift mode at SS on one
endpoint, the scan hop from the lockup latch ``scan_lockup_7_1`` at the west
end to the scan input of ``g_bin[7].u_bin.age_plus_q[3]`` at the far east
end of the spine. The sign-off slack check read it as follows:

::

  3.0022 v scan_lockup_7_1/CLK (DLLx1_ASAP7_75t_R)     fclk leaf, fall edge
  3.0476 ^ scan_lockup_7_1/Q (DLLx1_ASAP7_75t_R)
  3.0830 ^ load_slew44448/Y (BUFx2_ASAP7_75t_L)         first of 31 buffers
  4.6562 ^ load_slew44457/Y (BUFx3_ASAP7_75t_R)         last of 31 buffers
  4.6611 ^ g_bin[7].u_bin.age_plus_q[3]$_DFF_P_/SI
  4.5769 ^ g_bin[7].u_bin.age_plus_q[3]$_DFF_P_/CLK     xclk leaf, rise edge
 -0.1164   slack (VIOLATED)                            setup, shift, SS

1 Cause
=======

The latch launches on the falling edge, so the hop has half a shift period
(2 ns). The scan clock reaches the fclk root at the west edge about 0.5 ns
after the xclk root, and the latch's clock arrives at 3.00 ns against
4.58 ns at the flop. The hop itself is about 760 um long (598 um east and
160 um south). The functional constraints keep fclk and xclk apart, so the
flow never timed it, and the placement repair laid 31 BUFx2 and BUFx3
cells along it for slew alone, about 25 um apart. They took 1.61 ns.

2 Fix
=====

A stage of its own (``flow/scripts/eco_shift.tcl``) now runs on the routed
top between routing and the final stage, in the way of the partition's
hold ECO (run port-eco-1), and its layout replaces ``5_route.odb``. It
times shift mode at SS from the shift constraints in a session of its own,
with the partition's slow view and parasitics extracted from the routed
metal. This session reads the hop 62 ps worse than sign-off (-178.8 ps), so
it takes every endpoint under 0 ps. For each such hop it removes the
buffers of the data path that drive nothing else and lays a chain of
repeaters along the hop, first down the startpoint's column to the
endpoint's row and then along that row, which for this hop is the centre
channel of the spine. The first repeater sits by the latch, an x1 cell.
Twelve chains (BUFx4f, BUFx6f and BUFx8 at 60, 80, 100 and 130 um) are tried
on estimated wires and the best is kept:

::

  ECO scan_lockup_7_1/Q to g_bin[7].u_bin.age_plus_q[3]$_DFF_P_/SI: -178.81 ps, 31 buffers
  ECO g_bin[7].u_bin.age_plus_q[3]$_DFF_P_/SI: 6 BUFx6f_ASAP7_75t_R every 130 um, 833.45 ps on estimated wires
  Setup g_bin[7].u_bin.age_plus_q[3]$_DFF_P_/SI    -178.81 >   725.63 ps

All other cells are locked while the six are legalized (2.4 um at most),
and only their nets are routed again. The stage fails when the router or
the antenna check leaves a violation, when a repaired hop still misses
setup on the extracted wires, and when any other endpoint under 100 ps
loses more than 1 ps. Two endpoints lost 0.43 ps. Where nothing misses, the
layout is passed on unchanged. The stage took 29 s on four threads. Run a
second time after a change to the script that these constraints do not
reach, it gave the same final DEF and netlist byte for byte.

The rule stands in the tools' make include. Because that file is an input
of the top's placement, the first build after the change placed and routed
the top again. The placed, clock tree and routed databases came out equal
to those of run signoff-3 byte for byte, so the figures below compare the
same layout before and after the ECO.

3 Results
=========

The following table compares the sign-off slack and electrical checks on
the final layout of run signoff-3 (before) and on the final layout after
the ECO (after, ``build/so-eco``). Slacks are in ps.

============================================  ===============  ===============
Figure                                        Before           After
============================================  ===============  ===============
Setup at SS, shift (worst)                    -116.4           +72.2
``scan_lockup_7_1`` hop, setup at SS, shift   -116.4           +754.0
``scan_lockup_7_1`` hop, hold at FF, shift    +2,765.8         +2,517.4
Setup at SS, func (worst)                     +13.9            +13.9
Setup at TT, func (worst)                     +109.2           +106.6
Setup at FF, func (worst)                     +143.7           +143.7
Setup at TT, shift (worst)                    +248.6           +248.6
Setup at FF, shift (worst)                    +341.1           +341.1
Hold at SS, both modes (worst)                +21.0            +21.0
Hold at TT, both modes (worst)                +12.7            +12.7
Hold at FF, both modes (worst)                +6.4             +6.4
Electrical                                    PASS, 13 of 13   PASS, 13 of 13
Router DRC markers                            0                0
Cells on the hop                              31 (2.52 um2)    6 (0.87 um2)
============================================  ===============  ===============

The slack check now passes every timing item and fails only because the
pending row of the shift-mode miss no longer covers anything:

::

  FAIL  slack        36 of 37 items passed, 798 s
        fail pending/setup/*: nothing fails under the pending row fxu:slack:setup/*: remove the row

The worst shift-mode setup endpoint at SS is now the slice base
synchronizer's first stage (``u_slice_base_sync.stage1_q[7]``), at the
same slack as before. The flow's own final report reads -46.8 ps of setup
at SS on the four functional ``scan_out`` ports that sign-off passes, as in
run signoff-3. The row of this run in the table of runs gives these
figures (-46.8 ps, -0.07 ns) and the sign-off hold.

The stage's own check was seen to fail twice on bad constraints. With the
hop held to a maximum delay of 400 ps it laid the same six repeaters and
stopped on the extracted wires ("still misses setup in shift mode by
816.37 ps"). With scan_clk at 1 GHz an output port missed first, and the
stage stopped before any change ("port apb_irq misses setup").

4 Not run
=========

The routing, drc, lvs, equiv and gatesim checks were not run on the
repaired layout, nor the project's clock, scan and flat timing checks.
Hold in shift mode is read at FF by sign-off alone, because the stage loads
the slow corner only.
