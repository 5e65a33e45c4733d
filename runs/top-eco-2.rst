.. ----------------------------------------------------------------------------
.. top-eco-2.rst  Port register clocks of the routed top
.. ----------------------------------------------------------------------------

=================================================
top-eco-2: port register clocks of the routed top
=================================================

Sign-off's clocks check failed on the final top of run top-eco-1 on port
skew: every register on a port path must lie within 5% of its clock's
period of the mean clock arrival of the clock's registers (41.7 ps for
fclk, 200 ps for scan_clk in shift mode). It read 49.7 ps for fclk at SS
(48 of 3,562 registers over) and 42.7 ps at TT, and 303.6 ps for scan_clk
in shift mode at SS (3,643 of 3,659 over), run signoff-4.

1 Causes
========

fclk. The port registers are the storage of the eight ingress FIFOs (64
branches of 48 flops behind their clock gates) and the egress output
registers. On the routed wires the gates of ``g_ingress[7]`` came late,
and one of them, ``storage[4]``, hung at the far end of a 151 um tree net
whose other loads lie 50 to 110 um south of it. Its flops arrived 55 ps
after the mean in the ECO session's own extraction.

scan_clk. The functional constraints hold scan_clk constant, so the flow
buffered its feed to the three root multiplexers for slew alone. Past the
xclk root it ran through 15 small buffers (BUFx2 to BUFx5, 25 to 35 um
apart) to the west-end fclk and aclk roots. In shift mode the fclk port
registers came 265 ps and the aclk ones 302 ps after the mean of all
scan_clk registers, which lie mostly on the xclk tree.

2 Fix
=====

Two scripted ECO sessions now run on the routed top ahead of the shift ECO
of run top-eco-1, each in a session of its own at SS with the partition's
slow view and parasitics extracted from the routed metal.

``flow/scripts/eco_ports.tcl`` times the functional mode. For each port
register more than 75% of its limit from the mean, it takes the head of its
branch (the clock gate, or the highest buffer whose registers all stray the
same way), and moves it onto the net of the same tree within 40 um whose
arrival, plus 0.25 ps per um of new wire, brings the branch nearest the
mean. A net takes one new branch, and a moved clock gate must keep 15 ps
of setup on its enable. One round of moves is made, because a second round
followed its predictions badly in a trial (a gate moved onto a root net
came 30 ps earlier than predicted and its enable missed setup by 13 ps).
Each branch that is still late then gets one cell one size larger, the
cell whose trial on the routed wires gains most. Only the moved and resized
cells' nets are routed again.

``flow/scripts/eco_scan_clock.tcl`` times shift mode. It takes off the 15
buffers that fed only the west-end roots, lays a chain of BUFx12f every
70 um or less from the scan_clk pin down the north channel to the fclk
root's row and west along it, and a second chain from there south to the
aclk root, and then adds BUFx4 delay stages at each root until its port
registers come to the mean (four rounds at most, on estimated wires).

The shift ECO of run top-eco-1 then found no hop that misses setup, because
the west-end trees no longer come 0.5 ns late.

The moved and upsized fclk branches launch up to 25 ps earlier, and two
attempts showed what that costs. With a first version of the port ECO,
which also moved an xclk branch 17 ps later to pull in three scan input
flops at 27.5 ps from their mean (limit 32 ps), sign-off's slack check
failed hold at FF by 1.3 and 0.9 ps on two scan hops into that branch (run
signoff-5). The port ECO now works only on a clock whose worst port
register lies beyond 90% of its limit. The next layout failed hold at FF
by 1.4 ps on one scan hop out of ``g_ingress[7]`` storage entry 4 (run
signoff-6). The partition's hold ECO (run port-eco-1), whose scripts now
take the macros' views of each corner and their thresholds from the
environment, therefore runs last on the top: it times all four scenes one
a session, adds delay cells to every endpoint under 5 ps, aiming at 7 ps,
and requires 4 ps of every endpoint after routing.

