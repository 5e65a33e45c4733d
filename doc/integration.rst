..
   ----------------------------------------------------------------------------
   integration.rst  Hand-over of the exchange unit to the chip
   ----------------------------------------------------------------------------

=====================================
Anyang-FXU chip integration
=====================================

The frontier exchange unit ``fxu`` is one hard block of the accelerator chip.
It is built in ASAP7 for an exchange clock (xclk) of 1.5625 GHz, takes vertex
IDs from the eight traversal engines on fclk, exchanges them with the eight
peer chips over eight PHY lanes, and returns the IDs found new to the engines.
It contains eight placed copies of the hardened partition ``fxu_port``
(``u_port0`` to ``u_port7``) and 32 SRAM macros of 256 x 128 bits. The
function and the register map are given in *Anyang-FXU ports and registers*,
and the internal design, floorplan and clocking in the *Anyang-FXU
specification*. This document gives what the chip needs to place, connect, time
and power the block.

1. Views handed over
====================

The block is handed over as one folder, which ``make handoff`` builds from
the final layouts of both levels. It holds the top ``fxu`` with its eight
placed copies of ``fxu_port``, and the partition itself, each with its
sign-off configuration. ``make handoff HANDOFF_RUN=NAME`` first brings both
levels and their timing views up to date (``final-port``, ``abstract-port``,
``final-top`` and ``abstract-top``) and then writes ``build/handoff`` with a
manifest that names the run. The partition is built first, because the top
reads its outline, timing views and GDS.

1.1 Contents
------------

The following table gives the files of each level. LEVEL stands for ``fxu``
or ``fxu_port``, and CORNER for ``SS``, ``TT`` or ``FF``.

================================  ============================================  ==========================================
File                              View                                          Made from
================================  ============================================  ==========================================
``LEVEL.gds``                     Layout. The top's holds the partition's       Final GDS of the level
                                  layout in its eight placements
``LEVEL.lef``                     Outline, pins and obstructions                Routed level, in the session of the slow
                                                                                timing view
``LEVEL.CORNER.lib``              Timing model at one corner (SS slow,          Routed level with its extracted wires and
                                  TT typical, FF fast)                          built clock trees, one corner a session
``LEVEL.v``                       Final netlist, without fill and tap cells     Final database
``LEVEL.CORNER.spef``             Parasitics of the level's own nets            Extracted from the final database with the
                                                                                kit's extraction rules for the corner
``constraints/LEVEL.MODE.sdc``    Constraints of each mode (func, shift)        Repository
``signoff/LEVEL.toml``            Sign-off configuration                        Repository
``signoff/LEVEL.limits.toml``     Limits of the sign-off configuration          Repository
``design.json``                   Design file of the top's configuration        Repository
``designs/fxu_port.json``         Design file of the partition's configuration  Repository
``signoff/pending``               Open items of both levels with their figures  Repository
``manifest.csv``                  File, bytes, SHA-256, source, run, commit     ``make handoff``
================================  ============================================  ==========================================

The LEF and Liberty views are written from the functional SDC without its
driving cells, and the top's views take the SRAM view and the partition's
view of the same corner. The constraints and sign-off files keep their
repository paths, so that each configuration still finds the constraints,
limits and design file that it names. The constraints source ``sdc.tcl`` of
the sign-off installation for the command ``at_mean_arrival``, so a chip
flow that reads them must provide that command.

1.2 Top in the chip
-------------------

The chip places ``fxu`` as a hard block from ``fxu.lef``, with its north and
south edges toward the PHYs (section 2), and merges ``fxu.gds`` at stream
out. The LEF obstructs M1 to M6, M8 and M9 over the whole die. On M7 its
obstruction stands between the 24 reserved bands of section 6 and leaves the
bands open to the chip's mesh links. The block's supply pins are its M9
straps (section 5). The Liberty views time the block at its pins, in the
functional mode alone. They leave out path exceptions that name ``-through``
or ``-to`` points, so they can be tighter than the layout. Shift mode is
timed on the netlists and SPEF files.

