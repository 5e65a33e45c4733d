.. ----------------------------------------------------------------------------
.. top-eco-5.rst  Hold buffers at an SRAM's inputs traded for its clock offset
.. ----------------------------------------------------------------------------

=======================================================================
top-eco-5: hold buffers at an SRAM's inputs traded for its clock offset
=======================================================================

On the final top of run top-eco-4 one of the 32 scheduled SRAM offsets lay
outside its tolerance at SS: ``g_bin[5].u_bank1`` at -13.9 ps against the
planned -30 ps (run tables-1). This run tried a new ECO script for the
top's ECO stage, between the scan output ECO and the tap ECO, on a copy of
the routed top. The partition is unchanged. The script is not yet called by
the flow, so the final layout of run top-eco-4, which run signoff-10 signed
off, does not contain it. It joins the flow with the next layout of the
top.

1 Cause
=======

The flow's hold repair put chains of one to four buffers at every timed
input of ``g_bin[5].u_bank1`` (308 buffers, 270 BUFx2 and 38 BUFx4), for FF
hold that the planned early clock was meant to give. Its worst write data
path, into ``wd_in[22]``, runs through a BUFx2, a BUFx2 and a BUFx4 (92.5 ps
at SS) and keeps 10.5 ps of setup at SS. Moving the tap 16.6 ps earlier
would leave -6.1 ps, so the tap ECO left the tap where it was:

::

  ECO tap g_bin[5].u_bin.u_bank1.u_ram/clk  planned -30.0 measured -13.4 setup in 10.5, kept: within 8 ps of the plan it would keep under 5 ps of setup

The worst input of that SRAM kept 27.9 ps of hold at FF, where the flow
repairs to 5 ps.

2 Fix
=====

``flow/scripts/eco_sram_hold.tcl`` times both modes at SS and FF in one
session. It measures each tap as the tap ECO does and takes every SRAM
whose tap lies more than 8 ps from its plan and that the tap ECO would
refuse for its 5 ps setup floor. The hold that the planned clock gives at
FF is the move at SS times the smaller of two ratios: the tap's offset at FF
over its offset at SS (0.51), and the FF over SS delay of the tap's own
cells (0.56). From each chain of hold buffers that ends at an input of such
an SRAM, buffers are removed in order of their delay at FF, the shortest
first, as long as the input keeps 8 ps of hold at FF in both modes with the
clock at its plan. The stage stops when an input would keep less than 8 ps
of hold at FF or 5 ps of setup at SS after the move (judged on the path
delays, on estimated wires after the removal, and on the extracted wires
after routing), when the read paths would keep less than 8 ps of hold, when
another hold endpoint at FF falls under 8 ps, when another endpoint loses
more than 1 ps of setup, or when the router leaves a violation.

::

  ECO sram g_bin[5].u_bin.u_bank1.u_ram/clk  planned -30.0 measured -13.4 (FF -6.8) setup in 10.5, refused by the tap ECO
  ECO sram g_bin[5].u_bin.u_bank1.u_ram/clk  move 16.6 ps at SS, 8.4 ps at FF (ratio 0.51 of offsets 0.51, tap cells 0.56)
  ECO sram g_bin[5].u_bin.u_bank1.u_ram/clk  223 of 308 chain buffers off, expected after the move: hold 8.1 ps at FF, setup 38.5 ps at SS
  ECO 223 hold buffers off, 17.28 um2
  Hold  g_bin[5].u_bin.u_bank1.u_ram/clk     after the move of 16.6 ps at SS: hold 9.2 ps at FF (8.4 ps gained), setup 35.7 ps at SS
  Hold  func_fast    62 endpoints under 8 ps, 0 of them worse
  Setup func_slow    4647 endpoints under 100 ps, 30 of them worse

