.. ----------------------------------------------------------------------------
.. route-5.rst  Both levels laid out again on the mended RTL
.. ----------------------------------------------------------------------------

=====================================================
route-5: both levels laid out again on the mended RTL
=====================================================

The mends of run verif-4 change the partition (``port_collect``,
``port_link_rx``, ``fxu_port``) and the top (``fxu_async_fifo_gated``,
``fxu_ret_egress``, ``fxu``). Both levels were built again from synthesis
with ``make final-port abstract-port`` and ``make final-top abstract-top``
at the flow's four threads. The partition is that of commit f6da30e, and the
later commit 20c5075 changes only the top's ECO scripts. Each level
stopped in an ECO stage before it reached GDS, and each stop is answered
below.

1 Partition
===========

The first build stopped in the hold ECO on ``scan_in[3]``: the net from the
port reached the first flop of chain 3 with no cell on it, so the ECO had no
driver to place a cell by. The scan stitch had taken a port buffer as the
chain's head, and timing repair later removed it. The stitch now marks the
buffer at each scan input do-not-touch, and the ECO can place a cell by an
input pin.

The second and third builds stopped on the setup floor: on
``scan_in[2]`` to ``u_link_tx.u_send_fifo.storage[25][22]/SI`` one BUFx2
gave 22 ps of hold at FF and was expected to leave -39.3 ps of setup. The
expectation started from the setup slack of the ECO's four-scene session,
whose port budgets take another reference register; the one-scene session
read +32.7 ps at SS for the same path:

::

   448.0  667.2 ^ input external delay
    32.1  700.9 ^ scan_in_buffer_2/Y (BUFx2_ASAP7_75t_R)
    15.2  716.2 v rebuffer1922/Y (INVx4_ASAP7_75t_L)
    14.8  736.7 ^ rebuffer1923/Y (INVx8_ASAP7_75t_L)
   -27.8  776.8   library setup time
           32.7   slack (MET)

The hold ECO now reads each endpoint's setup slack from the one-scene
sessions that give its hold slack. Even so the scan inputs left a window of
about 30 ps between setup at SS and hold at FF under a functional budget of
448 ps. A scan input comes from one register or latch of the top's chain,
so the top's share of it is now 35% (224 ps), in the partition's SDC and
its sign-off port budgets. The fourth build needed no hold cell, and its
final timing, one mode and corner a session, reads:

============  ==============  ==============
Mode          Setup at SS     Hold at FF
============  ==============  ==============
func          +4.2 ps         +10.0 ps
shift         +493.1 ps       +10.0 ps
============  ==============  ==============

The partition has 65% utilization after routing (5,294 um2), no global
routing overflow and no router violation.

2 Top
=====

The first build stopped in the port ECO. It moved the clock gate of
``g_ingress[5]`` FIFO entry 6 onto a root net whose arrival came about
100 ps earlier than predicted, and the gate's enable fell from +11.3 to
-91.7 ps. Each moved gate's enable is now timed after routing, and the gate
goes back to its old net when its setup falls below the margin. The next
build stopped in the tap ECO, whose rule let no endpoint lose more than
1 ps: a clock gate enable went from 67.4 to 66.4 ps. The rule now holds for
endpoints under 20 ps. The third stopped after the hold ECO: its 43
endpoints were repaired, but their cells changed the load of
``g_egress[2].u_egress.beat_base[1]``, and ``ret_id[180]`` fell from 10.9 to
2.0 ps of hold in shift mode at SS, under the 4 ps floor. The hold ECO now
runs a second round on the slack measured after the first, which gave that
port one cell, and the fifth build reached GDS.

The whole sign-off run of that layout failed its equivalence check on 48
registers of ``g_ingress[4]``'s FIFO entry 1, and was stopped. The port ECO
had moved a clock buffer below that entry's clock gate onto a net of the
ungated fclk tree, so the entry's registers lost their gating: a branch
below a gate took its candidate nets from the tree above the gate. The
candidates of such a branch now come from the gate's own output net and the
buffers under it. The check that sends a moved gate back now times the
enable's paths (a property had given -4.1e12 ps), and the hold ECO's 1 ps
rule, like the tap ECO's, holds for endpoints under 20 ps, since it had
stopped on an endpoint that went from 69.4 to 68.1 ps. The seventh build is
the final one (commit 20c5075). Its port ECO moved one branch within its
gate's tree, sent the clock gate of ``g_ingress[4]`` entry 2 back (its
enable fell to -4.1 ps on the new net) and resized three gates. The tap ECO
set the taps of ``g_bank[2]`` and ``g_bin[1].u_bank1`` again, and the hold
ECO added cells on 15 endpoints and then on one. It left
port registers of fclk up to 47.1 ps from the mean at SS by its own
estimate, 22 of them beyond the limit of 41.7 ps, which sign-off's clocks
check judges (run signoff-11). The project's equivalence check of the
routed top against the RTL passes on it in 80 s.

The top has 60% utilization after routing (135,710 um2 with the partitions
by their outline), 155 tracks of global routing overflow before detailed
routing, and no router violation.

The flow's final timing of the final top, with the partition's views, one
mode and corner a session, reads:

============  ==============  ==============
Mode          Setup at SS     Hold at FF
============  ==============  ==============
func          +7.9 ps         +5.0 ps
shift         +77.2 ps        +7.3 ps
============  ==============  ==============
