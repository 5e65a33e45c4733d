.. ----------------------------------------------------------------------------
.. top-cts-1.rst  Top clock tree around its SRAMs and partitions
.. ----------------------------------------------------------------------------

=================================================
top-cts-1: top clock tree around macros
=================================================

The stock tree of run top-route-1 put the partitions' xclk pins and the
SRAM clock pins on the register tree of xclk. The tree builder balanced each
partition pin with the top's registers, so the partitions' own 209 ps of
tree came on top, and the SRAMs were clocked with their registers, with no
early offset. The flat check gave 389 to 618 ps of insertion and 229 ps of
skew.

The clock tree hooks now hold the SRAM and partition clock pins off the
tree builder and tap them in once the register tree stands. The first form
hung each partition pin, through a buffer, on the nearest tree net with the
right arrival. Near the partitions every tree net was already too late:

::

  Clock tap u_port3/xclk  on _031316_  reference 622.1 latency 209.2 target 412.8 arrival 541.0
  Clock tap u_port6/xclk  on clknet_leaf_22__031316_  target 370.8 arrival 508.4

The partitions therefore get a branch of their own from the root, which the
tree builder balances over the eight pins (0.3 ps apart), with delay stages
ahead of it when the branch comes early. The SRAMs were first tapped on
their own gated nets, but the registers behind a bin or bank gate hang only
one or two buffers below it, so the gated net cannot reach 30 ps early.
Each SRAM now gets a copy of its clock gate, with the same enable and test
enable, fed from the ungated tree. The SRAM's reference was first the mean
arrival of the registers behind its gate, then that of the registers that
launch into its inputs, which is what the offset is counted against.

The following table gives the routed variants. Skew and insertion come from
the flat check (scripts/check_clock_tree.tcl) at SS, the slack from the
flow's final report at SS.

=========================================  ==========  ==========  ==========  =========  =========
Variant (run)                              xclk skew   xclk ins.   fclk skew   WNS (ps)   TNS (ns)
=========================================  ==========  ==========  ==========  =========  =========
Stock tree (top-route-1)                   229         618         n/a         -45.6      -7.9
Gate copies, 4 tries, own-gate reference   80.2        606.4       178.7       n/a        n/a
Same, 8 tries and delay stages             135.4       637.1       64.9        -47.1      -7.5
Input-register reference, skew bound 60    106.3       646.7       209.0       -66.0      -12.4
Same, no skew bound (top-route-2)          93.0        623.5       143.4       -57.7      -8.9
=========================================  ==========  ==========  ==========  =========  =========

The second row's skew rose because three SRAM taps came out 40 to 64 ps
late at the tree stage, when only nets within 80 um were tried. The search
now reaches 250 um. The tree builder's skew bound of 60 ps (CTS_ARGS)
gained nothing after routing and cost 3.5 ns of TNS, so it was dropped.

At the tree stage the taps land within 20 to 40 ps early of the registers,
as planned, but after routing they spread from 78 ps early to 9 ps late
(run top-route-2), because the estimated clock wires of the tree stage
differ from the extracted ones by up to 40 ps at a tap. The fclk skew
varies from 65 to 209 ps between runs, always with the source FIFO storage
registers latest, behind their one-entry clock gates. Both are open.

The late fclk registers sit behind a one-drive clock gate whose routed
output net reached its first tree buffer with 181 ps of slew and 128 ps of
delay, against 48 ps at its neighbours. A run that doubled every such gate
before the tree (318 gates, ICGx2) brought the xclk tree to 517 to 545 ps at
the tree stage, but its global route then stopped on congestion (GRT-0232,
156% demand near the west corner of the south SRAM row), so the change was
not kept.
