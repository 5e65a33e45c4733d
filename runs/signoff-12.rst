.. ----------------------------------------------------------------------------
.. signoff-12.rst  Whole sign-off runs and checks on the layouts of route-6
.. ----------------------------------------------------------------------------

=============================================================
signoff-12: whole sign-off runs and checks on the new layouts
=============================================================

Both levels were signed off again on the layouts of run route-6, one after
the other, with ``--record``, each from a clean checkout: the partition
from commit 193b336 with ``-j 10``, and the top from commit e96fb9f with
``-j 12`` once the partition's run had ended. The partition's DEF (SHA-256
``c8a41f7d...``) is the same at both commits and the same as in run
signoff-11, but its GDS was written again. The machine's 48 GB swap file was
on throughout. The project's checks, the final timing reports, the size
tables (run size-3, ``make size-table CHECK_SIZE_RUN=size-3``), the pictures
and the hand-off folder (run handoff-3) were made on the same build.

1 Verdicts
==========

::

  SIGNOFF PASS fxu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL fxu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  clocks       16 of 17 items passed, 9350 s
        fail pending/port_skew/func/SS/fclk: nothing fails under the pending row fxu:clocks:port_skew/func/SS/fclk: remove the row

The partition is signed off. Its run took 37 min (2,203 s), and its figures
are those of run signoff-11.

The top's clocks check found every port register within the limit at
every corner, and failed only on the row of ``signoff/pending`` that
listed the fclk registers of run signoff-11 as open. The row should have
been removed before the run. It is removed now, and the clocks check run
alone on the same layout with ``--only clocks``, in a folder of its own,
passes (``PASS  clocks  16 of 16 items passed, 3739 s``) with the figures
below. The levels check passed, since
the partition's run had ended first, and power and IR count the
partitions. The top's run took 2 h 58 min (10,661 s), with up to 25 GB in
swap while two of its proofs ran together.

=====================  ===================================  ================
Clock, corner          Worst port register from the mean    Limit
=====================  ===================================  ================
fclk, SS               31.7 ps (``g_ingress[4]`` entry 7)   41.7 ps
fclk, TT               24.4 ps                              41.7 ps
fclk, FF               21.8 ps                              41.7 ps
xclk, SS               24.3 ps                              32.0 ps
aclk, SS               6.8 ps                               500 ps
scan_clk, SS (shift)   57.8 ps                              200 ps
=====================  ===================================  ================

The top's other figures: setup +11.4 ps at SS (``u_port7/phy_tx_data[6]``
to its output) and +13.0 ps between registers (``u_port1/rx_id[60]`` into
the receive queue), hold +1.3 ps at FF (``g_bin[3].u_bin.buffer_data_q[44]``
to the write data of ``g_bin[3].u_bin.u_bank1``) and +20.3 ps at SS, shift
setup +79.4 ps at SS, output hold +51.4 ps at FF in shift mode, IR drop
1.86% on VDD and 1.73% on VSS, 353.8 mW at TT on the workload with the
partitions, lines 100% and branches 99.83% covered, mutants 30 of 30 and
control 18 of 20, no router violation and no DRC violation on 476 of 2,376
windows, utilization 59.8%.

On the inputs of the same SRAM the project's offset table reads +7.1 ps of
hold at FF, so sign-off's extraction reads this path 5.8 ps worse. It
passes, but by little.

2 Final timing and project checks
=================================

The following table gives the flow's final timing reports (``make
timing-top``, one mode and corner a session), in ps. The partition's are
those of run signoff-11.

=========  ======  ======  ==========  =========
Level      Mode    Corner  Setup WNS   Hold WNS
=========  ======  ======  ==========  =========
fxu        func    SS      +11.3       +20.4
fxu        func    FF      +138.2      +5.4
fxu        shift   SS      +73.2       +21.0
fxu        shift   FF      +350.8      +5.4
=========  ======  ======  ==========  =========

The following table gives the project checks (``make -k checks
check-floorplan``).

==================  =========================================================
Check               Result
==================  =========================================================
xcheck              passes: no control or data output unknown after reset,
                    both levels
cells               SLVT 0% at both levels; hold buffers 0.92% in the
                    partition and 6.40% at the top
hold-buffers        581 buffers (48.33 um2) and 18,686 (1,448.33 um2)
clock               top xclk 71.3 ps skew and 624.2 ps insertion, fclk
                    60.3 and 376.4 ps, aclk 12.5 and 221.5 ps; partition
                    as before
offsets             all 32 SRAM offsets within 10 ps of plan at SS
offset-table        32 rows, all pass
flat                functional mode passes (setup +8.7 ps SS, +126.0 ps FF;
                    hold +20.3 ps SS, +5.4 ps FF); shift mode fails hold on
                    the top's own output ports, -9.0 ps at SS and -24.3 ps
                    at FF (open)
scan                4 chains of 7,927 flops and 16 chains of 90,405 flops
                    shift through, and every bad chain of the tests fails
scan-paths          40 exceptions proved, every bad case fails
floorplan           passes at both levels but the two 120.32 um channels at
                    the top (open)
==================  =========================================================

The flat shift-mode miss lies in the reference of the output budgets. They
count from the register nearest the mean clock arrival, which the flat run
picks among the partitions' registers as well. At FF it took
``u_port6/u_collect.count[2][2]`` at 433.5 ps, while the top's timing with
the partitions' views took ``g_bank[4].u_bank.new_entry[5]`` at 403.0 ps.
With the same data arrival at ``ret_id[5]`` (417.2 ps) the port reads
-24.3 ps flat and +6.2 ps against the top's reference.

The project's equivalence of the routed top with the RTL passes in 27 s,
and its known fault is found in 314 s (``make equiv-top
equiv-fault-top``). The early check of the placed top passes. The bench
runs and the latency check were not run again, since the RTL and benches
did not change after run verif-4.

3 Hand-off
==========

Run handoff-3 (``make handoff HANDOFF_RUN=handoff-3``) wrote the 29 files
of both levels from this build and passed its own checks. The integration
notes give its manifest. The flow's extraction reads 7.8% more wire
capacitance than sign-off's at the top (301.30 against 279.53 pF over
159,618 nets) and 12.2% more in the partition.

4 Not run
=========

No CI trial was run on a clean clone: the machine's memory was taken by
the whole runs. CI last passed on commit d5197c5, which differs from this
one in the top's flow scripts, its configuration and documents.