For gate-level simulation and LVS, the chip reads ``fxu.v`` with
``fxu_port.v``, which holds the module ``fxu_port`` of the eight instances,
and the kit's cell models. For a flat timing analysis across the block, the
chip reads both netlists, ``fxu.CORNER.spef`` for the top's nets and
``fxu_port.CORNER.spef`` once for each instance (``u_port0`` to
``u_port7``), and the constraints of the mode. The port budgets of section 8
then hold at the block's pins.

The 32 SRAM cells (``fakeram_256x128``) are empty in ``fxu.gds``, because the
kit gives the macro as LEF and Liberty only. The chip merges the memory's own
layout under that cell name.

1.3 Partition inside the top
----------------------------

The partition's views are the ones that the top was built and signed off
with. The top's layout placed ``fxu_port.lef`` eight times and timed it by
``fxu_port.CORNER.lib``, and its GDS merge took ``fxu_port.gds``. The
partition's LEF obstructs M1 to M5 over its outline, so that the top routes
over it on M6 and M7 alone. The partition's netlist and parasitics serve
the chip's flat analysis and LVS of the top (section 1.2). Its own
sign-off configuration, ``signoff/fxu_port.toml``, signs it off alone.

1.4 Corners and parasitics
--------------------------

Every corner's parasitics are extracted from the level's final database
with the kit's extraction rules. The kit gives one set of rules for every
corner, and sign-off takes that set at the slow, typical and fast corners
alike, so the three SPEF files of a level hold the same extraction. Via
resistance is the kit's figure for each cut layer. Each SPEF covers its own
level only, and every driver with a load is annotated (155,441 nets at the
top, run handoff-6, and 32,385 in the partition, run handoff-3).

The SPEF files are extracted by the layout tool with the rules of the
flow's own extraction, which the timing views and the project's timing
checks read. Sign-off extracts the same layouts again with its own
extraction, which reads less capacitance, as the following table gives.

=========  ========================  ===========================  ============
Level      Hand-off SPEF (pF)        Sign-off extraction (pF)     Difference
=========  ========================  ===========================  ============
Top        296.47 (handoff-6)        274.67 (signoff-16)          +7.9%
Partition  25.21 (handoff-3)         22.47 (signoff-12)           +12.2%
=========  ========================  ===========================  ============

Wires therefore read somewhat slower on the hand-off SPEF than in
sign-off. The project's flat timing check, which reads the flow's own
extraction of these layouts, passes in both modes at SS and FF (run
route-9).

1.5 Checks
----------

``make handoff`` stops on each of the following faults, so that no manifest
is written for a folder that has one.

* A LEF or Liberty view is older than its level's final database, or a top
  view older than the partition view of its corner.
* A SPEF file cannot be read back into the timer with its corner's cells, or
  leaves a driver with a load unannotated. Output pins without a load (an
  unused carry of a full adder, 181 at the top and 12 in the partition) are
  counted apart.
* The signal and supply pins of the LEF, of each Liberty view and of the
  netlist differ in name or direction from those of the final DEF, or the
  LEF's size differs from the die.
* A listed file is missing or empty, or the folder holds a file that is not
  in the list, or ``HANDOFF_RUN`` is not set.

The manifest is written again on every call. Its commit is that of the
checkout, with ``+modified`` where tracked files differ from it.

1.6 Manifest of run handoff-6
-----------------------------

Run handoff-6 was made on the final layouts of run route-9 (the top) and
route-6 (the partition) from a checkout of commit 5307bd1. The following
table lists its manifest, with the first 16 characters of each SHA-256.

