.. ----------------------------------------------------------------------------
.. top-eco-4.rst  Scan output repeaters and SRAM taps on the routed top
.. ----------------------------------------------------------------------------

=====================================================================
top-eco-4: scan output repeaters and SRAM taps on the routed top
=====================================================================

On the final top of run top-eco-3 two project checks failed (run
signoff-8): flat timing of the functional mode at SS missed by 10.1 ps on
the output ``scan_out[3]``, and two of the 32 SRAM clock offsets lay more
than 10 ps from the planned -30 ps at SS (``g_bank[1]`` at -12.6 ps,
``g_bin[5].u_bank1`` at -13.9 ps). This run adds two ECO scripts to the
top's ECO stage, between the shift ECO and the hold ECO. The partition is
unchanged.

1 Scan output scan_out[3]
=========================

``u_port1`` lies in the top row of partitions, with its scan output pin
``scan_out[3]`` on its south edge at (366.6, 260.6) um. The top's port
lies on the die's north edge at (267.4, 322.6) um. The flow's repair drove
the 161 um between them with six BUFx12f: one below the partition, one in
the row above it, and four more in that row about 19 um apart, each adding
about 21 ps at SS. Flat timing read the path as follows (run signoff-8):

::

  u_port1/u_decode.rx_id[1]$_DFF_P_/CLK            625.6
  u_port1/u_decode.rx_id[1]$_DFF_P_/QN    66.5    692.1
  u_port1/scan_out_buffer_3/Y             32.9    727.1
  rebuffer35241 ... rebuffer39234 (6)    141.7    868.8
  required (reference u_port2/u_collect.launch_id[31], 320 ps budget)  858.7
  slack                                           -10.1

The sign-off command read the same port at +39.7 ps. Both take the port
budget from the register nearest the mean clock arrival of xclk, but
sign-off, which times the partitions by their views, picked a top register
(``g_bank[3].u_bank.mask_q[33]``, about 609 ps with pessimism removed),
and flat timing, which also counts the partitions' registers, one inside
``u_port2`` (about 559 ps). The other scan outputs read about 50 ps less
in flat timing than in sign-off, too.

``flow/scripts/eco_scan_out.tcl`` times the functional mode at SS with the
partition's slow view, reads the constraints after the parasitics, and
takes each scan output under 0 ps there (that session reads the scan
outputs 21 ps worse than flat timing). It removes the buffers between the
partition's pin and the port buffer and tries chains of BUFx8, BUFx12f,
BUFx16f and BUFx24 at 40 to 200 um, up first or across first, on estimated
wires. A repeater whose place falls on a partition or an SRAM moves along
the route until it leaves it. Only ``scan_out[3]`` was taken:

::

  ECO scan_out[3]    -31.51 ps from u_port1/scan_out[3], 5 buffers ahead of port buffer rebuffer39234
  ECO scan_out[3]: 1 BUFx12f_ASAP7_75t_R every 200 um, vertical leg first, 2.33 ps on estimated wires
  Setup scan_out[3]                                                          -31.51 >     8.37 ps
  Setup 4693 endpoints under 100 ps, 0 of them worse

The one repeater stands in the row above the partition at (366.6, 320.0)
um; the partition's own output buffer drives the 60 um across it. Chains
with a repeater below the partition as well read 16 ps or more worse on
estimated wires. Flat timing now reads ``scan_out[3]`` at +31.8 ps
(arrival 828.7 ps) and sign-off at +77.3 ps (run signoff-9), and the worst functional path at SS is the SRAM input
``g_bin[5].u_bin.u_bank1.u_ram/wd_in[22]`` at +10.5 ps. A trial with
BUFx2 at 20 um alone (``ECO_SCAN_OUT_TRIALS``) ended at -230.6 ps and the
script stopped, as it must, without writing a layout.

2 SRAM clock taps
=================

