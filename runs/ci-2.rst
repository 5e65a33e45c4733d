.. ----------------------------------------------------------------------------
.. ci-2.rst  CI run on a clean checkout after the full pass
.. ----------------------------------------------------------------------------

========================================
ci-2: CI on a clean checkout, full pass
========================================

``.ci/run`` was run on a clean clone of the commit that holds the frozen
RTL, the scan chains, the top's clock tree and the moved scan outputs, with
an empty home folder and ``THREADS=4``, while the sign-off runs of the same
layouts used the rest of the machine. Its layouts of both levels were
byte for byte those of run top-route-3 (the same ``6_final.def``), since
synthesis and layout now run on four threads whatever ``THREADS`` is.

The following table gives each step with its verdict.

======================================  ==========  ========================================
Step                                    Verdict     Remarks
======================================  ==========  ========================================
fxu_port lock, design, bench,           PASS        bench 16 of 16; lines 100%, branches
coverage, mutants                                   99.65%; mutants 29 of 30 and 18 of 20
fxu lock, design, bench, coverage,      OPEN        bench 26 of 26; lines 100% (1,520),
mutants                                             branches 99.83% (588 of 589); mutants
                                                    open on their 'tool:' row
Flow, both levels to GDS                PASS        no router marker at either level
Early checks on both placed layouts     PASS        placement, constrained, sdc, exceptions
Floorplan and scan check                PASS        top: 17 pass, SRAM channels open as
                                                    listed, 16 chains of 1,678 to 1,680
                                                    top flops
fxu_port macros, grid, routing,         OPEN        hold -2.9 ps at FF on two scan-input
constrained, sdc, slack                             endpoints, as listed
fxu macros, grid, routing, slack        FAIL        two rows of signoff/pending had nothing
                                                    left to hold (shift-mode hold and FF
                                                    hold now pass); setup -47.3 ps and
                                                    output budget -44.1 ps as listed after
======================================  ==========  ========================================

The two stale rows were removed from signoff/pending, and the steps that
the failure had cut short (the top's slack check and the equivalence
checks with their known fault) were run again in the same clone with the
new list, as the lines below give. The run took 56 minutes up to the
failing step.

::

  signoff run signoff/fxu.toml --only slack -j 3        OPEN, 36 of 38 items
  equiv-port: PASS in 8 s
  equiv-port: PASS, the fault was found in 134 s
  equiv-top: OPEN, no answer in 584 s, listed in signoff/pending

The top's equivalence job first found the stitched netlist different at the
partitions' scan inputs 0 and 2, which take the last top flop of a chain in
the netlist and a scan input port in the RTL. With scan_en held at 0 no
register takes them, so the job's netlist copy now takes them from the
ports as the RTL does. The checker then gave no answer within its budget,
since it finds no partner for the 33 lockup latches and the 32 copies of
clock gates that hang the SRAMs on the tree. The unstitched top had been
proved in 24 s (run equiv-1), and the row ``equiv/fxu`` lists the miss.