==================================  ===========  ================
File                                Bytes        SHA-256
==================================  ===========  ================
``constraints/fxu.func.sdc``        12,743       d1959a2d9ff05a1b
``constraints/fxu.shift.sdc``       10,482       54be9b282a8219c6
``constraints/fxu_port.func.sdc``   8,689        202d21a71f5d67e3
``constraints/fxu_port.shift.sdc``  2,849        8b7689bce27f7fdd
``design.json``                     2,327        1c7a5fc09c7c9e31
``designs/fxu_port.json``           1,779        ef06df2176c4d373
``fxu.FF.lib``                      4,125,037    7f151a55320aa6a4
``fxu.FF.spef``                     243,900,509  c97f3836b3836732
``fxu.SS.lib``                      4,153,718    8a2df8af86936cdf
``fxu.SS.spef``                     243,900,509  c97f3836b3836732
``fxu.TT.lib``                      4,190,313    2c481f4b9213b938
``fxu.TT.spef``                     243,900,509  c97f3836b3836732
``fxu.gds``                         280,620,418  a89175bf84d39949
``fxu.lef``                         251,402      cf8cd7ab76fd22c2
``fxu.v``                           18,624,291   dc7c918a42a3c3e6
``fxu_port.FF.lib``                 634,113      8d7e246886ec4e1e
``fxu_port.FF.spef``                33,129,962   91e2975a33d092e5
``fxu_port.SS.lib``                 627,784      fd68a3506cd9ddc8
``fxu_port.SS.spef``                33,129,962   91e2975a33d092e5
``fxu_port.TT.lib``                 622,521      e4c78c8289c0bd8d
``fxu_port.TT.spef``                33,129,962   91e2975a33d092e5
``fxu_port.gds``                    41,805,540   41df05d3e65b1f3a
``fxu_port.lef``                    39,149       e47febe16b9e31a8
``fxu_port.v``                      4,172,729    aed6c2ce564ee085
``signoff/fxu.limits.toml``         1,417        ab347209bc2272de
``signoff/fxu.toml``                7,282        fb812c8ac24fb304
``signoff/fxu_port.limits.toml``    763          4e69b0f8bd27bf02
``signoff/fxu_port.toml``           5,770        8aa57b66115afe43
``signoff/pending``                 1,109        c4a95d60dddf1eb3
==================================  ===========  ================

The 29 files take 1,191,013,638 bytes. The three SPEF files of each level
are equal, as section 1.4 explains.

2. Placement and pins
=====================

2.1 Outline
-----------

The following table gives the outlines of both levels as routed, with the
latest run that each comes from.

==============  ======================  ======================  ============
Level           Die (um)                Core (um)               Run
==============  ======================  ======================  ============
``fxu``         717.012 x 322.65        712.692 x 318.33        top-route-4
``fxu_port``    142.02 x 59.13          140.94 x 58.05          signoff-3
==============  ======================  ======================  ============

The PHY of port N abuts the block's edge over partition N, so the block is
placed with its north and south edges toward the PHYs. Ports 0 to 3 lie west
to east along the north edge and ports 4 to 7 along the south edge, at a pitch
of 152.064 um. The first partition begins 112.32 um from the west edge of the
die. The core edge lies 2.16 um inside the die edge, and each partition's
outer edge lies 0.81 um (three rows) inside the core edge, so that the port
buffers of its PHY pins stand between the partition and the die edge.

2.2 Pins
--------

The following table gives the edge of each pin group. Pin layers are those of
the placed top.

=====================================  ===========================  ========
Pins                                   Edge                         Layer
=====================================  ===========================  ========
``src_``, ``ret_``, ``apb_``,          West, 1,048 pins             M4, M6
``fclk``, ``aclk``, ``frst_n``,
``arst_n``, ``test_mode``,
``scan_en``, ``scan_in``
``xclk``, ``scan_clk``, ``xrst_n``     North, in the channel        M5
                                       between ``u_port1`` and
                                       ``u_port2``, 2 um apart
``phyN_``, ``pclkN``, ``prstN_n``,     North, over ``u_portN``      M3
N = 0 to 3
``phyN_``, ``pclkN``, ``prstN_n``,     South, over ``u_portN``      M3
N = 4 to 7
``scan_out[2N]``, ``scan_out[2N+1]``   Over ``u_portN``, north for  M5
                                       N = 0 to 3 and south for
                                       N = 4 to 7, 2 and 3 um east
                                       of its west corner
