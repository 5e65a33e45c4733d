.. ----------------------------------------------------------------------------
.. scan-1.rst  Scan chains stitched at both levels
.. ----------------------------------------------------------------------------

==========================================
scan-1: scan chains stitched, both levels
==========================================

The scan flops had been swapped in after the floorplan, with each scan input
fed from the flop's own output and the scan outputs tied low. A placement
hook (``flow/scripts/scan_stitch.tcl``, run after global placement) now
stitches four chains in the partition and sixteen at the top. It finds every
scan flop by its cell and its clock root by walking back from the clock pin
to a port or a clock multiplexer. Chains start and end on the xclk root and
change root only through a DLLx1 lockup latch on the launching flop's clock.
No run of one root ends on a synchronizer's first stage.

Three faults were found on the way and mended:

- Partition chains first ended on pclk flops, whose path to ``scan_out`` is
  timed on xclk in the functional mode, and read -645.8 ps after the clock
  tree. Every chain now ends on xclk, with its pclk flops in the middle.
- At the top the west-most parts held only fclk flops. Each top chain now
  takes four xclk flops by the scan pins, then its share of the fclk and aclk
  flops, then its part of the other xclk flops toward its partition.
- The later placement steps read the floorplan's constraints, written before
  the lockup latches existed, so their exceptions were missing and lockup
  paths read -502 ps at placement. The hook reads the constraints again and
  writes them over that copy.

Once stitched, each scan output carries the last flop of a partition chain,
which reads -495 ps at placement against the 320 ps budget, from
``u_port6`` to ``scan_out[13]`` over about 600 um. The chip uses the scan
ports in shift mode alone, so both get two cycles in the functional mode.

The shift-mode hold misses of run ci-1 came from the input constraints and
not from the flow's repair. scan_clk reaches the fclk root at the west end
through a chain of wire buffers, so the ingress registers were clocked about
450 ps after the mean arrival that the input delays count from:

::

   0.6806  g_egress[6]...entry_q[3]/CLK        (reference register)
   0.7781  g_ingress[3]...entry_q[24]/D        data arrival time
   1.1362                                      data required time
  -0.3581  slack (VIOLATED)                    src_id[162], shift, SS

The tester drives every input half a shift period after the clock, so the
minimum input delay is now 2,000 ps. The functional crossings between the
xclk and fclk trees then remained, as short one-clock paths into D pins.
scan_en holds every flop on SI in shift mode, so those crossings keep their
functional bounds on D pins alone.

The following table gives the chains as stitched.

============  ======  =================  =============  ==============
Level         Chains  Flops a chain      Lockup         Flops in all
                                         latches
============  ======  =================  =============  ==============
fxu_port      4       1,982              6              7,928
fxu, own      16      1,655 to 1,657     33             26,506
fxu, whole    16      5,619 to 5,621     81             89,930
============  ======  =================  =============  ==============

The following table compares the layouts before and after, at SS. The
partition and top of run ci-1 are those of commit 757cd2a.

==============================  ===============  ===============
Figure                          Before (ci-1)    After (scan-1)
==============================  ===============  ===============
Partition WNS after routing     +3.4 ps          +0.14 ps
Partition router markers        0                0
Partition shift simulation      not run          4 of 4 chains
Top WNS at placement            -70.8 ps         -89.7 ps
Top WNS after routing (flow)    -45.6 ps         -115.0 ps
Top router markers              0                0
Top shift simulation            not run          16 of 16 chains
Top shift hold, SS              -358 ps, 3,700   -28.4 ps, 8
Top shift hold, FF              -142 ps          -25.3 ps, 49
Top setup, SS (sign-off)        -54.9 ps         -100.9 ps
Top hold at FF, func            met              -4.1 ps, 1
==============================  ===============  ===============

The eight shift-mode misses left at SS, and 49 at FF, are all scan links
between fclk and aclk flops at the west end:

::

  g_ingress[4]...storage[1].entry_q[17]/QN to storage[0].entry_q[17]/SI
  -0.028403 ns, hold/shift/SS, 8 of 57,798 endpoints

The tree builder cloned the fclk clock multiplexer, and in shift mode each
clone takes scan_clk on its own buffers, so these links see more skew than
in the functional mode, where the flow repairs them. They need hold repair
in shift mode, or one multiplexer for each root. One scan link also misses
hold by 4.1 ps at FF in the functional mode after routing.

The top's worst functional path after routing runs from ``u_port3`` to the
first status register ``g_status[3].u_status_pipe.stage_q[0][5]``, which the
global placement, ahead of the stitching, put 190 um south of where it lay
in run ci-1. The top was synthesized again for this run (87,390 cells
against 86,020), and the miss is not traced to scan.

The shift simulation (``make check-scan``) fills every chain, shifts a burst
through it and finds the lag at which the burst returns. Every chain of both
levels returned after exactly its stitched length. The cases under
``tests/scan``, a partition chain cut before its last flop and a count one
too high, both fail as they must.

The partition's structure, crossings, constrained and sdc checks pass on the
routed partition, apart from the two pending rows that nothing fails under
any longer. Its slack check passes setup (+0.9 ps) and misses hold by 2.9 ps
at FF on two endpoints, from ``scan_in[3]`` to the first flop of chain 3. At the top the structure check passes for scan, and the crossings check
finds no crossing in the chains. The top's slack check was run on the routed
layout with the constraints of this commit, whose functional constraints
differ from those the layout was built with only by the two cycles on the
scan inputs. The top's constrained, exceptions and sdc checks passed on the placed
layout (the early check, 642 s), and were not run on the routed top.

The early check asks for a proof of the exceptions inside one clock. The
scan ports' two cycles rest on the chip's obligation to use them in shift
mode alone. The shift-mode bounds on the crossings' D pins rest on scan_en
holding every flop on its scan input, which the shift simulation shows:
every one of the 89,930 flops passed the burst on, so every one took SI.