The tree stage sets each SRAM tap on the global routes
(``clock_taps.tcl``). There ``g_bank[1]`` was 0.5 ps and
``g_bin[5].u_bank1`` 5.5 ps from their targets; routed, they came 17.4
and 16.1 ps late. ``flow/scripts/eco_taps.tcl`` measures each tap on the
extracted wires as the offsets check does (the SRAM pin's arrival less the
mean arrival of the registers that launch into its data inputs; it read
the same -12.6 ps as the check). Each tap more than 8 ps from its plan
gets the count of delay stages and the pin buffer size whose arrival,
judged on estimated wires as a change from the tap's own estimate, lies
nearest the plan. A tap moves no earlier than leaves 5 ps of setup at its
SRAM's data pins.

::

  Tap g_bank[0].u_bank.u_sram.u_ram/clk        planned  -30.0 measured  -40.0 >  -30.9, setup in  121.3 >  129.7 ps
  Tap g_bank[1].u_bank.u_sram.u_ram/clk        planned  -30.0 measured  -12.6 >  -32.0, setup in  103.7 >   88.2 ps
  Tap g_bank[3].u_bank.u_sram.u_ram/clk        planned  -30.0 measured  -20.7 >  -28.8, setup in  134.7 >  127.2 ps
  ECO tap g_bin[5].u_bin.u_bank1.u_ram/clk         planned  -30.0 measured  -13.4 setup in   10.5, kept: within 8 ps of the plan it would keep under 5 ps of setup

``g_bank[1]`` lost one delay stage and took a BUFx10 at its pin;
``g_bank[0]`` and ``g_bank[3]``, which lay at the edges of the tolerance,
took other pin buffer sizes. The routed offsets came within 2.7 ps of the
predictions on estimated wires.

``g_bin[5].u_bank1`` stays at -13.9 ps. Its write data path to
``wd_in[22]`` has 10.5 ps of setup at SS and ends in three hold buffers
(BUFx2, BUFx2, BUFx4, 92 ps at SS) from the flow's hold repair for FF
hold into the SRAM, so a clock 16 ps earlier would miss setup. A first
version of the script, which moved such a tap as far as the floor allowed,
overshot by 8 ps on the routed wires and stopped on its own check (``setup
at the data pins of g_bin[5].u_bin.u_bank1.u_ram fell to 0.6 ps``). The
script now leaves a tap that it cannot bring within 8 ps of its plan while
keeping the floor. Trading those hold buffers against an earlier clock
needs the fast corner's hold in the same session and is not done.

3 Results
=========

The flow of commit 0789ec7 was run from placement (``make final-top``,
four threads), because ``tools/flow.mk`` is an input of the placement
stage; the placement came out the same, and the instances of the final DEF
differ from run top-eco-3's only in the cells of the two new scripts and
the names of the six hold cells, which the hold ECO placed as before
(the removed repeaters of ``scan_out[3]`` and the changed tap cells aside,
every component has the same master and place).

The project checks (``make -f tools/checks.mk``) on the new layout:

====================================  ==============================  ==============================
Check                                 top-eco-3 (signoff-8)           top-eco-4
====================================  ==============================  ==============================
Flat timing, func, SS                 -10.1 ps (``scan_out[3]``)      +10.5 ps (SRAM ``wd_in[22]``)
Flat timing, func, FF                 setup +142.5, hold +7.6 ps      setup +142.5, hold +7.6 ps
Flat timing, shift, SS and FF         pass                            pass, hold +2.3 ps at FF
Scheduled offsets, SS                 2 of 32 off                     1 of 32 off (``g_bin[5].u_bank1``)
Scheduled offsets, FF                 pass                            pass
Clock trees                           xclk 81.5 / 640.1 ps            xclk 81.5 / 640.1 ps
Hold-buffer area                      6.90%                           6.90%
Scan shift simulation, top            16 chains, 90,299 flops         16 chains, 90,299 flops
====================================  ==============================  ==============================

The sign-off checks of the new layout are in run signoff-9.
