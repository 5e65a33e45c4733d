.. ----------------------------------------------------------------------------
.. port-eco-1.rst  Hold ECO on the routed partition
.. ----------------------------------------------------------------------------

============================================
port-eco-1: hold ECO on the routed partition
============================================

The routed partition of run top-route-3 missed hold at FF on two scan
inputs, each of which reaches the first flop of its chain through one
buffer. The sign-off slack check read them as follows:

::

   0.1016 ^ u_sort.stage_key[3][62]$_DFF_P_/CLK      reference register
   0.1130 v scan_in[3] (in)
   0.1366 v hold3173/Y (BUFx4_ASAP7_75t_R)
   0.1224 ^ u_decode.slot_data[3][6]$_DFFE_PP_/CLK    capture clock
   0.1395   data required time
  -0.0029   slack (VIOLATED)                          hold, func, FF

The input budget counts from the reference register at the mean clock
arrival, and the capturing flop is clocked 21 ps after it. The 35 ps from
the port then fall short of the 21 ps of skew, the 8 ps of uncertainty and
the 9 ps of hold time. ``scan_in[2]`` to ``u_link_tx.u_send_fifo.storage[4][12]``
missed by 0.9 ps in the same way. In shift mode both missed by less (2.4 and
0.4 ps), and a third endpoint, the first stage of the send FIFO's read
pointer synchronizer (``u_read_pointer_sync.stage1_q[4]``), had only 1.3 ps.

1 Cause
=======

The flow repairs hold once, after global routing, on estimated wires and
with both corners in one session, in the functional mode alone. Its repair
aimed at 10 ps but stopped with both scan endpoints at +4.8 ps or more
(RSZ-0064, "Unable to repair all hold checks within margin"). The extracted
wires after detailed routing took 5.7 ps or more from them: the flow's own final
report read -2.0 ps at FF on ``scan_in[3]``, and sign-off, which times each
mode and corner in a session of its own, read -2.9 ps. The shift-mode
endpoint was never timed by the flow, whose constraints are the functional
ones.

2 Fix
=====

A stage of its own (``flow/scripts/eco_hold.tcl``) now runs on the routed
database between routing and the final stage, and its layout replaces
``5_route.odb``, so that the GDS, the netlist and the timing views of the
partition carry it. ``flow/scripts/eco_hold_slack.tcl`` first times hold in
four sessions, one for each mode and corner, with parasitics extracted from
the routed metal. These sessions read hold within 0.7 ps of sign-off, and
slightly better. Every endpoint under 6 ps then gets BUFx2 cells ahead of
its pin until it reaches 8 ps in every mode and corner. The target covers
the 5 ps that the top needs, since flat timing reads the partition's hold
4 to 6 ps worse, plus the reroute. The cells stop where a pin would keep
less than 5 ps of setup at SS.

Each cell is placed by the driver of the endpoint's net, so that it drives
the old wire. Put at the pin, at the end of the 11 fF wire from the
``scan_in[2]`` port buffer, one BUFx2 cost 43 ps of setup at SS for 21 ps of
hold at FF, and that endpoint had only 35 ps of setup. All other cells are
locked while the new ones are legalized, and only the nets of the new cells
are routed again. The stage fails when no endpoint needs a cell, when the
router or the antenna check leaves a violation, when setup of a repaired
pin falls under its floor or any other endpoint loses more than 1 ps, and
when the four sessions after the repair find an endpoint under 5 ps. The
failure on nothing to do was seen on the repaired layout, and the failure
on an endpoint under 5 ps on the unrepaired one. The stage takes about
40 s. Run a second time from the same routed database, after a change to
the script's messages alone, it gave the same final DEF and netlist byte
for byte.

The tx_id inputs, at 6.1 to 7 ps of hold at FF, are left alone because the
same ports also bind setup (the flow's worst setup path at global routing
ran from ``tx_id[22]``).

3 Results
=========

The ECO added three BUFx2 cells (0.22 um2), moved by at most 0.8 um in
legalization, and the router finished with no violation. The following
table compares the sign-off slack check before (``build/so-slack-0``) and
after (``build/so-eco-1``). Slacks are in ps.

