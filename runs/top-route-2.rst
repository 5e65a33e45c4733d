.. ----------------------------------------------------------------------------
.. top-route-2.rst  Top routed with its own clock tree and grid
.. ----------------------------------------------------------------------------

=====================================================
top-route-2: top routed with its clock tree and grid
=====================================================

The top was taken from floorplan to GDS with the clock tree of run
top-cts-1 (SRAM clock gate copies at 30 ps early, a partition branch from
the root) and the reworked power grid: M8 and M9 at 20 um in place of 40,
and two M7 pairs in each 30-um mesh period. The sign-off command then ran
its slack, electrical, clocks and ir checks on the routed top, and the
project's clock, offsets and cell checks ran flat, with the partition's
routed netlist and parasitics in each of the eight copies.

The following table gives the figures against run top-route-1.

=====================================  ====================  ====================
Figure                                 top-route-1           top-route-2
=====================================  ====================  ====================
Setup WNS, func, SS (sign-off)         -54.9 ps, 215 ends    -71.4 ps, 300 ends
Setup TNS, func, SS (sign-off)         n/a                   -3.77 ns
Output budget, func, SS (sign-off)     -41.5 ps, 260 ends    -54.7 ps, 255 ends
Hold WNS, func, SS / FF (sign-off)     n/a                   +25.6 / +14.2 ps
WNS / TNS, SS (flow report)            -45.6 ps / -7.9 ns    -57.7 ps / -8.9 ns
xclk insertion, flat                   389 to 618 ps         500.5 to 623.5 ps
xclk skew, flat, offsets aside         229 ps                93.0 ps
fclk / aclk skew, flat                 n/a                   143.4 / 15.3 ps
SRAM offsets within 10 ps of table     none applied          15 of 32
Static drop VDD / VSS (sign-off)       2.89% / n/a           1.01% / 1.53%
Static drop VDD / VSS (flow report)    4.97% / 4.18%         1.75% / 1.76%
Hold-buffer area (check_cells.tcl)     0.01% at placement    4.95%
=====================================  ====================  ====================

The sign-off drop of top-route-1 (2.89%) was taken on its routed layout
with the same command before the grid changed; its flow report read 4.97%.

The grid meets the top's 2% on both rails, as the sign-off command measures
it, fed over the 36 M9 pin straps of each net:

::

  Total power      : 1.80e-01 W
  Worstcase IR drop: 7.09e-03 V      Percentage drop  : 1.01 %   (VDD)
  Worstcase IR drop: 1.07e-02 V      Percentage drop  : 1.53 %   (VSS)

The output budget is not a matter of the tree. Each pclkN reaches its
partition 3 ps after its pin, with no tree at the top, and the budget
counts from the pin. The partition's own arc from pclk to ``phy_tx_data``
takes 363 ps into the top's 18 fF, and the top's wire adds 85 ps:

::

  0.0030 ^ u_port6/pclk (fxu_port)
  0.3662 ^ u_port6/phy_tx_data[6] (fxu_port)
  0.4124 ^ load_slew70167/Y (BUFx6f_ASAP7_75t_L)
  0.4337 ^ output1257/Y (BUFx12f_ASAP7_75t_L)
  0.4506 ^ phy6_tx_data[6] (out)       required 0.3959, slack -0.0547

The partitions abut the die edge, so the port buffer is placed south of the
partition, and the net runs 62 um back over the partition to the buffer
and 64 um out again to the pin. A row or two of cells between each
partition's outer edge and the die edge would keep the buffer beside the
pin, and the partition's output budget for ``phy_tx_`` could keep about
60 ps for the top.

The worst func setup paths at SS are the bin SRAM inputs (96 endpoints),
the source FIFO storage clock gate enables from ``src_valid`` (54) and the
return FIFOs (72). The bin SRAMs came out 30 to 78 ps early against the
planned 30, which costs their input paths setup, as the offset table
below shows.

The following table gives each scheduled offset of the routed tree, from
scripts/check_clock_offsets.tcl at SS and FF, with the slack of the
SRAM's paths before the offset and after it (ps). The before figures are
the after figures moved by the measured offset.