``VDD``, ``VSS``                       M9 straps over the die       M9
=====================================  ===========================  ========

Each PHY pin of the top stands on the die edge at the x of the partition pin
that it feeds, on the same M3 track. Its port buffer stands in the rows
between the partition and the die edge, and every one of the 528 PHY port
buffers lies within 2.7 um of its die pin (run top-route-4).

3. Clocks
=========

3.1 Sources
-----------

The clocks are asynchronous to one another. The following table gives their
sources and the pins where they enter.

==================  ===========  ==========================================  =================
Clock               Frequency    Source                                      Pin
==================  ===========  ==========================================  =================
``xclk``            1.5625 GHz   Chip clock generator, on the SerDes         North channel
                                 reference
``pclk0`` to        1.5625 GHz   PHY of port N, both directions of the lane  Over ``u_portN``
``pclk7``           ±100 ppm
``fclk``            1.2 GHz      Engine fabric                               West
``aclk``            100 MHz      APB                                         West
``scan_clk``        250 MHz      Tester, shift mode only                     North channel
==================  ===========  ==========================================  =================

The xclk pin lies over the middle of the spine, so that its tree reaches the
two rows of partitions with branches of about equal length. Each partition
takes xclk at the middle of its spine edge (71.01 um) and pclk on its PHY
edge.

3.2 Budgets
-----------

Insertion delay is counted from the top's clock pin to the register clock
pins, partition registers included, and skew leaves the scheduled SRAM
offsets out. The following table gives the budgets and the routed trees at
SS, those of the top from its final layout (project clock check, run
route-9).

=====================================  ============  ==============  ==================
Tree                                   Skew limit    Insertion       Built
=====================================  ============  ==============  ==================
Partition, xclk and pclk               60 ps         about 250 ps    214 to 225 ps
                                                                     (xclk,
                                                                     port-route-1)
Top, root to the partition pins        120 ps        about 400 ps    319.3 to 342.9 ps
Top xclk, root to every register       120 ps        650 ps          53.0 ps skew,
                                                                     557.9 ps
Top fclk, root to every register       120 ps        650 ps          65.0 ps skew,
                                                                     385.4 ps
Top aclk, root to every register       120 ps        650 ps          28.8 ps skew,
                                                                     221.8 ps
=====================================  ============  ==============  ==================

The latest xclk register arrives at 557.9 ps at SS, and the partitions'
clock pins are tapped so that their registers meet the mean arrival of the
top's own. The tree proper starts 73 ps after the xclk pin, at the root
multiplexer beside the pins.

The fabric and APB budgets count from the mean clock arrival at the block's
registers, so the chip balances fclk and aclk to the block's registers and
not to its pins. The PHY budgets count from pclkN at the pin, and the
partition's own pclk insertion is spent inside its budget. In shift mode
every clock of the block is taken from ``scan_clk``.

Every register on a port path lies within 5% of its clock's period of the
mean arrival of that clock's registers (41.7 ps for fclk, 200 ps for
scan_clk in shift mode). Two ECO stages on the routed top hold the layout
to this. In the functional mode the clock gates of the ingress FIFO
storage that come late on the routed wires are moved onto a nearby net of
their tree or get a larger cell. In shift mode scan_clk reaches the
west-end fclk and aclk roots through repeater chains of its own, laid from
its pin down the north channel and along the spine, with delay stages at
each root, so that the port registers of both trees come to the mean of
scan_clk (run top-eco-2).

3.3 Clock tree
--------------

