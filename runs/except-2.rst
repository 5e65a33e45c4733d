.. ----------------------------------------------------------------------------
.. except-2.rst  Shift crossings bounded on flip-flop D pins
.. ----------------------------------------------------------------------------

==============================================
except-2: shift crossings on flip-flop D pins
==============================================

Run except-1 left four pairs of the shift constraints unproved. Their
``-to $register_data`` took every pin named D at the top, which included
the D pins of 26 of the 33 lockup latches and 1,898 D inputs of gates. The
hold false paths therefore removed the hold check of 26 chain hops, and the
bounds ended every path through those gates.

``$register_data`` is now the D pins of edge-triggered registers alone:

.. code-block:: tcl

   set register_data [get_pins -of_objects [all_registers -edge_triggered] -filter {lib_pin_name == D}]

Both timers that read the constraints return the 26,875 D pins of the top's
scan flops for it (the router's timer on the final database and the
sign-off timer on the final DEF). The proof script reads this form, and
fails on any other pin query with ``-of_objects``.

Result on the final netlists of both levels (same layouts as except-1),
``make -f tools/checks.mk check-scan-paths-design``, 35 s:

.. code-block:: text

   PROVED fxu shift fxu.shift.sdc:113 set_max_delay 600 -ignore_clock_latency: 26875 endpoint pins, none captured inside one clock: 26875 held (held: SE = 1 selects SI)
   PROVED fxu shift fxu.shift.sdc:114 set_false_path -hold: 26875 endpoint pins, none captured inside one clock: 26875 held (held: SE = 1 selects SI)
   FIGURE scan_paths_proved 38
   PASS scan paths: 38 exceptions proved, the rest crossings or asynchronous inputs

All 38 exception lines inside one clock are proved. The shift constraints
are read by the shift ECO stage of the top, so the layout is rebuilt from
that stage on. Sign-off's own exceptions and slack checks on the new
constraints are recorded with the next top run.