===================================  =======  =======  =======  ===============  ===============  ===============
SRAM                                 Planned       SS       FF  Setup in, SS     Hold in, FF      Setup out, SS
===================================  =======  =======  =======  ===============  ===============  ===============
``g_bank[0].u_bank.u_sram.u_ram``      -30.0    -33.1    -13.4  60.7 / 27.6      18.8 / 32.3      113.2 / 146.3
``g_bank[1].u_bank.u_sram.u_ram``      -30.0    -57.9    -38.8  105.0 / 47.1     2.9 / 41.6       97.6 / 155.5
``g_bank[2].u_bank.u_sram.u_ram``      -30.0    -56.1    -45.6  132.8 / 76.6     -14.6 / 31.0     107.6 / 163.7
``g_bank[3].u_bank.u_sram.u_ram``      -30.0    -56.8    -34.8  165.9 / 109.1    -17.9 / 16.9     66.3 / 123.1
``g_bank[4].u_bank.u_sram.u_ram``      -30.0    -29.0    -10.1  76.6 / 47.6      13.9 / 24.0      91.8 / 120.7
``g_bank[5].u_bank.u_sram.u_ram``      -30.0    -28.8    -10.5  84.3 / 55.5      21.2 / 31.7      76.6 / 105.5
``g_bank[6].u_bank.u_sram.u_ram``      -30.0    -18.5     -5.6  67.5 / 48.9      14.9 / 20.5      108.6 / 127.2
``g_bank[7].u_bank.u_sram.u_ram``      -30.0    -14.6     -0.6  89.6 / 75.0      35.8 / 36.4      77.0 / 91.6
``g_bank[8].u_bank.u_sram.u_ram``      -30.0      8.9     -2.1  12.7 / 21.5      22.7 / 24.8      118.7 / 109.9
``g_bank[9].u_bank.u_sram.u_ram``      -30.0    -26.5     -5.7  35.2 / 8.8       26.8 / 32.5      87.3 / 113.7
``g_bank[10].u_bank.u_sram.u_ram``     -30.0    -17.9      2.6  30.7 / 12.8      42.4 / 39.8      100.7 / 118.6
``g_bank[11].u_bank.u_sram.u_ram``     -30.0    -24.9    -14.9  104.3 / 79.4     24.1 / 39.1      51.9 / 76.8
``g_bank[12].u_bank.u_sram.u_ram``     -30.0    -23.8    -10.6  36.0 / 12.2      36.0 / 46.6      108.1 / 131.9
``g_bank[13].u_bank.u_sram.u_ram``     -30.0    -24.1    -13.9  74.5 / 50.4      32.6 / 46.5      72.2 / 96.3
``g_bank[14].u_bank.u_sram.u_ram``     -30.0     -6.9     10.9  64.1 / 57.2      43.8 / 32.9      118.4 / 125.3
``g_bank[15].u_bank.u_sram.u_ram``     -30.0    -55.5    -23.2  51.8 / -3.7      24.6 / 47.8      102.2 / 157.7
``g_bin[0].u_bin.u_bank0.u_ram``       -30.0    -29.4    -20.4  10.4 / -18.9     34.0 / 54.4      34.8 / 64.1
``g_bin[0].u_bin.u_bank1.u_ram``       -30.0    -33.9    -13.0  24.5 / -9.4      23.3 / 36.3      32.8 / 66.7
``g_bin[1].u_bin.u_bank0.u_ram``       -30.0    -43.1    -25.0  54.6 / 11.4      -2.5 / 22.6      33.6 / 76.7
``g_bin[1].u_bin.u_bank1.u_ram``       -30.0    -55.2    -33.1  51.4 / -3.8      2.6 / 35.7       36.7 / 91.8
``g_bin[2].u_bin.u_bank0.u_ram``       -30.0    -47.1    -25.5  83.0 / 35.9      -4.2 / 21.3      55.8 / 102.9
``g_bin[2].u_bin.u_bank1.u_ram``       -30.0    -40.9    -30.0  42.9 / 1.9       0.8 / 30.8       21.5 / 62.5
``g_bin[3].u_bin.u_bank0.u_ram``       -30.0    -46.3    -11.9  32.0 / -14.3     48.3 / 60.3      34.2 / 80.5
``g_bin[3].u_bin.u_bank1.u_ram``       -30.0    -38.2    -20.2  59.5 / 21.3      -2.4 / 17.8      51.1 / 89.3
``g_bin[4].u_bin.u_bank0.u_ram``       -30.0    -39.2    -24.9  55.1 / 15.9      -3.9 / 21.0      19.9 / 59.0
``g_bin[4].u_bin.u_bank1.u_ram``       -30.0    -39.6    -24.9  52.6 / 13.1      -3.8 / 21.2      16.5 / 56.1
``g_bin[5].u_bin.u_bank0.u_ram``       -30.0    -37.5    -19.2  57.3 / 19.8      -1.3 / 17.8      79.5 / 117.0
``g_bin[5].u_bin.u_bank1.u_ram``       -30.0    -30.7    -16.2  18.5 / -12.2     27.4 / 43.6      77.6 / 108.2
``g_bin[6].u_bin.u_bank0.u_ram``       -30.0    -47.2    -34.5  57.8 / 10.6      -12.2 / 22.4     47.9 / 95.2
``g_bin[6].u_bin.u_bank1.u_ram``       -30.0    -36.1    -15.8  39.4 / 3.3       13.1 / 29.0      69.8 / 105.9
``g_bin[7].u_bin.u_bank0.u_ram``       -30.0    -77.5    -40.1  103.8 / 26.3     -13.2 / 26.9     28.5 / 106.0
``g_bin[7].u_bin.u_bank1.u_ram``       -30.0    -77.9    -40.3  104.5 / 26.6     -15.5 / 24.7     25.8 / 103.7
===================================  =======  =======  =======  ===============  ===============  ===============

The offsets bring the SRAM input hold at FF from -17.9 ps at worst to
+16.9 ps and the read paths from +16.5 to +56.1 ps, and take the worst
input setup at SS from +10.4 to -18.9 ps. Seventeen of the 32 pins lie more
than 10 ps from the table, the worst at -77.9 ps, because the taps are set
on estimated wires at the tree stage.

The following failed or stay open:

- ``setup/func/SS`` and ``output_setup/func/SS``, as above.
- The electrical check: 41 pins on the ``scan_en`` net over the 320 ps slew
  limit (worst 330.7 ps at the source FIFO clock gates), in both modes.
- The project's clock check: fclk skew 143.4 ps over 120 ps, the source
  FIFO storage registers being latest.
- The offsets check at SS: 17 of 32 pins off the table.
- Shift-mode hold from ``src_id``, as listed before.

The sign-off clocks check did not finish: the run was stopped at its
90-minute limit, after the constraint audit at func SS alone had taken 58
minutes in one thread, so the tree's slew and port-register figures are
unmeasured by the command. The flat timing check reads the partitions
without their own constraints, and its hold misses (-304 ps at SS) are the
partitions' pclk to xclk synchronizer inputs, which those constraints
exempt.

Not run: drc, lvs, the function checks and the whole sign-off run, which
the integration makes.
