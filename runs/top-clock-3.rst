.. ----------------------------------------------------------------------------
.. top-clock-3.rst  SRAM clock taps set on the routed tree
.. ----------------------------------------------------------------------------

===================================================
top-clock-3: SRAM clock taps set on the routed tree
===================================================

The routed top of run top-route-3 was measured first with the project's
clock and offsets checks (flat, SS, the partitions' routed netlists and
parasitics in each copy). Its xclk tree failed both limits, and 27 of the
32 SRAM offsets lay more than 10 ps from the table:

::

  NOTE xclk  66830 pins  earliest  595.9 ps at g_bin[1].u_bin.u_bank0.u_ram/clk
  NOTE xclk              latest    739.6 ps at u_visit_arb.g_port[0].u_rx_queue.g_entry[4].entry_q[29]$_DFF_P_/CLK
  FAIL xclk skew 134.2 ps over 120 ps
  FAIL xclk insertion 739.6 ps over 650 ps
  FAIL g_bin[2].u_bin.u_bank1.u_ram/clk offset -82.4 ps on the tree, -30.0 ps in the table

Three causes were found in the routed tree. Each SRAM tap, the copy of its
clock gate (ICGx3) beside the SRAM, drove the SRAM clock pin (25 fF) alone
at 132 to 135 ps of slew and about 100 ps of delay, so its arrival followed
every change of the wire. Each tap also hung a wire of up to 250 um on the
tree net that it was tapped from. Where several taps met on one trunk
(six on ``clknet_4_2__f__031685_``, a BUFx6f, in run B below), the trunk
reached 141 ps of slew, and the latest register below it came 62 ps
later than in run C.
Last, the taps were set on the estimated wires of the tree stage, whose
errors at the SRAM pins differ from the routed ones by 25 ps (standard
deviation over the 32 pins), against 15.7 ps for estimates on the global
routes of the same layout.

The flow now buffers each tap twice: a BUFx6f drives the SRAM pin and a
BUFx12f beside the tree net's driver takes the wire (flow/scripts/
post_cts.tcl). The tree stage aims each tap 40 ps early, and a hook after
global routing (flow/scripts/clock_taps.tcl) reads the extraction rules,
measures every tap against the mean clock of the registers that launch
into its SRAM, adds or removes delay stages (BUFx2, 25 to 40 ps each,
learnt from one round to the next) in up to three rounds of
incremental routing, and sizes the pin buffer for the remainder. Timing is
then repaired once more. On the global routes every tap ended within
5.9 ps of its target:

::

  Clock taps: round 1, 32 taps changed and routed again
  Clock taps: round 2, 4 taps changed and routed again
  Clock taps: 1 of 32 more than 5 ps off on the global routes, worst 5.9 ps

The runs below started from the placed top of run top-route-3 and ran the
flow from the tree stage to GDS on four threads. Skew and insertion come
from the flat clock check, the offsets from the offsets check (both at SS),
and the slack from the flow's final report at SS.

==================================  ============  ============  ============  ============
Figure                              top-route-3   Run A         Run B         Run C
==================================  ============  ============  ============  ============
SRAM offsets within 10 ps of table  5 of 32       12 of 32      26 of 32      32 of 32
SRAM offsets measured (ps)          -82.4 to      -43.6 to      -38.8 to      -38.0 to
                                    +4.7          +38.1         -14.0         -23.2
xclk skew, offsets aside (ps)       134.2         153.5         157.5         89.3
xclk insertion (ps)                 739.6         758.4         760.4         698.8
fclk skew (ps)                      73.4          68.8          82.4          72.2
aclk skew (ps)                      13.1          13.1          14.9          20.8
Routed WNS (ps)                     -56.0         -80.0         -38.3         -30.8
Routed TNS (ns)                     -13.87        -12.98        -6.72         -3.48
Router DRC markers                  0             0             0             0
Hold-buffer area (check_cells.tcl)  7.67%         n/a           n/a           6.11%
==================================  ============  ============  ============  ============

