.. ----------------------------------------------------------------------------
.. signoff-13.rst  The top's whole sign-off run with the current pending file
.. ----------------------------------------------------------------------------

======================================================
signoff-13: the top's whole sign-off run, SIGNOFF PASS
======================================================

The top passed the sign-off command again in one whole run, with
``--record``, on the
layout of run route-6, from a checkout of commit 27ec626 with no local
change that read the build of run route-6, and whose
``signoff/pending`` no longer holds the fclk port-register row that failed
the clocks check of run signoff-12. The run used ``-j 10``. The partition's
run of signoff-12 (commit 193b336, SIGNOFF PASS) stood beside it and was not
repeated: the partition's GDS that the top's run read has the SHA-256
``41df05d3...`` of that run. The top's inputs were the DEF ``f6e9a38f...``
and the GDS ``1692cc1d...``, the same files as in run signoff-12. The
machine's 48 GB swap file was on throughout.

1 Verdict
=========

::

  SIGNOFF PASS fxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  clocks       16 of 16 items passed, 9624 s
  PASS  levels       1 of 1 items passed, 0 s

The run took 3 h 1 min (10,850 s). Its process tree reached 46.3 GiB
resident and 25.5 GiB in swap at its peak, 750 s after the start, while the
mutant and equivalence proofs ran together.

Every figure that the run wrote to ``runs/signoff.csv`` equals that of run
signoff-12, so the file did not change: setup +11.4 ps at SS, hold +1.3 ps
at FF, 353.8 mW at TT with the partitions, 119,782 timed endpoints. The
clocks check gives these port registers from their clock's mean arrival:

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

The partition's run and the project's own checks and final timing are
those of run signoff-12; nothing that they read changed.

The design is not signed off by this run: three of the project's own
checks stay open in ``signoff/pending`` (the receive latency bound, flat
shift-mode hold on the top's outputs and two wide channels).

2 CI trial ci-8
===============

The CI entry point ran on a fresh clone of commit 27ec626, with an empty
home folder and a build folder of its own, while the top's sign-off run
was in its last hour. It passed (exit 0) in 80.6 minutes (4,836 s). The
function checks of both levels ran from start to end (4,834 s), with the
simulations and the layouts of both levels beside them. The DEFs that it built from committed files have the
same SHA-256 as the layouts signed off (top ``f6e9a38f...``, partition
``c8a41f7d...``). Its build folder took 15 GB of disk.

The CI run on commit 27ec626 had failed at the top's hold ECO stage with
no space left on the device: old sign-off folders and builds outside the
repository had filled the disk. They were deleted before this trial.
