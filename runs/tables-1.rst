.. ----------------------------------------------------------------------------
.. tables-1.rst  SRAM offset table and hold buffers by class
.. ----------------------------------------------------------------------------

=====================================================================
tables-1: SRAM offset table and hold buffers by class of path
=====================================================================

The hand-over asks for a table of the scheduled offsets, each with its path
and its slack before and after, and for the hold-buffer area of each level.
Until this run the specification gave the offsets by group only, and the
slack of each SRAM's paths was not recorded for the final layout. Two new
project checks write both tables from the final layouts of run top-eco-4,
whose partition is that of run signoff-8. The current build is that layout,
rebuilt byte for byte. Both checks time the functional mode with the
extracted parasitics of both levels, one corner a session, on two threads.

1 Offset table
==============

``make check-offset-table`` (``scripts/offset_table.tcl``) measures every
SRAM clock pin at FF in a first session and at SS in a second, as the
offsets check does: the SRAM's clock arrival less the mean arrival of the
registers that launch into its inputs. The slow session names the register
groups of each SRAM's paths, reads setup into and out of the SRAM at SS and
hold into it at FF, and fails on an offset more than 10 ps from its plan at
SS. It judges no offset at FF. It also lists every other clock pin of a
macro or partition, and found that none carries an offset:

::

  NOTE u_port0/pclk has no scheduled offset
  NOTE u_port0/xclk has no scheduled offset
  ...
  FAIL g_bin[5].u_bin.u_bank1.u_ram/clk offset -13.9 ps at SS on the tree, -30.0 ps planned
  g_bin[5].u_bin.u_bank1.u_ram/clk  -30.0  -13.9   -7.0   24.4  10.5   36.6  50.5   20.8  27.9  FAIL
  FIGURE offset_table_rows_fxu 32

The check fails on the current layout for that one SRAM, which is the open
item already listed. At FF the same taps read -7.0 to -22.5 ps, and 23 of
the 32 lie more than 10 ps from -30 ps. The documents had said until now
that all 32 lie within 10 ps of the table at FF. That was never measured
against the table, since the offsets check judges SS alone, and it is not
expected, because every delay of the tree shrinks at FF. The offsets are
now stated as planned and judged at SS and listed at FF.

2 Hold buffers by class
=======================

``make check-hold-buffers`` (``scripts/hold_buffer_table.tcl``) counts the
cells named ``hold<N>`` and ``eco_hold<N>`` of each level, traces each to
its endpoints and start points at FF, and classes it by the first class
that fits (scan shift, SRAM inputs, crossings, level ports, partition pins,
register to register). It fails on a buffer that drives no endpoint.

::

  NOTE cells 151898, cell area 22754.20 um2
  NOTE hold buffers 19132 (6 of the hold ECO), 1571.37 um2 (0.44 um2 of the hold ECO)
  NOTE buffers whose endpoints fall in more than one class 471
  NOTE   partition  u_port5 to u_visit_arb                                      815     72.39 um2
  NOTE   partition  u_port1 to u_visit_arb                                      611     51.63 um2
  PASS hold-buffer table fxu
  FIGURE hold_buffer_count_fxu_port 584
  PASS hold-buffer table fxu_port

Half of the top's hold-buffer area (778.91 um2) lies on scan chain hops and
a third (534.04 um2) on the SRAM inputs, mostly the write data of the
visited SRAMs (4,204 buffers). The partition pins take 11.3%, mostly the
receive outputs of ``u_port5`` and ``u_port1``, and the top's ports and
crossings take almost none. The cell-share check of run top-eco-4 read
6.90%, because it counts ``hold<N>`` cells alone and leaves out the six
cells of the hold ECO (0.44 um2). With them the share is 6.91%, still
within 7%.

The following table compares the figures before and after this run.

=================================  ==================================  ==================================
Item                               Before                              tables-1
=================================  ==================================  ==================================
Offsets at SS                      31 of 32 within 10 ps (top-eco-4)   31 of 32, ``g_bin[5].u_bank1`` at
                                                                       -13.9 ps
Offsets at FF                      stated as all 32 within 10 ps       -7.0 to -22.5 ps, 9 of 32 within
                                                                       10 ps, listed and not judged
Worst SRAM input hold at FF        not recorded on the final layout    +19.2 ps with the offsets, -0.3 ps
                                                                       without
Worst SRAM setup at SS             not recorded on the final layout    +10.5 ps in, +50.5 ps out
Hold-buffer share, top             6.90% (``hold<N>`` only)            6.91%, 19,132 buffers
Hold-buffer share, partition       0.54% (port-route-1)                0.89%, 584 buffers
=================================  ==================================  ==================================

3 The write data of g_bin[5].u_bank1
====================================

The 308 buffers at the pins of ``g_bin[5].u_bank1`` are mostly BUFx2 in
chains of two or three. They give every input at least 27.9 ps of hold at
FF, where sign-off needs 0 and the flow repairs to 5 ps, so they keep 23 ps
or more above the flow's margin. A clock 16 ps earlier at SS (the planned
-30 ps) would move the FF offset by about 8 ps, by the ratio of this tap's
offsets at FF and SS (7.0 to 13.9 ps). It would raise the worst FF hold to
about 36 ps with no buffer changed, but ``wd_in[22]`` would then miss
setup by 5.5 ps.

With that clock, removing every buffer at the pins except the one that
drives each pin, wherever at least 8 ps of FF hold stays, would take out
181 of the 308 buffers (14.2 um2) and leave about 10 ps of FF hold and
24 ps of SS setup at the worst inputs. ``wd_in[22]`` would keep about 24 ps
of FF hold (37.9 + 8 - 21.9) and about 45 ps of SS setup (10.5 - 16 + 50.5)
without its two BUFx2. These figures add cell delays from the reports of
this run and leave out the wire and load changes of the removed cells. No
such layout was built or timed.

4 Bad inputs
============

Each check was seen to fail on a bad input:

* An offset plan without the row of ``g_bank[15]`` stopped the first
  session (``FAIL g_bank[15].u_bank.u_sram.u_ram/clk has no planned
  offset``).
* An offset plan with ``g_bank[3]`` at -55 ps failed on that pin beside
  ``g_bin[5].u_bank1`` (``FAIL g_bank[3].u_bank.u_sram.u_ram/clk offset
  -28.8 ps at SS on the tree, -55.0 ps planned``). A plan with
  ``g_bin[5].u_bank1`` at -14 ps passed, so the limit is read from the
  plan.
* A partition netlist that does not exist failed (``FAIL ... cannot be
  read``), and one in which the output of one hold buffer was left open
  failed (``FAIL hold buffer hold2889 drives no endpoint``).

5 Not run
=========

Both tables cover the functional mode alone, and neither measures TT. The
shift mode's hold buffers are classed by the paths that they serve, but
their slack in shift mode is not tabled. The trade of hold buffers against
an earlier clock at ``g_bin[5].u_bank1`` (section 3) rests on added cell
delays only.