Run A had the pin buffer and a first form of the hook, which also moved
every gate whose registers came more than 40 ps after the clock's mean to
a tree net higher up. It moved 57 gates, mostly the visited arbiter's
queue entries, with three gates at most on one net. Their new nets slowed
the registers below them (the latest xclk register came at 758.4 ps), and
the repair after the move added 12,588 hold buffers, with scan inputs of
the arbiter as the worst ends. Its late taps, which had no stage to take
off, were moved to other tree nets and did not settle. Run B dropped the
gate moves and added the early aim, the pin buffer sizes and the
extraction rules, and run C the buffer beside the tree net, which took the
xclk skew from 157.5 to 89.3 ps. The taps of run top-route-3 hung their
wires on the tree in the same way. Run C is the layout of this state.

The following table gives each scheduled offset of run C, from the offsets
check at SS and FF, with the slack of the SRAM's paths before the offset
and after it (ps). The before figures are the after figures moved by the
measured offset.

=====================================  =======  =======  =======  ===============  ===============  ===============
SRAM                                   Planned       SS       FF  Setup in, SS     Hold in, FF      Setup out, SS
=====================================  =======  =======  =======  ===============  ===============  ===============
``g_bank[0].u_bank.u_sram.u_ram``        -30.0    -32.4    -30.4  144.3 / 111.9    -5.6 / 24.7      106.3 / 138.7
``g_bank[1].u_bank.u_sram.u_ram``        -30.0    -30.9    -11.7  61.9 / 31.0      18.0 / 29.7      95.4 / 126.3
``g_bank[2].u_bank.u_sram.u_ram``        -30.0    -38.0    -29.9  137.2 / 99.2     -1.5 / 28.4      79.6 / 117.6
``g_bank[3].u_bank.u_sram.u_ram``        -30.0    -31.7    -20.5  94.8 / 63.1      1.5 / 22.0       113.8 / 145.6
``g_bank[4].u_bank.u_sram.u_ram``        -30.0    -32.9    -19.6  121.6 / 88.7     2.4 / 22.0       72.1 / 105.0
``g_bank[5].u_bank.u_sram.u_ram``        -30.0    -35.8    -23.6  96.4 / 60.6      4.7 / 28.4       57.1 / 92.9
``g_bank[6].u_bank.u_sram.u_ram``        -30.0    -30.9    -12.6  96.7 / 65.7      8.4 / 21.0       83.8 / 114.7
``g_bank[7].u_bank.u_sram.u_ram``        -30.0    -32.3    -14.4  83.4 / 51.1      12.8 / 27.2      102.9 / 135.2
``g_bank[8].u_bank.u_sram.u_ram``        -30.0    -33.0    -24.6  171.3 / 138.3    -4.0 / 20.6      102.2 / 135.2
``g_bank[9].u_bank.u_sram.u_ram``        -30.0    -23.2    -16.7  143.5 / 120.4    0.8 / 17.5       106.8 / 130.0
``g_bank[10].u_bank.u_sram.u_ram``       -30.0    -35.3    -20.1  108.9 / 73.5     -0.6 / 19.5      105.7 / 141.0
``g_bank[11].u_bank.u_sram.u_ram``       -30.0    -33.9    -16.6  142.5 / 108.6    4.2 / 20.9       125.9 / 159.8
``g_bank[12].u_bank.u_sram.u_ram``       -30.0    -29.1    -20.5  103.7 / 74.5     -0.2 / 20.2      130.8 / 160.0
``g_bank[13].u_bank.u_sram.u_ram``       -30.0    -33.4    -19.1  137.3 / 103.9    -3.1 / 16.0      126.4 / 159.8
``g_bank[14].u_bank.u_sram.u_ram``       -30.0    -27.2    -24.1  111.6 / 84.4     -3.9 / 20.2      113.5 / 140.7
``g_bank[15].u_bank.u_sram.u_ram``       -30.0    -37.4    -26.4  137.6 / 100.2    -0.3 / 26.1      121.7 / 159.1
``g_bin[0].u_bin.u_bank0.u_ram``         -30.0    -32.3    -20.5  64.9 / 32.6      -1.5 / 18.9      35.4 / 67.6
``g_bin[0].u_bin.u_bank1.u_ram``         -30.0    -35.1    -21.9  56.0 / 20.9      -2.7 / 19.2      37.3 / 72.4
``g_bin[1].u_bin.u_bank0.u_ram``         -30.0    -29.1    -20.1  63.3 / 34.2      2.4 / 22.4       63.7 / 92.8
``g_bin[1].u_bin.u_bank1.u_ram``         -30.0    -36.4     -2.4  36.5 / 0.1       25.6 / 28.0      36.1 / 72.4
``g_bin[2].u_bin.u_bank0.u_ram``         -30.0    -28.2    -18.9  108.3 / 80.0     1.5 / 20.4       39.0 / 67.2
``g_bin[2].u_bin.u_bank1.u_ram``         -30.0    -28.1    -21.9  70.7 / 42.6      -0.0 / 21.8      28.6 / 56.7
``g_bin[3].u_bin.u_bank0.u_ram``         -30.0    -34.8    -22.6  68.9 / 34.1      -1.5 / 21.1      43.4 / 78.2
``g_bin[3].u_bin.u_bank1.u_ram``         -30.0    -23.9    -15.5  48.9 / 24.9      0.4 / 16.0       46.5 / 70.4
``g_bin[4].u_bin.u_bank0.u_ram``         -30.0    -28.6    -17.5  79.1 / 50.5      3.5 / 21.0       43.4 / 72.0
``g_bin[4].u_bin.u_bank1.u_ram``         -30.0    -27.3    -16.8  57.2 / 29.9      5.8 / 22.5       46.3 / 73.5
``g_bin[5].u_bin.u_bank0.u_ram``         -30.0    -26.1    -12.4  45.2 / 19.2      7.3 / 19.8       36.8 / 62.8
``g_bin[5].u_bin.u_bank1.u_ram``         -30.0    -25.4    -12.0  54.1 / 28.8      12.8 / 24.8      34.7 / 60.1
``g_bin[6].u_bin.u_bank0.u_ram``         -30.0    -34.1    -19.5  69.1 / 34.9      4.4 / 23.9       37.3 / 71.5
``g_bin[6].u_bin.u_bank1.u_ram``         -30.0    -37.2    -22.8  38.4 / 1.2       9.3 / 32.1       30.8 / 68.0
``g_bin[7].u_bin.u_bank0.u_ram``         -30.0    -28.9    -23.9  72.6 / 43.7      -0.4 / 23.5      64.1 / 93.0
``g_bin[7].u_bin.u_bank1.u_ram``         -30.0    -30.2    -25.5  55.9 / 25.6      1.1 / 26.6       64.8 / 95.1
=====================================  =======  =======  =======  ===============  ===============  ===============