The 223 buffers are 188 BUFx2 and 35 BUFx4. Of the 127 timed inputs, 85
keep one buffer at the pin and 42 keep none. No other endpoint lost more
than 0.58 ps of setup, and the router left no violation. The tap ECO then
took one delay stage off the tap and gave it a BUFx10 pin buffer:

::

  Tap g_bin[5].u_bin.u_bank1.u_ram/clk  planned -30.0 measured -13.3 > -33.0, setup in 52.3 > 36.0 ps

The tap moved 20.3 ps at SS and 10.3 ps at FF by the offsets check, which
is the ratio of 0.51 that the stage took. The FF hold estimate of 9.2 ps
was for a move of 16.6 ps, and the hold reads 11.2 ps after the larger move.

3 Results
=========

The ECO stage was run by hand on a copy of ``5_4_eco_scan_out.odb`` from
the flow of the main branch, with the partition's views of its build: the
new script, the tap ECO with the settings of ``flow.mk``, the four hold
sessions, the hold ECO and the four checking sessions (4 ps floor). A
netlist and parasitics were written from the hold ECO's layout, and the
offsets, hold-buffer and flat timing checks were run on them with the
partition's final netlist and parasitics. The following table compares
them with the final layout of run top-eco-4 (runs tables-1 and signoff-9).

=========================================  ==========================  ========================================
Figure                                     top-eco-4                   top-eco-5
=========================================  ==========================  ========================================
``g_bin[5].u_bank1`` offset, SS            -13.9 ps (fails)            -34.2 ps
``g_bin[5].u_bank1`` offset, FF            -7.0 ps                     -17.3 ps
Offsets within 10 ps of the table, SS      31 of 32                    32 of 32
Input setup at SS, worst input             +10.5 ps                    +36.0 ps
Input hold at FF, worst input              +27.9 ps                    +11.2 ps
Read setup at SS                           +50.5 ps                    +71.3 ps
Hold buffers at its pins                   308                         85
Hold buffers reaching its inputs           408 (31.78 um2)             185 (14.51 um2)
Top hold buffers                           19,132                      18,909
Top hold-buffer area                       1,571.37 um2 (6.91%)        1,554.10 um2 (6.84%)
SRAM input class                           6,756 (534.04 um2)          6,533 (516.76 um2)
Flat timing, func, SS                      +10.5 ps (``wd_in[22]``)    +13.9 ps (``u_port1`` ``end_sum[14]``)
Flat timing, func, FF                      setup +142.5, hold +7.6     setup +142.4, hold +7.6
Flat timing, shift, SS and FF              pass, hold +2.3 at FF       pass, hold +2.3 at FF
Hold ECO cells                             6                           6
Hold after the hold ECO, worst             +7.6 ps                     +7.6 ps
=========================================  ==========================  ========================================

The hold ECO repaired the same six scan endpoints as before, and its
checking sessions read at least 7.6 ps everywhere, and 11.2 ps at the
inputs of ``g_bin[5].u_bank1``. The top's hold-buffer area falls by
17.27 um2, which leaves about 38 um2 below the 7% limit.

4 Checks of the stage
=====================

With a floor of 40 ps, which no input of that SRAM can keep once its
buffers are taken off for the setup it needs, the stage stopped without
writing a layout:

::

  eco_sram_hold: with the hold buffers that 40 ps of hold at FF allows taken off, an input of g_bin[5].u_bin.u_bank1.u_ram would keep -6.1 ps of setup after the move

Run again on its own result, the stage found no tap that waits on its
setup and passed the layout on unchanged.

5 Not run
=========

The stage is not called by the flow of this commit: it ran by hand with
the settings of the tap ECO, one session at a time on four threads. The rail via ECO, the final stage (GDS,
DEF and the flow's own netlist and parasitics), the sign-off command, the
offset table check, the clock tree check, equivalence and the scan shift
simulation were not run on the new layout. The buffers taken off lie on
write data, address and enable paths into the SRAM and change no logic or
scan path. Flat timing read the SRAM's inputs and read paths with the
partition's final layout of the main branch.