The top's tree is built over its registers and clock gates from LVT
buffers of x4 to x24, behind root multiplexers held at AO22x2 in LVT, with
its leaves built for 50 ps of clock slew, and with the SRAM and partition
clock pins held off it. The partitions' xclk pins get a
branch of their own from the root, balanced over the eight pins and timed
to the mean register arrival less the partition's own tree latency from
its slow timing view. Each SRAM is clocked through a copy of its bin or
bank clock gate beside it, which is fed from the ungated tree through a
buffer beside the tree net's driver and drives the SRAM pin through a
buffer of its own. Once the design is globally routed, each of these taps
is set again, with delay stages ahead of the gate and the size of the pin
buffer, to the mean clock arrival of the registers that launch into the
SRAM plus its scheduled offset.

On the routed top, an ECO measures each tap on the extracted wires and sets
again every tap more than 8 ps off its plan, as long as 5 ps of setup stay
at the SRAM's data pins. On the final layout all 32 SRAMs come within 10 ps
of the planned 30 ps before those registers at SS, from 22.7 to 35.3 ps
early (run route-9). The offsets are planned and judged at SS. At FF the
same taps come 13.7 to 38.5 ps early, and they are listed but not held to
the table. The specification,
section 16, gives each offset with its paths and slack. Flat timing across
the hierarchy, which times every path into and out of each SRAM, passes at
SS and FF in both modes on the final layout.

3.4 Hold buffers
----------------

Hold buffers take 4.42% of the top's cell area (run route-9) and 0.92% of
the partition's (run signoff-12), against a limit of 7% per level. At the
top 56% of that area lies on scan chain hops and 37% on the SRAM inputs. The top's hold
repair uses the kit's delay cells HB1xp67 to HB4xp67 as well as buffers.
The specification, section 17.2, gives the buffers by class of path.

4. Resets
=========

Every reset is asserted low, asynchronous at the pin, and may be asserted and
released at any time. Each clock domain synchronizes it with two flops and
resets its logic synchronously, because ASAP7 scan flops have no asynchronous
reset. Every reset may act alone. What each clears is given in the
specification, section 11, and what is seen at the pins in *Anyang-FXU ports
and registers*, section 8. The following table gives the minimum lengths
that the chip must hold.

==================  ==================  =============================================
Reset               Minimum low         Detail
==================  ==================  =============================================
``xrst_n``          320 ns (32 aclk)    Top xclk logic enters reset 4 or 5 xclk edges
                                        after the pin falls, the partitions 2 or 3
``frst_n``          26.7 ns (32 fclk)
``arst_n``          320 ns (32 aclk)
``prst0_n`` to      20.5 ns (32 pclk)   Port N alone
``prst7_n``
==================  ==================  =============================================

The path from each reset pin to the first stage of its synchronizers is held
to 600 ps inside the block. After ``xrst_n`` the block clears its bitmap for
about 260 xclk cycles and reports STATUS.IDLE when it is ready.

5. Power
========

The block's supply pins are its M9 straps, VDD and VSS, 1.6 um wide at a 20-um
pitch (specification, section 14). M8 and M9 carry only the block's grid. The
partitions take power on their M5 straps from the top's M6 straps, and the
SRAMs on their M4 pins from M5 straps over each macro.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The top may drop 2% from its M9 pins to the partition and
SRAM pins, and the partition 1% inside. The drop of the chip's grid up to the
block's M9 pins is outside these figures. The following table gives the
assumptions and the latest figures measured.

=====================================  ==============================================
Item                                   Value
=====================================  ==============================================
SRAM power, assumed                    2.5 mW each, 80 mW for the 32
Partition drop, VDD / VSS              0.79% / 0.78% by the flow (top-route-3), and
                                       0.23% by sign-off (signoff-12)
Top drop, VDD / VSS                    1.86% / 1.73% by sign-off at 356.2 mW,
                                       partitions included (signoff-16), fed at
                                       the M9 pins over the whole length of each
                                       strap
=====================================  ==============================================

6. Routing
==========

The partitions route signals on M2 to M5 and the top on M2 to M7. A third of
the M7 tracks over the whole die is reserved for the chip's mesh links, as
vertical bands 10 um wide every 30 um, the first starting 20 um from the
west edge of the die. The bands run the full height of the die and hold no
wire of the block, power included. The chip may route its mesh links in these
bands, which the top's LEF leaves open (section 1.2). Every other track of
M1 to M9 over the block belongs to the block.