::

  ECO g_egress[0].u_egress.g_bank[0].u_fifo.u_write_pointer_sync.stage1_q[3]$_DFF_P_/SI 1 cells, expected hold  11.70 ps, setup  626.06 ps
  Hold  g_egress[0].u_egress.g_bank[0].u_fifo.u_write_pointer_sync.stage1_q[3]$_DFF_P_/SI  func_slow +31.63  func_fast +12.73  shift_slow +31.63  shift_fast +12.73
  Setup func_slow    4690 endpoints under 100 ps, 0 of them worse
  Setup shift_slow   12 endpoints under 100 ps, 0 of them worse

Six endpoints got one BUFx2 each and gained 10.7 to 15.3 ps of hold at FF.

3 Results
=========

The flow of commit fddfd6b was run from placement (``make final-top``,
four threads). The ECO sessions report, on their own extraction at SS:

::

  Ports before   fclk   worst    52.0 ps from the mean,   48 over the aim of 31.2 ps, limit 41.7 ps
  ECO clocks worked on: fclk
  ECO round 1 g_ingress[7].u_ingress.u_fifo.storage[4].u_clock_gate.u_icg clknet_leaf_0__031758_ > clknet_leaf_1__031758_, 48 port registers, worst 52.0 > 24.2 ps (predicted)
  ECO size g_ingress[7].u_ingress.u_fifo.storage[4].u_clock_gate.u_icg ICGx1_ASAP7_75t_R > ICGx2_ASAP7_75t_R ... 32.6 > 21.9 ps
  Ports after    fclk   worst    32.5 ps from the mean,   13 over the aim of 31.2 ps, limit 41.7 ps
  Arrival before   u_fclk_mux.u_mux    3562 port registers   940.7 ps (+264.5),   917.7 to   973.4 ps
  Arrival before   u_aclk_mux.u_mux      81 port registers   978.4 ps (+302.2),   972.8 to   983.6 ps
  Arrival after    u_fclk_mux.u_mux    3562 port registers   628.8 ps (+0.0),   605.8 to   664.6 ps
  Arrival after    u_aclk_mux.u_mux      81 port registers   635.5 ps (+6.7),   629.8 to   640.7 ps
  ECO 15 feed buffers replaced by 14 cells
  ECO no shift endpoint misses setup, the layout is passed on unchanged

The following table compares the two layouts. The sign-off figures are
those of runs signoff-4 (top-eco-1) and signoff-7 (top-eco-2).

===============================================  ==================  ==================
Figure                                           top-eco-1           top-eco-2
===============================================  ==================  ==================
fclk port registers from the mean, SS, ECO       +52.0 ps            +32.5 ps
fclk port registers, sign-off, SS / TT / FF      49.7 / 42.7 ps      31.3 / 31.5 / 30.3
                                                                     ps
scan_clk port registers, sign-off, SS            303.6 ps            30.8 ps
xclk port registers, sign-off, SS                passes              28.1 ps
fclk skew, root to every register (project)      89.8 ps             71.2 ps
xclk skew and insertion (project)                81.5, 640.3 ps      81.5, 640.1 ps
Setup WNS, func, SS / FF (sign-off)              +13.9 / +202.8 ps   +13.9 / +143.7 ps
Setup WNS, shift, SS / FF (sign-off)             +72.2 / +341.1 ps   +71.8 / +340.9 ps
Hold WNS, both modes, SS / FF (sign-off)         +21.0 / +6.4 ps     +21.0 / +7.5 ps
Flow's final report, setup WNS                   -46.8 ps            -46.8 ps
===============================================  ==================  ==================

The flow's own final report is unchanged. Its worst path is still the
output ``scan_out[3]``, which sign-off passes on the partition's views
(run signoff-4).

Not done: the ECO sessions time SS only, and the other corners and the
hold of the moved branches are left to sign-off. The moves depend on the
routed wires, so a change upstream of routing can give other moves.
