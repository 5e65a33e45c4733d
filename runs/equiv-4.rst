.. ----------------------------------------------------------------------------
.. equiv-4.rst  Gate copies paired by function, and the top's known fault
.. ----------------------------------------------------------------------------

=======================================================
equiv-4: gate copies paired by function, known faults
=======================================================

The CI run on the landed head a626caf stopped in the equivalence step, after
3,734 s, before any proof:

::

  FAIL copy clock_tap_2 (_078006_, scan_en, clknet_3_0_0__031685_) matches 0 original gates, 1 expected

The merge of the SRAM clock gate copies (run equiv-3) had been proved on the
routed top of run top-route-3. The final layouts of run signoff-3 came from
a flow with a repair after detailed routing and taps set again after global
routing, and the merge had not been run on them. This run finds the cause,
changes how a copy is paired with its gate, and moves the top's known fault.
It used the final layouts of run signoff-3 (the flow of commit a626caf) and
two threads.

1 Cause
=======

The merge paired each copy with the gate whose enable, test enable and
clock came through buffers alone from the same three nets. On the final
netlist two things break that.

- The clock tree now builds some branches from inverter pairs
  (``clkbuf_3_0_0__031685_`` is an INVx11), so a chain of buffers ends at an
  inverter and the copy and its gate stop on different nets of one tree.
- The repair after routing rebuilt the logic ahead of the enable of
  ``g_bank[11].u_bank.u_clock_gate.u_icg``. Its copy ``clock_tap_2`` still
  takes the OR3 output ``_078006_``, while the gate now takes an AND2 and an
  inverter (``remap121558``, ``remap63742``) behind four buffers. The two
  enables are the same function, but no longer the same net.

2 Fix
=====

The test enable and the clock are now traced through buffers and inverters,
and the count of inverters is kept, so an inverter pair passes and a single
inverter does not. The enables are compared as functions. The cells'
functions come from the kit's Liberty files, and both enables are evaluated
over every assignment of the nets at the edge of their cones (ports, and
outputs of registers, gates and macros), all assignments at once, one bit
each. Nets inside both cones are first taken as free inputs of their own,
which keeps the cone small where the two share most of their logic. A pair
whose edge holds more than 22 nets is not decided, and that stops the merge.
Random assignments first set aside the gates that differ, so that only the
candidate is tried in full. The code is in ``scripts/netlist_logic.py``,
used by the merge (``tools/equiv_gate_copies.py``) and by the independent
check of the merged copy (``scripts/check_gate_merge.py``).

The small cases in ``tests/cases/gate_merge`` gain a copy clocked through an
inverter pair with an enable rebuilt as ``(e & d) | (e & !d)``, which must
merge, a copy clocked through one inverter, and the good case run with a
limit of one edge net. Each of the last two must stop the merge, and does:

::

  equiv-cases: wrong_gate fails as it must
  equiv-cases: stray_copy fails as it must
  equiv-cases: inverted_clock fails as it must
  equiv-cases: undecided fails as it must

3 Results
=========

On the final netlist all 32 copies pair with the gate of their own bank or
bin (one copy for each ``g_bank[N]`` gate and two for each ``g_bin[N]``
gate), in 8 to 10 s. The following lines come from ``make equiv-top`` on it (2 threads,
budget 600 s).

::

  PASS 32 clock gate copies merged into their originals
  PASS gate merge: 32 copies removed, 32 pins moved to their originals, nothing else changed
  equiv-top: PASS in 23 s

The same pass held on a restitched layout that was not kept (``equiv-port``
in 6 s, ``equiv-top`` in 22 s).

4 Known faults
==============

On that restitched layout, the top's known fault (its first XOR gate made an
XNOR) gave no answer in 735 s, and so failed. The first XOR gate is whatever
the netlist lists first, and its place in the logic changes with the layout.
The top's fault is now the driver of ``apb_prdata[0]`` made an inverter, and
the partition keeps its XOR fault. On the final netlist the top's fault was
found in 334 s:

::

  diagnosis: suspect: u_regs.prdata_q[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) net at its data
  Verdict: NOT-EQUIVALENT (exit 1)
  equiv-top: PASS, the fault was found in 334 s

The partition's fault was found in 110 s. The budget for the top's fault
stays at 900 s.

5 Not checked
=============

The function compare decides only pairs whose cones meet the limit of 22
edge nets, and all 32 pairs of this netlist did. A later layout whose repair
widens a cone past it will stop the merge, and the limit or the cut must then
be looked at again.
