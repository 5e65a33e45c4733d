.. ----------------------------------------------------------------------------
.. signoff-16.rst  Whole sign-off run of the top on the layout of route-9
.. ----------------------------------------------------------------------------

==================================================================
signoff-16: whole sign-off run of the top on the layout of route-9
==================================================================

The top was run whole by the sign-off command, with ``--record`` and
``-j 10``, in a checkout of commit a572993 with no local change and into an
empty folder, on the layout of run route-9 (DEF ``23dd6207...``, GDS
``a89175bf...``). It started at 21:50. The partition's layout and RTL are
those of run signoff-15, whose partition run (commit 543c371, SIGNOFF PASS,
27 checks) the top's power and levels checks read. ``signoff/pending`` in
that checkout still held the rows of the xclk insertion and of flat
shift-mode hold, which run route-9 closes and the following commit takes
out; it holds no sign-off item. The run folder lies outside the repository.

1 Verdict
=========

The run ended after 2 h 8 min (7,630 s of checks):

::

  SIGNOFF PASS fxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  slack        36 of 36 items passed, 2539 s
  PASS  clocks       16 of 16 items passed, 5925 s
  PASS  levels       1 of 1 items passed, 0 s

The figures written to ``runs/signoff.csv`` change from run signoff-15 in
cell area (22,775.2 um2), wire length (1,632,870 um), power (356.2 mW at TT
with the partitions, against 354.5 mW) and slack. The processes of the run
held at most 60.2 GiB (43.4 GiB resident and 16.8 GiB in swap, at 1,052 s).

2 Timing and clocks
===================

The following table gives the worst slack of the top's sign-off timing
reports, in ps.

=========  ======  ==========  =========
Mode       Corner  Setup WNS   Hold WNS
=========  ======  ==========  =========
func       SS      +12.0       +20.9
func       TT      +124.2      +13.3
func       FF      +171.1      +6.2
shift      SS      +68.9       +20.9
shift      TT      +241.1      +13.3
shift      FF      +330.3      +6.2
=========  ======  ==========  =========

Setup at SS rose from +1.1 ps in run signoff-15 to +12.0 ps. The port
registers lie within their budgets of their clocks' mean arrival at every
corner: xclk 6.8 ps from the mean at SS (limit 32 ps), fclk 36.6 ps (limit
41.7 ps), aclk 14.8 ps, and scan_clk 86.7 ps in shift mode (limit 200 ps).

3 Other checks
==============

The electrical check reads the worst slew at 256.1 ps at SS
(``u_visit_arb.g_bank[7].u_queue.xfer_row[1]$_DFFE_PP_/SE``) against
320 ps. The static drop reads 1.86% on VDD and 1.73% on VSS, fed at the M9
pins. Sign-off's own extraction holds 274.67 pF at SS. The rtl check notes
that 3 of its 91,327 compare points (``u_alloc.ev_invalid_q[0]`` to
``[2]``) rest on 20,000 random cycles and not on a full proof. The mutant
check passed with the two control survivors of run signoff-15,
``rtl/fxu_regs.v`` line 288 and ``rtl/fxu_bin.v`` line 194. The drc check
ran its deck on 476 of the die's 2,376 windows.

4 Clean build of the top
========================

A fresh clone of commit a572993, with the partition's build folder copied
in and its outputs held, built the top from synthesis to GDS with ``make
final-top`` in about 18 minutes, beside this run. Its DEF has the same
SHA-256 as that of run route-9 (``23dd6207...``); its GDS differs in bytes
(``381085a5...``), and KLayout's ``strmcmp`` finds no difference between
the two layouts. The CI entry point was not run on these commits.
