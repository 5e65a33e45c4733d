.. ----------------------------------------------------------------------------
.. signoff-11.rst  Whole sign-off runs and checks on the layouts of route-5
.. ----------------------------------------------------------------------------

===============================================================
signoff-11: whole sign-off runs and checks on the new layouts
===============================================================

Both levels were signed off again on the layouts of run route-5, which
carry the mended RTL of run verif-4. Each level ran whole with ``--record``
from a clean checkout of its own commit: the partition from commit c1dfac2
with ``-j 4``, and the top from commit 20c5075 with ``-j 8``, beside it. The
partition's DEF (SHA-256 ``c8a41f7d...``) is the same at both commits, and
the top's (``6bfb8b52...``) is that of commit 20c5075. The machine's 48 GB
swap file was on throughout. The project's checks, the final timing
reports, the size tables (run size-2, ``make size-table
CHECK_SIZE_RUN=size-2``), the pictures and the hand-off folder (run
handoff-2) were made on the same build.

1 Runs that did not count
=========================

Three earlier whole runs of this session stopped or failed and were
repeated:

* The partition's first run, from commit 131444b, failed its structure check
  on ``cfg_enable``, an input that the partition no longer reads. The
  configuration now lists it under ``[[allow]]`` with its reason, and the
  run was stopped.
* The partition's second run passed every check but mutants, whose bench
  did not build: the bench passed a ``BATCH`` parameter to the partition,
  which the mutant check reads with its parameters resolved
  (``PINNOTFOUND``). The project's runs now set the batch size by a define.
* The top's first run, on the fifth build of run route-5, failed its
  equivalence check on 48 registers that a clock move of the port ECO had
  taken off their clock gate, and was stopped (run route-5).

2 Verdicts
==========

::

  SIGNOFF PASS fxu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL fxu (not signed off): 27 passed; failed: clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition is signed off. The top is not, for two reasons.

* clocks: at SS, 10 of the 3,562 port registers of fclk lie up to 46.4 ps
  from the mean clock arrival, against 5% of the period (41.7 ps). They
  are entries of the source FIFO of stream 4, each behind its own clock
  gate, which the port ECO could not bring in without breaking a gate's
  enable (run route-5). TT (34.5 ps) and FF (27.8 ps) pass. The item is
  open in ``signoff/pending``.
* levels: the top's run was started 14 minutes after the partition's, and
  judged the partition before that run had ended. The check passes when it
  runs again on the same layouts after the partition's run (``signoff run
  signoff/fxu.toml --only levels``, PASS in 20 s). For the same reason the
  top's power check, which ran at 3,522 s, read no power of the partitions'
  own runs: it gives 181.2 mW, where run signoff-10 gave 354.5 mW with
  them, and its IR drop (1.03% on VDD, 1.17% on VSS) leaves out their
  current. The sign-off command asks that a block run whole before the
  top, which these runs did not keep.

The partition's run took 1 h 49 min (6,542 s). Its figures: setup +4.7 ps
at SS (``tx_id[24]``), hold +9.7 ps at FF, port registers within 3.3 ps of
the xclk mean and 4.8 ps of the pclk mean at SS, IR drop 0.23%, 21.58 mW at
TT on the workload, lines 100% and branches 99.66% covered, mutants 29 of
30 and control 20 of 20 (survivor 31, as before), die area 8,397.6 um2
against 8,400.

The top's run took 2 h 8 min (7,708 s) at ``-j 8``. Its figures: setup
+11.5 ps at SS (``u_port1/rx_id[38]`` into the receive queue's head
register), hold +3.8 ps at FF (a scan hop from ``g_ingress[4]`` into
``g_egress[2]``), shift setup +87.3 ps at SS, clock skew 123 ps, lines 100%
and branches 99.83% covered, mutants 30 of 30 and control 18 of 20
(survivors 91 and 98), no router and no DRC violation on 476 of 2,376
windows, die area 231,343.9 um2, the equivalence of the routed netlist
with the synthesized one on all 27,235 registers.

3 Final timing and project checks
=================================

The following table gives the flow's final timing reports (``make
timing-port timing-top``, one mode and corner a session), in ps.

=========  ======  ======  ==========  =========
Level      Mode    Corner  Setup WNS   Hold WNS
=========  ======  ======  ==========  =========
fxu        func    SS      +7.9        +18.7
fxu        func    FF      +133.7      +5.0
fxu        shift   SS      +77.2       +23.3
fxu        shift   FF      +342.1      +7.3
fxu_port   func    SS      +4.2        +28.8
fxu_port   func    FF      +87.6       +10.0
fxu_port   shift   SS      +493.1      +28.8
fxu_port   shift   FF      +545.5      +10.0
=========  ======  ======  ==========  =========

The following table gives the project checks (``make -k checks
check-floorplan``).

==================  =========================================================
Check               Result
==================  =========================================================
xcheck              passes: no control or data output unknown after reset,
                    both levels
cells               SLVT 0% at both levels; hold buffers 0.92% in the
                    partition and 7.24% at the top, which fails (open)
hold-buffers        581 buffers (48.33 um2) and 20,224 (1,648.98 um2); the
                    top's table fails on the same 7%
clock               partition xclk 17.0 ps skew and 220.3 ps insertion, pclk
                    16.9 and 266.9 ps; top xclk 69.8 and 622.7 ps, fclk
                    81.1 and 397.3 ps, aclk 14.2 and 216.7 ps
offsets             all 32 SRAM offsets within 10 ps of plan at SS
offset-table        32 rows, all pass
flat                functional mode passes (setup +4.8 ps SS, +123.3 ps FF;
                    hold +18.7 ps SS, +5.0 ps FF); shift mode fails hold on
                    the top's own output ports, -12.8 ps at SS and -18.8 ps
                    at FF (open)
scan                4 chains of 7,927 flops and 16 chains of 90,405 flops
                    shift through, and every bad chain of the tests fails
scan-paths          40 exceptions proved, every bad case fails
floorplan           passes at both levels but the two 120.32 um channels at
                    the top (open)
==================  =========================================================

The project's equivalence of both routed netlists with the RTL passes, and
its known faults are found (``make equiv-port equiv-fault-port equiv-cases
equiv-top equiv-fault-top``). The project's bench runs (``make sim``, 32
runs) and the receive latency check with its bad case pass, the latency
with its listed miss. The early checks of both placed layouts pass.

4 Not run
=========

No CI trial was run on a clean clone this session: the machine's memory
was taken by the two whole runs. The parts of ``make ci`` were run one by
one on this build instead, as above, and the whole runs cover its function
checks on the same sources.