7. Scan
=======

The block has full scan with 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``. Chains 2N and 2N+1 each pass through top flops and then
through two of the four chains of partition N. The following table gives the
test pins and their use.

=================  =============================================================
Pin                Use
=================  =============================================================
``test_mode``      High in test. Every clock of the block is then taken from
                   ``scan_clk``. Must be held low in functional operation.
``scan_en``        High during shift. Holds every clock gate on.
``scan_clk``       Shift clock, 250 MHz
``scan_in``        Chain inputs, 16
``scan_out``       Chain outputs, 16
=================  =============================================================

Every register of both levels is a scan flop (SDFH), swapped in after the
floorplan. The chains are stitched by location in the layout, after the first
global placement of each level. The kit's scan flop has only an inverting
output, so the data is inverted once for each flop of a chain. A chain passes
from one clock tree to another only through a lockup latch (DLLx1), which is
transparent while the clock of the flop before it is low, and every chain
starts and ends on the xclk tree. The lockup latches are the only latches of
the block.

In shift mode ``test_mode`` and ``scan_en`` are high, and the chip drives
``scan_clk`` at 250 MHz. The tester drives every input half a scan period
after the rising edge of ``scan_clk`` and strobes every output at the end of
the period. After the chain's length in shifts, ``scan_out`` shows the bit
shifted in, inverted when the length is odd. In functional operation the
scan outputs follow the last flop of a partition chain. They stand on the die
edge over their partition, so they are timed there in one xclk cycle. The
scan inputs reach scan input pins alone, which ``scan_en`` deselects in
functional operation, so they are timed there with two xclk cycles.

The following table gives the chains of one partition in the current layout.

======  ===========  ============  =====  ===============
Chain   Input        Output        Flops  Lockup latches
======  ===========  ============  =====  ===============
0       scan_in[0]   scan_out[0]   1,982  0
1       scan_in[1]   scan_out[1]   1,982  2
2       scan_in[2]   scan_out[2]   1,982  2
3       scan_in[3]   scan_out[3]   1,982  2
======  ===========  ============  =====  ===============

The top's flops are shared out over its 16 chains, ahead of the partition
chains, as the following table gives. Each top chain takes a few xclk flops at
the west end by the scan pins, then its share of the fclk and aclk flops, and
then xclk flops on the way to its partition.

===========  ============================  ==========  ============  ===========
Top chain    Partition chains              Top flops   Flops in all  Lockup
                                                                     latches
===========  ============================  ==========  ============  ===========
0            ``u_port0`` 0 and 1           1,679       5,643         4
1            ``u_port0`` 2 and 3           1,680       5,644         6
2            ``u_port1`` 0 and 1           1,679       5,643         4
3            ``u_port1`` 2 and 3           1,680       5,644         6
4            ``u_port2`` 0 and 1           1,680       5,644         4
5            ``u_port2`` 2 and 3           1,680       5,644         6
6            ``u_port3`` 0 and 1           1,680       5,644         4
7            ``u_port3`` 2 and 3           1,680       5,644         6
8            ``u_port4`` 0 and 1           1,678       5,642         5
9            ``u_port4`` 2 and 3           1,680       5,644         6
10           ``u_port5`` 0 and 1           1,680       5,644         4
11           ``u_port5`` 2 and 3           1,680       5,644         6
12           ``u_port6`` 0 and 1           1,680       5,644         4
13           ``u_port6`` 2 and 3           1,679       5,643         6
14           ``u_port7`` 0 and 1           1,680       5,644         4
15           ``u_port7`` 2 and 3           1,680       5,644         6
===========  ============================  ==========  ============  ===========

``make check-scan`` simulates the shift through every chain of both levels on
the gate-level netlists and fails on a broken chain or on a length other than
the one that the stitching reported (``scan_chains.txt`` beside each level's
layout).

8. Port timing
==============

