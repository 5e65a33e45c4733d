.. ----------------------------------------------------------------------------
.. top-route-4.rst  Top setup at SS and the PHY output budget
.. ----------------------------------------------------------------------------

================================================================
top-route-4: top setup at SS and the PHY output budget
================================================================

The routed top of run top-route-3 missed setup at SS by 47.3 ps on 410
endpoints and the PHY output budget by 44.1 ps on 261 pins, and three
``src_id`` inputs met logic with no port buffer (run signoff-2). This run
took the top from the floorplan to GDS in four passes (``make final-top``,
four threads) on the partition of run top-route-3, which was not rebuilt,
and on the frozen RTL of commit a712b2a, and then routed the last of them
again with a stronger repair (pass E). Each pass kept the fixes of the one
before. The sign-off command's slack and electrical checks were run on
passes B, D and E, with its grid and placement checks on pass B.

1 PHY output budget
===================

The partitions stood on the core edge, so no row lay between a partition
and its die pins. The placer put each PHY port buffer on the spine side of
the partition, up to 66 um from its pin, and the wire from the partition's
pin crossed the partition twice. The partition's pclk to ``phy_tx_data``
arc then drove 18 fF:

::

  0.0082 ^ u_port0/pclk (fxu_port)
  0.3564 ^ u_port0/phy_tx_data[24] (fxu_port)      18.3 fF
  0.4369 ^ phy0_tx_data[24] (out)      required 0.3959, slack -0.0410

Each partition now stands 0.81 um (three rows) inside the core edge. The
tap step drops row pieces under 14 um beside a macro, so the two outer
rows are made again in the power grid script with their taps, before the
rails are laid, and get an M6 supply pair of their own. The partitions
keep their 2-um halo on the spine side and none on the die side. All 528
PHY port cells now stand within 2.7 um of their die pins (390 of them
stood 3 to 66 um away before), and the arc drives about 1.2 fF:

::

  0.0086 ^ u_port6/pclk (fxu_port)
  0.3498 ^ u_port6/phy_tx_data[21] (fxu_port)      1.2 fF
  0.3746 ^ output1242/Y (BUFx3_ASAP7_75t_L)
  0.3755 ^ phy6_tx_data[21] (out)      required 0.3959, slack +0.0205

The worst PHY output at SS is +19.2 ps in sign-off in pass B and +25.1 ps
in passes D and E. The die is unchanged, and the channel between a partition and its SRAM row narrows
from 10.0 to 9.2 um. The sign-off grid check passes (7 of 7), so the edge
rows are joined to the supply, and the project's floorplan check passes
on the placed top (19 items, the two SRAM gaps open as listed).

2 Egress return stages
======================

With the PHY outputs met, the worst class of pass A was the far return
stage into the egress stall and entry registers (-66.4 ps, flow report).
The return stages are mid-spine registers, placed halfway between the west
area and their SRAM group, but their second hop ends at the west end,
where the xclk tree arrives 92 ps (pass A) to 126 ps (pass C) before it
does at mid-spine:

::

  644.8   clock network delay   g_egress[3].g_far.u_return_stage.valid_q[0]
  553.0   clock network delay   g_egress[3].u_egress.stall[0]
  -66.4   slack (VIOLATED)      hop into the stage +93.4 ps

The return stages of columns 2 and 3 now stand 25 and 61 um west of the
other mid-spine registers, which evened the two hops of pass A at about 1.3
ps/um of buffered wire. Pass B read -3.3 ps on this class in sign-off. In
pass C the tree put the west end 126 ps early, and the class read -48 ps
again with +37 ps left on the hop into the stage. Pass D read -1.8 ps on stream 2
with 112 ps of skew, which the repair after routing of pass E closed. The
class follows the skew of the xclk tree between the west area and
mid-spine, which only a later tap for the egress xclk registers can take
out.

3 Port buffers of src_id
========================

``buffer_ports`` gave every input a buffer, but the repairs at placement
and global route later moved loads of three ``src_id`` buffers onto the
port net and dropped the buffer (``src_id[130]`` drove a repair buffer and
a FIFO register directly). A hook ahead of the placement repair now holds
the net from each buffered input to its buffer (739 nets). The sign-off
electrical check passes its port buffer item in passes B, D and E.

4 Repair settings and hold
==========================

The repair at the clock tree and at global route stopped at the worst end
when it could not close it (RSZ-9945, 92 ends left after the clock tree of
pass A). From pass B the setting that closes the ends within reach is
kept in the database, and the clock tree stage left one end (-28.8 ps,
TNS -0.03 ns) where pass A left 92 (-38.1 ps, TNS -0.58 ns).

Pass B brought two hold misses that top-route-3 did not have:

- Shift mode, -71.4 ps at SS, from ``u_regs.u_irq_sync.stage2_q`` to the
  scan input of ``u_regs.held_wdata_q[26]``. The tree builder made nine
  copies of the aclk multiplexer (CTS-0908), which hang at different
  points of the buffered scan_clk net, so their registers were 245 ps
  apart in shift mode. The flow times the functional mode alone and did
  not see it.