Every SRAM path meets timing with the offsets: input hold at FF is 16.0 ps
at worst (it would be -5.6 ps without the offset), input setup at SS
0.1 ps (``g_bin[1]`` bank 1) and read setup 56.7 ps. The offset is held to
the table at SS only. At FF the same taps read -2.4 to -30.4 ps, because
the delay stages and the tree scale differently between the corners.

The fclk skew stayed between 68.8 and 82.4 ps in all four layouts, with the
source FIFO storage registers still latest (``g_ingress[7]`` entry 2 at
424.7 ps in run C). Each of their one-entry gates drives a single tree
buffer, with 25 to 45 ps of slew at its output in run top-route-3, so the
181 ps gate output of run top-route-2 does not recur.

The following failed or stay open:

- xclk insertion, 698.8 ps against 650 ps. Of it, 191 ps lie ahead of the
  tree (run B): from the pin through two buffers to the root multiplexer,
  which the tree builder places at the middle of the registers, about
  330 um from the pin. The tree below it has 11 to 13 levels by the tree
  builder's count.
- The tree builder puts the gated branches' registers up to 90 ps after the
  rest on the routed tree (the visited arbiter's queue entries), which the
  gate moves of run A did not mend at an acceptable hold cost.
- The sign-off clocks check on run C's layout (build/so-clocks-2) is
  recorded in the run table when it ends.

- The flat timing check in shift mode at FF: -6.4 ps of output hold at
  ``apb_prdata[30]`` and -1.5 ps at ``apb_prdata[26]``, against scan_clk's
  mean arrival (run top-route-3: +1.9 ps). Shift mode at SS now passes
  (+49.8 ps setup, against -9.9 ps in run top-route-3). The func-mode flat
  figures are the partitions' crossings, as in run top-route-2.

Not run: the sign-off slack check and the scan shift simulation on run C's
layout.
