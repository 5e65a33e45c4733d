.. ----------------------------------------------------------------------------
.. top-place-1.rst  First synthesis and placement of the top
.. ----------------------------------------------------------------------------

=============================================
top-place-1: top synthesized and placed
=============================================

The top ``fxu`` was synthesized with the partition as its placed timing
view and placed in a die of 717.012 x 322.65 um. The partitions, the SRAM
rows, the pins and the M7 bands stand as the floorplan scripts place them,
and the utilization, with each partition counted by its outline, is 61%.

Synthesis gave 129,468 cells of the top's own (33,523 registers, 19,316 um2),
against about 38,000 cells and 6,500 um2 in the plan. The following table
gives the cells of each unit, synthesized alone for area.

==================  =====  ======  ======
Unit                Count  Cells   Total
==================  =====  ======  ======
fxu_ret_egress      8      3,917   31,336
fxu_bin             8      3,407   27,256
fxu_visit_arb       1      26,728  26,728
fxu_visit_bank      16     1,116   17,856
fxu_src_ingress     8      1,872   14,976
fxu_regs            1      6,067   6,067
fxu_alloc           1      5,239   5,239
==================  =====  ======  ======

The die was grown from the planned 615 x 270 um to keep 60%. Its extra
width is a 110-um area at the west end, by the stream and APB pins, for the
ingress and egress FIFOs and the registers.

Placement missed the clock by 503 ps (TNS -1,098 ns). The failing paths
all cross the spine in one cycle. The following table groups them by the
units at their ends.

=========================================  =========  ==========
Path class                                 Endpoints  Worst (ps)
=========================================  =========  ==========
u_portN stat strobes to u_regs counters    about 450  -459
u_regs to g_bin (flush, batch timeout)     2,497      -310
g_egress to u_idle_monitor                 1          -305
u_alloc internal                           85         -249
u_xrst_sync to u_alloc, g_egress, g_bin    7          -217
u_port3 rx_valid to u_visit_arb            1          -183
u_regs to u_portN cfg inputs               6          -175
g_bank, g_bin, g_egress internal           11         -177
src_valid to g_ingress (fclk)              392        -76
g_ingress to src_ready (fclk)              2          -85
=========================================  =========  ==========

The stat and configuration paths run up to 500 um between the registers
at the west end and the far partitions, where the plan puts a spine
register every 300 um. The fix lies in the RTL: registers on these buses
at the spine, counters that count a cycle later, and a reset tree of
registers. Placement cannot mend a single cycle over 500 um.

Not run: clock trees, routing, hold at the fast corner, equivalence.