===============================================  ==============  ==============
Figure                                           Before          After
===============================================  ==============  ==============
Hold at FF, func (worst)                         -2.9            +6.1
Hold at FF, shift (worst)                        -2.4            +6.0
Hold at SS, func / shift (worst)                 +6.9 / +7.8     +24.9 / +21.7
``scan_in[3]`` to ``slot_data[3][6]``, FF        -2.9 / -2.4     +8.8 / +9.3
func / shift
``scan_in[2]`` to ``storage[4][12]``, FF         -0.9 / -0.4     +10.5 / +11.0
func / shift
``read_gray[4]`` to ``stage1_q[4]``, FF shift    +1.3            +13.4
Setup WNS at SS, func                            +0.9            +0.9
Setup of the three repaired endpoints at SS      43.8 / 34.7 /   18.8 / 10.0 /
                                                 485.9           458.6
Other endpoints with less setup at SS, func      n/a             20, at most
                                                                 0.11 ps less,
                                                                 lowest 17.3
Router DRC markers                               0               0
Routed instances                                 32,726          32,729
===============================================  ==============  ==============

The worst hold endpoints after the ECO are the untouched ``tx_id_q[7]``
(func) and ``u_read_pointer_sync.stage1_q[1]`` (shift), which were at the
same slack before. The flow's own final report reads +6.5 ps of hold at FF
and +0.1 ps of setup at SS.

4 Other checks
==============

The sign-off command was run on the repaired partition with
``--only slack,routing,electrical,drc,lvs,equiv,structure,placement``. The
machine ran out of memory during its DRC windows and stopped the run, so
DRC was run again alone (``build/so-eco-1-drc``). The following table gives
the verdicts, with the crossings and gate-level simulation checks run
afterwards (``build/so-eco-2``), because one of the new cells sits between
``read_gray[4]`` and the first stage of its synchronizer and the netlist
has changed.

===========  =======  =====================================================
Check        Verdict  Items and remarks
===========  =======  =====================================================
placement    PASS     4 of 4
structure    PASS     7 of 7, the 6 lockup latches listed
lvs          PASS     7 of 7
equiv        PASS     5 of 5, with scan_en at 0 and scan_out not compared
routing      PASS     6 of 6
electrical   PASS     13 of 13
slack        OPEN     30 of 31: every timing item passes, and the command
                      asks for the pending row of the two hold misses to be
                      removed, since nothing fails under it
drc          PASS     3 of 3, on 36 of the die's 90 windows; 21,100 markers
                      in the 7 rules that stock blocks break too, as in run
                      signoff-2
crossings    PASS     8 of 8
gatesim      PASS     24 of 24, 1,650 s
===========  =======  =====================================================

The project's own checks on the routed netlist all ran on this layout.
``make equiv-port`` proved the netlist equal to the RTL in 7 s. ``make
check-scan-port`` shifted all 4 chains of 1,982 flops, and both broken
chains under ``tests/scan`` failed as they must. Flat timing was read with
the top's netlist of run top-route-3 and eight copies of the repaired
partition. There the repaired endpoints keep at least +114 ps
(``slot_data``), +47 ps (``storage[4][12]``) and +14 ps
(``stage1_q[4]``, shift) at FF. In the top the two scan inputs are driven
by the last flop of another chain, not by a port timed from the mean clock
arrival. The partition's worst hold at FF in flat timing
is +7.0 ps in shift mode (``stage1_q[1]``), and +10.0 ps in the functional
mode for the paths that the partition's own constraints time. ``make
check-flat`` still fails in the functional mode, as before, on the top's
setup and on the partitions' FIFO crossings, which it reads without the
partition's exceptions. It passes in shift mode at FF (hold +5.5 ps, in the
top's ingress FIFOs).

5 Not run
=========

The top was not built again from the new timing views. The whole
sign-off run of either level, and the partition's clocks, sdc, constrained,
exceptions, grid, ir, power, bench and mutant checks, were not run on this
layout.
