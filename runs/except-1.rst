.. ----------------------------------------------------------------------------
.. except-1.rst  Proof of the scan exceptions inside one clock
.. ----------------------------------------------------------------------------

==================================================
except-1: the scan exceptions inside one clock
==================================================

The exceptions check of sign-off names 16 multicycle or false paths inside
one clock that need the project's own proof (run signoff-4). In the
functional mode these are the two cycles of the scan inputs and the bound
on the lockup latches. In shift mode scan_clk is the only clock, so the
crossing bounds that the shift constraints keep become paths of one clock.
This run adds ``scripts/check_scan_paths.py`` and ``make check-scan-paths``,
which prove these on the final netlists, and records what was proved.

The netlists are those of the final layouts of both levels, rebuilt from
commit a972143 with the flow of run top-eco-1 (shift ECO stage included).
The top has 151,913 instances in its own netlist and the partition 31,757.

1 Proof
=======

The proof reads each level's netlist, both of its constraint files and the
kit's Liberty files (the SS views of every Vt, and the SRAM). The case
values of each mode on ``test_mode`` and ``scan_en`` are propagated through
the gates. The case values on clock pins are not used, so a register whose
clock depends on xclk, fclk, aclk or pclk in shift mode fails. An input of
a gate is cut only where the gate's own function, with its held inputs, no
longer depends on it. A register pin is captured where the register's next
state from its Liberty still depends on the pin in that mode. Every pin
that an exception reaches is then judged as follows.

* Held: no register takes it in this mode (a D pin with scan_en high, an
  SI pin with scan_en low).
* Unobserved: taken only by state that shift mode cannot see.
* Crossing or asynchronous: taken on a clock other than the one that
  launched it, or launched by a pin with no input delay. These lie outside
  this proof.
* Captured inside one clock: the exception is not proved and the check
  fails.

In shift mode the chain state is the largest set of registers and latches
whose captured pins see only that set, the scan inputs and constants. Every
scan flop must take SI alone, every scan flop and lockup latch must lie in
the chain state, each one's clock pins must see the shift clock alone
(which proves that scan_en holds every clock gate open), and every scan
output must see the chain state alone. Where an exception names a gate pin
in ``-to`` (the timer ends its paths there and cuts every other path
through it), that pin must lie on no chain path. In the functional mode
every scan flop must leave SI unused.

The partition is proved first and is a black box at the top. Its proof in
each mode gives what its pins need: the case values that it assumed, its
chain inputs (the four ``scan_in`` pins) and, in shift mode, its clock
input (``xclk``). At the top each of the eight copies must receive its case
values, chain state on its chain inputs and scan_clk alone on its clock
input. A partition output counts as chain state at the top only where its
cone inside holds chain state and scan inputs alone, and a value that
reaches a partition input is judged by what it reaches inside. An unread
netlist or constraint line, a cell without a function in the Liberty
files, a missing file or an exception form that the proof does not handle
(``-through``) fails the check.

2 Results
=========