The following table gives the external delays that the block is signed off
with. The chip must meet the other side of each budget.

=====================  ==========  ===========  ============  ========================
Ports                  Clock       Input        Output        Reference
=====================  ==========  ===========  ============  ========================
``phyN_rx_``,          pclkN       224 ps       224 ps        pclkN at the pin
``phyN_tx_``
``src_``, ``ret_``     fclk        375 ps       375 ps        Mean clock arrival
``apb_``               aclk        5 ns         5 ns          Mean clock arrival
``scan_in``,           xclk        320 ps       320 ps        Mean clock arrival
``scan_out`` (func)                                           (inputs two cycles)
Every data pin         scan_clk    2,000 ps     2,000 ps      Mean clock arrival
(shift)
=====================  ==========  ===========  ============  ========================

Every crossing between clocks lies inside the block. Outputs are checked for
hold with zero external delay, so the chip must provide the hold margin of its
own capturing flops.

9. Timing exceptions
====================

Every exception in the constraints carries its reason in a comment above
it. The crossings between clocks and the reset pins are bounded with
``set_max_delay -ignore_clock_latency`` and lose their hold checks. Inside
one clock lie the two cycles of the scan inputs and the lockup latch bounds
of the functional mode, and every exception of shift mode, where scan_clk
is the only clock.

``make check-scan-paths`` proves these on the final netlists of both levels,
with the case values of each mode held. On the final layout every scan flop leaves SI unused in the functional mode, so the scan inputs
and lockup latches reach only pins that nothing captures. In shift mode
every scan flop takes SI alone, and every flop and lockup latch sees only
chain state, scan inputs and scan_clk. The crossings of shift mode are
bounded on the D pins of flip-flops alone, so every chain hop, lockup
latches included, keeps its hold check. All 38 exception lines inside one
clock at both levels are proved (run except-2).

10. Chip obligations
====================

The block works as specified only when the chip keeps the following rules.

* ``test_mode`` and ``scan_en`` are low in functional operation.
* CHIP_ID and SLICE_BASE are written only while CTRL.ENABLE is 0, and
  SLICE_BASE only while no ID is being returned. The block refuses a write to
  either while ENABLE is 1, with ``apb_pslverr``, and applies SLICE_BASE on
  the fclk side from a static copy as each ID leaves its return FIFO.
* ``src_valid[s]`` does not depend on ``src_ready[s]``.
* Each reset is held low for at least its minimum length (section 4).
* Each PHY and its link partner follow the link partner rules of *Anyang-FXU
  ports and registers*, section 6. The round trip from a word sent at a pin to
  the reply that it causes must stay below 512 pclk cycles. The 64-word
  credit pool covers a round trip of 80 cycles at the evenly spread load, and
  72 cycles when every delta takes 3 bytes. A longer round trip costs rate but
  loses no data.
* xclk is no faster than 1.5625 GHz, and every pclkN no faster than
  1.5625 GHz plus 100 ppm, the periods at which the block is timed.

11. Open items
==============

The layouts that are handed over are those of run route-9 for the top and
route-6 for the partition (hand-off run handoff-6). Both levels pass a
whole run of the sign-off command on them (runs signoff-16 and
signoff-15). The block is
not signed off: the project's own checks list open items in
``signoff/pending`` with their figures. ``runs/README.rst`` gives the table
of runs. The following are not yet met:

* The bound of 12 xclk cycles from the receive FIFO to the visited row is
  missed by up to two cycles for some conflict-free IDs (13 or 14 edges,
  run verif-4). The top's receive queue lowers ``rx_ready`` for a cycle
  after every group, and the partition's decoder sends a group that ends in
  the same receive FIFO word as the group ahead a cycle later. The level
  barrier of the traversal must allow two more cycles until this is mended.
* The 12-um channel rule is broken between the SRAM groups at the middle of
  the spine, where two gaps of 120.32 um hold the visited arbiter.

Timing that rests on the SRAM, whose model is typical-only, is an estimate.
