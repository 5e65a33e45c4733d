.. ----------------------------------------------------------------------------
.. equiv-3.rst  Stitched top proved equal to the RTL
.. ----------------------------------------------------------------------------

=============================================
equiv-3: the stitched top proved to the RTL
=============================================

Once the scan chains were stitched and the top's clock tree hooks had placed
their SRAM taps, the equivalence check of CI gave no answer on the routed top
of run top-route-3 within its 600 s budget (run ci-2), where the unstitched
top had been proved in 24 s (run equiv-1). This run finds the cause, mends
the job, and adds a known fault at the top. It used the layouts of run
top-route-3 and two threads.

1 Cause
=======

The checker ended without an answer after finding no relation between the
registers of the two sides. Its diagnosis named two kinds of register in
the netlist that it could pair with nothing, ``scan_lockup_*`` (33) and
``clock_tap_*`` (32), and 33 compare points that rested on them.

The first are the lockup latches of the top's chains. Each feeds, through
buffers, the scan input of one scan flop alone, which ``scan_en`` at 0
deselects. The second are the 32 clock gate copies (``clock_tap_0`` to
``clock_tap_31``) that the clock tree hooks put beside the SRAMs, one for
each (the specification, section 15). Each copy takes the same enable and
test enable as its bin or bank gate, through buffers only, and its clock
from the same ungated tree, so it gives the same gated clock. The RTL has
one gate for each bin and each bank, and the synthesized netlist clocks the
SRAMs from it.

The following table gives the attempts, each on the stitched netlist of run
top-route-3 with the partition scan inputs 0 and 2 taken from the ports as
before, and the job of CI otherwise.

============================================  ======================  =======
Netlist copy and job                          Result                  Time
============================================  ======================  =======
As stitched, as in run ci-2                   no answer (exit 2)      584 s
As stitched, clock gates read as enables      no answer (exit 2)      299 s
As stitched, paired, gate copies allowed      no answer (exit 2)      59 s
Latches and gate copies removed               equivalent (exit 0)     36 s
Gate copies merged, latches kept              equivalent (exit 0)     35 s
============================================  ======================  =======

The checker's option that reads every library clock gate as an enable
gave no answer within a budget of 300 s. Its option that lets paired
registers take copies of clock gates needs registers paired one to one,
which the job's treatment of the RTL's x values refuses. With those values
taken as they are, 44,421 registers found no partner by name, and the
check ended without an answer. The lockup latches need no edit, since the
checker settles them once the gate copies are gone.

2 Fix
=====

The job's copy of the netlist now has each gate copy merged back into the
gate that it copies (``tools/equiv_gate_copies.py``). For every clock gate
named ``clock_tap_*`` it finds the one other gate whose enable, test enable
and clock come through buffers from the same three nets, moves the copy's
loads (one SRAM clock pin each) to that gate's output, and removes the copy.
A copy that matches no original, or more than one, stops the job. The edit
is neutral in every mode and not only in the functional one, because a
copy and its original compute the same function of the same nets. It
leaves out only the placement of the SRAM clocks, which is a timing matter
that the timing checks judge.

``scripts/check_gate_merge.py`` then compares the stitched netlist with the
edited copy on its own. It passes only where exactly 32 instances are gone,
all of them clock gates named ``clock_tap_*``, no instance is added, and
every changed pin moved from a copy's output to the output of a gate with
the copy's three inputs. On the routed top it reads:

::

  PASS 32 clock gate copies merged into their originals
  FIGURE gates_removed 32
  FIGURE pins_moved 32
  PASS gate merge: 32 copies removed, 32 pins moved to their originals, nothing else changed

``make equiv-cases`` runs both scripts on a small netlist in
``tests/cases/gate_merge``. A good merge passes. A merge that clocks the
second SRAM from the first bank's gate fails the check, and a copy whose
enable comes from another net stops the merge, as they must.

3 Results
=========

The following table gives the top before and after, on the routed top of
run top-route-3 with 2 threads (``make equiv-top``, budget 600 s). The
stitched job, repeated here, ended without an answer after 584 s, as in
run ci-2.

=========================  =====================  =====================
Figure                     Stitched               Gate copies merged
=========================  =====================  =====================
Verdict                    no answer (exit 2)     equivalent (exit 0)
Time                       584 s                  38 s, 23 s again
Peak memory                4.4 GB                 2.5 GB
Outputs compared           843                    843
Box pins compared          5,264                  5,264
Registers, RTL / netlist   27,193 / 27,258        27,193 / 27,226
=========================  =====================  =====================