- Functional mode, -11.9 ps at FF on 12 scan inputs of the ingress FIFO
  storage, which the hold repair at global route had passed.

Pass C kept the multiplexers whole with a dont-touch from the floorplan,
which changed the placement repairs and with them the whole layout (placed
+6.7 ps against +21.7 ps), and read -66.0 ps after routing. Pass D builds
the trees without copies of gates instead, which leaves the placement of
pass B unchanged, and repairs setup and hold once more on the extracted
wires of the detailed route, at both corners. On the routed layout of pass
A, one round of that repair closed hold (+6.4 ps) but moved the worst
setup end by 0.6 ps only, so it serves hold and near misses, not the
egress class.

Pass D met in the flow (+2.1 ps) and missed by 1.8 ps in sign-off on one
egress stall register. Pass E routed pass D again with the repair aiming 8
ps higher: alone that gave +2.4 ps in the flow, and with the repair's
rounds for any gain, which also lay late nets that went round anew (10
nets here), it gave +7.0 ps, and sign-off read +4.5 ps.

5 Figures
=========

The following table gives the five passes against run top-route-3, from
the flow's reports at SS and the sign-off command (runs so-1 to so-3).

=================================  ===============  ==============  ==============  ==============  ==============  ==============
Figure                             top-route-3      Pass A          Pass B          Pass C          Pass D          Pass E
=================================  ===============  ==============  ==============  ==============  ==============  ==============
Placed WNS / TNS (flow)            +18.9 / 0        -0.7 / 0        +21.7 / 0       +6.7 / 0        +21.7 / 0       +21.7 / 0
After the clock tree (flow)        -64.6 / -14.30   -38.1 / -0.58   -28.8 / -0.03   -32.2 / -0.08   +4.3 / 0        +4.3 / 0
Worst at global route (flow)       -109.7           -83.4           -42.9           -90.6           -39.1           -39.1
Routed WNS / TNS (flow)            -56.0 / -13.87   -66.4 / -1.49   -14.7 / -0.04   -66.0 / -0.44   +2.1 / 0        +7.0 / 0
Setup at SS (sign-off)             -47.3, 410 ends  not run         -9.4, 3 ends    not run         -1.8, 1 end     +4.5
PHY output budget (sign-off)       -44.1, 261 pins  not run         +19.2           not run         +25.1           +25.1
Hold, worst (sign-off)             +6.6             not run         -71.4 (shift)   not run         +5.0 (FF)       +5.0 (FF)
Port buffers (sign-off)            3 missing        not run         all present     not run         all present     all present
Hold buffers inserted              21,236           20,945          23,613          20,470          19,365          19,365
Global-route overflow (tracks)     64               37              74              40              90              90
Router DRC markers                 0                0               0               0               0               0
=================================  ===============  ==============  ==============  ==============  ==============  ==============

Slacks are in ps and TNS in ns. The passes added, in order: A the edge rows,
B the egress stage shift, the held input nets and the repair setting, C the
dont-touch on the clock multiplexers and the repair after routing, D the
trees without copies of gates in place of that dont-touch, and E the
stronger repair after routing. The placement of passes D and E equals that
of pass B, since the flow repeats a layout from the same inputs. Sign-off
is run so-1 (``build/so-1``) for pass B, so-2 for pass D and so-3 for pass
E, each ``signoff run signoff/fxu.toml --only slack,electrical -j 4``, with
grid and placement added in so-1. So-2 also had the routing and ir checks,
and was stopped before they reported. On pass E only the stale rows of
signoff/pending fail:

::

  FAIL  slack        36 of 38 items passed, 693 s
        fail pending/setup/*: nothing fails under the pending row fxu:slack:setup/*: remove the row
        fail pending/output_setup/*: nothing fails under the pending row fxu:slack:output_setup/*: remove the row
  FAIL  electrical   13 of 14 items passed, 691 s
        fail pending/port_buffers: nothing fails under the pending row fxu:electrical:port_buffers: remove the row
  figures: period_ns=0.64 setup_slack_ns=0.004497 hold_slack_ns=0.005036

The following failed or were not run:

- The egress class depends on the skew of the xclk tree between the west
  area and mid-spine (92 to 126 ps over these passes), and pass E meets it
  by 4.5 ps. Pass C showed that an unrelated change of the layout can bring
  it back to -48 ps.
- The hold-buffer area is 7.17% of the top's cell area on pass E, over
  the 7% target (``make -f tools/checks.mk check-cells-top``). The layout
  of run top-route-3 reads 7.67% with the same check.
- The static drop of the edge rows was not measured, nor the routing
  check: so-2 was stopped while its ir check built the gate-level
  simulation of the flat top for its activity. The grid check passes.
- Not run on this layout: the sign-off DRC, LVS, clocks, rtl, equivalence
  and gate-level checks, the project's checks (clock tree, offsets, cell
  shares and hold-buffer area, flat timing, scan shift) and CI.