In the functional mode all 26,875 scan flops of the top and 7,928 of the
partition leave SI unused. In shift mode each of them takes SI alone, the
chain state holds all of them and every lockup latch (33 at the top, 6 in
the partition), no register is unobserved, every clock pin of the chain
state sees scan_clk (the partition's xclk) alone, and the 16 and 4 scan
outputs see chain state alone. The eight partition copies receive what the
partition's proof assumed. The following lines come from ``make
check-scan-paths`` (41 s for both levels and modes, 0.56 GB).

::

  FACT fxu shift: 26875 of 26875 scan flops take SI alone (scan_en = 1, test_mode = 1; aclk,
    fclk, pclk0, pclk1, pclk2, pclk3, pclk4, pclk5, pclk6, pclk7, xclk left free); 26875 flops
    and 33 latches see only chain state, 16 scan inputs and constants; 0 registers unobserved;
    every clock pin of the chain state sees scan_clk alone; 16 scan outputs see chain state
    alone; 32 macros and 8 partitions
  PROVED fxu func fxu.func.sdc:103 set_multicycle_path -setup 2: 16 endpoint pins, none
    captured inside one clock: 16 held (held: SE = 0 leaves SI unused)
  FAIL fxu shift fxu.shift.sdc:91 set_false_path -hold: 9 pins not proved, of 26908 endpoint
    pins; 26875 held, 24 unreached, 1898 gate pins

The following table gives each exception that lies inside one clock, or
was judged so, with its result. Each line of a pair (the bound and its
hold false path) reaches the same pins.

======================  =========================================  ===========  ======================
Lines                   Exception                                  Result       Pins reached
======================  =========================================  ===========  ======================
fxu.func 103, 104       scan_in two cycles (setup 2, hold 1)       proved       16 held
fxu.func 117, 118       lockup latches, bound and hold             proved       33 held
fxu_port.func 71, 72    lockup latches, bound and hold             proved       6 held
fxu.shift 66, 67        reset pins                                 proved       19 held
fxu.shift 85, 86        ingress write pointer                      proved       32 held
fxu.shift 90, 91        ingress storage to every D pin             not proved   9 lockup latch D pins
fxu.shift 94, 95        egress read pointer                        proved       64 held
fxu.shift 99, 100       synchronized fclk reset                    proved       32 held
fxu.shift 106, 107      egress write pointer                       proved       64 held
fxu.shift 111, 112      egress storage to every D pin              not proved   8 lockup latch D pins
fxu.shift 115, 116      ingress read pointer                       proved       32 held
fxu.shift 119, 120      synchronized xclk reset                    proved       24 held
fxu.shift 123, 124      CTRL.ENABLE                                proved       1 held
fxu.shift 128, 129      SLICE_BASE                                 proved       13 held
fxu.shift 135, 136      request level                              proved       1 held
fxu.shift 141, 142      held access to every D pin                 not proved   1 lockup latch D pin
fxu.shift 145, 146      acknowledge and interrupt                  proved       2 held
fxu.shift 149, 150      result to every D pin                      not proved   8 lockup latch D pins
fxu_port.shift 59, 60   reset pins                                 proved       4 held
======================  =========================================  ===========  ======================

In the functional mode every lockup latch joins two clocks (at the top 31
hops between xclk and fclk, one from xclk to aclk and one from aclk to
fclk, in the partition three each way between xclk and pclk), so the
lockup latch lines lie between clocks there. They are proved all the same.
In all, 30 exception lines are proved and 8 are not. The other 30 lines of
the top's functional constraints and 26 of the partition's are crossings
between clocks or bounds on asynchronous reset pins, and the proof confirms
that none of their pins is taken on its launch clock. Among the items that
sign-off names, the scan input and lockup latch lines and 10 of the 14
shift-mode hold false paths are proved, and four are not (lines 91, 112,
142 and 150).

3 Lockup latches under the crossing bounds
==========================================

The four pairs that are not proved bound paths from the FIFO storage, the
held APB access and the result register to ``$register_data``, which is
every D pin. A lockup latch has a D pin too, and 26 of the 33 top lockup
latches take their chain from such a register, the last flop of a run
before the chain changes clock tree (for example
``g_ingress[4].u_ingress.u_fifo.storage[4].entry_q[19]`` into
``scan_lockup_0_1``). A lockup latch captures its D pin in shift mode,
so these lines remove the hold check of 26 chain hops, against the
comment that every chain link keeps its hold check. As written, the four
hold false paths are not safe. Their bounds of 600 ps (1,200 ps for the
held access) are tighter than the shift period and keep a setup check on
the same hops, but with clock latency ignored, and they are not proved
either.

To see whether a hop misses now, the timer was run on the final layout in
flat timing (both levels' netlists and parasitics) with a copy of the shift
constraints without the four hold false paths (lines 91, 112, 142 and 150),
and the hold slack at each lockup latch D pin was read. The following table
gives the result.

===============================  ===============  ===============
Lockup latch D pins              Hold at FF (ps)  Hold at SS (ps)
===============================  ===============  ===============
26 under the four exceptions     +19.4            +54.4
7 not under them                 +17.2            +37.6
===============================  ===============  ===============

The worst of the 26 is ``scan_lockup_13_0`` from ``u_regs.result_data_q[12]``.
Every hop meets hold on this layout, so no chain fails now, but nothing
holds a later layout to it. Taking the lockup latches out of
``$register_data`` in the shift constraints would restore the checks. The
constraints were not changed here, because any change runs the layout
again. The four pairs stand open in ``signoff/pending``.

The timer also reports that these bounds name 4,986 gate pins in ``-to``
(the D inputs of AND4, OR4 and similar gates), at which it ends their
paths and cuts every other path. These are the 1,898 of the top's own
netlist and 386 in each partition copy. The proof finds none of the top's
pins on a chain path, and a single run of the same code on the partition's
netlist found none of its 386 there either.

4 Bad inputs
============

``tests/cases/scan_paths`` holds a small block of two chains with two
clocks, a clock gate and two lockup latches, and a parent that places it as
a black box. The good case passes. Each other case changes one netlist or
the constraints and must fail with the line in its ``expect`` file. The
following table gives the cases and the line that each failed with.

======================  ==========================================  ==================================================
Case                    Change                                      Failure
======================  ==========================================  ==================================================
si_reaches_data         an SI pin behind an AND with ``din``        ``storage_q[1]`` takes input din in shift mode
se_not_scan_en          a flop's SE on ``din``                      the flop takes SI with SE on din (func)
scan_in_reaches_d       ``scan_in[0]`` also on a D pin              that D pin is captured on the launch clock
                                                                    (func, line 15)
lockup_reaches_d        a lockup output also on a D pin of its      that D pin is captured on the launch clock
                        clock                                       (func, line 21)
clock_gate_test_low     the clock gate's SE tied low                the gated flop's clock sees ``enable_q``
lockup_after_storage    a lockup latch after a ``storage_q`` flop   the latch's D pin is captured in shift mode
                                                                    (line 22)
gate_pin_on_chain       an AND4 on a chain hop                      its D pin lies on a chain path (line 22)
scan_out_sees_data      ``scan_out[1]`` driven from ``din``         ``scan_out[1]`` sees input din
unscanned_stage         a plain flop ahead of a chain flop          the chain flop takes that register
box_scan_in_data        the parent drives a child scan input from   ``u_tiny/scan_in[1]`` sees input din
                        ``din``
box_test_mode_low       the child's test_mode tied low              ``u_tiny/test_mode`` is not held at 1
unknown_cell            a cell of no library                        not decided: no function in the Liberty files
unread_constraint       a ``-through`` exception                    not decided: -through is not handled
missing_constraints     the parent's shift constraints removed      not decided: constraints not found
unread_netlist          a missing semicolon                         not decided: connections not read
======================  ==========================================  ==================================================

The good case and the 15 others take about a minute together, most of it in
reading the Liberty files.

5 Not proved or not run
=======================

* The four shift-mode pairs of section 3 are not proved.
* The cut of a gate input rests on that gate's own function. Logic that
  reconverges is not analysed, so a cone can fail where a proof exists,
  never the reverse.
* A clock gate's latch may hold its enable low until the first low phase
  of the clock in shift mode. The proof takes the gate as open.
* The functional outputs, which the tester also strobes in shift mode, are
  not judged. Neither are the crossings between clocks in the functional
  mode, which are the crossings check's.
* The partition's gate pins under the top's bounds (section 3) were checked
  by a single run, not by ``make check-scan-paths``, and only in flat
  timing does the timer apply the top's constraints to them.
* The signoff command's exceptions check was not run again.