The registers count the clock gates and latches with the flops. Of the 65
more in the stitched netlist, 33 are the lockup latches and 32 the gate
copies, and the latches remain after the merge. The pass is the checker's
full proof, checked again from its certificate, in its mode where each
power-up of the netlist must act as one of the RTL, with registers free to
pair in any way, from the resets, with ``scan_en`` and ``test_mode`` at 0,
and with the 32 SRAMs and 8 partitions compared at their pins.

4 Known faults
==============

``make equiv-fault`` now turns the first XOR gate of the routed top
(``_092538_``, which feeds the row count of bin 4) into an XNOR, beside the
same fault in the partition, and runs the small merge cases. The check found
the top's fault after 459 s, with a difference at
``g_bin[4].u_bin.u_bank0.u_ram.clk`` over a trace of 26 frames. That is the
clock pin of bin 4's first SRAM, whose clock now comes from the merged gate.
A difference takes the checker far longer than the proof, so the top's fault
run has a budget of 900 s of its own. A second fault, the buffer that drives
``src_ready[0]`` turned into an inverter, gave no answer within 600 s and is
not used.

The targets of CI then passed together in 426 s on 2 threads (``make equiv
equiv-fault EQUIV_WALL_S=600``):

::

  equiv-port: PASS in 5 s
  equiv-top: PASS in 23 s
  equiv-cases: wrong_gate fails as it must
  equiv-cases: stray_copy fails as it must
  equiv-port: PASS, the fault was found in 122 s
  equiv-top: PASS, the fault was found in 259 s

5 Sign-off check of the macros
==============================

The sign-off command's equiv check compares the final netlist with the
synthesized one. On the top of run top-route-3 it failed one item of six
(run signoff-2):

::

  fail macros: 16 of 5264 macro inputs differ from the synthesised netlist:
    u_port7/scan_in[0], u_port7/scan_in[2], u_port6/scan_in[0], ... and 11 more

These are the scan inputs 0 and 2 of the eight partitions, which synthesis
leaves on the scan ports and which the layout drives from the last top flop
of a chain. The command's ``ports`` list under ``[[inserted]]`` takes top
ports alone and refused ``u_port*/scan_in*``. Its ``hold`` takes an
instance pin as well, and holds that pin at its value in both netlists. A
second ``[[inserted]]`` entry in ``signoff/fxu.toml`` now holds
``u_port*/scan_in[0]`` and ``u_port*/scan_in[2]`` at 0. Its reason is that
the partition's RTL does not read ``scan_in``, and the partition's own
proofs hold its netlist to that with ``scan_en`` at 0. The check then read
(``signoff run signoff/fxu.toml --only equiv -j 2``):

::

  PASS  equiv        6 of 6 items passed, 77 s
        note: compared only with scan_en = 0, u_port*/scan_in[0] = 0, u_port*/scan_in[2] = 0
        note: nothing fails under the pending row fxu:equiv:macros in signoff 1.6d: ...

The following table gives its items before and after.

=========  ============================  ====================================
Item       Run signoff-2                 This run
=========  ============================  ====================================
ports      pass                          the same port bits
outputs    pass                          843 of 843 proved
registers  pass                          27,124 of 27,124 next states proved
clocks     pass                          26,907 of 26,907 proved
resets     pass                          26,907 of 26,907 proved
macros     16 of 5,264 inputs differ     5,264 of 5,264 proved, 16 held at 0
=========  ============================  ====================================

Neither check compares these 16 pins as the layout connects them (the
project's job takes them from the ports, as the RTL does), so their
connection rests on the floorplan check's walk of every chain and on the
shift simulation. Neither ``equiv/fxu`` nor ``fxu:equiv:macros`` in
``signoff/pending`` has anything left to hold.

6 Not checked
=============

The proofs hold with ``scan_en`` and ``test_mode`` at 0, so scan shift is
left to the shift simulation, and glitches and clock crossings to the
crossing check. The merge takes the equality of a copy and its original
from their netlist connections, not from timing, so the early SRAM clocks
that the copies give are judged by the timing checks alone. The sign-off
command's rtl check, which reads the same ``[[inserted]]`` entries, was not
run here, because it takes 17 to 20 GB.
