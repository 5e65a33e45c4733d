.. ----------------------------------------------------------------------------
.. top-place-4.rst  xclk paths of the placed top closed
.. ----------------------------------------------------------------------------

=========================================
top-place-4: xclk paths of the placed top
=========================================

Once the fabric paths met (run top-place-3), the worst xclk paths of the
placed top moved from one unit to another from run to run, between -50 and
-96 ps. Each class was read from the project's own timing of 3_place at SS
with placement parasitics, 5% OCV and 20 ps of setup uncertainty, and fixed
where its cause lay. Two kinds were found: logic that a register a cycle
earlier could shorten, and spine registers that the placer had left at one
end of a long hop.

The following table lists the classes, their cause and the fix.

========================================  ========  =======================================  ==========================================
Endpoint class                            Slack     Cause                                    Fix
========================================  ========  =======================================  ==========================================
``g_bin[1]`` commit pointer, SRAM enable  -60 ps    16-bit age compare ahead of the row      Timeout test made a cycle ahead and
                                                    decision                                 registered, next age held ready
``u_local_queue.room_q``, ``empty_q``     -96 ps    Arbiter ready from mid-spine ran into    Room and empty judged before this
                                                    the count                                cycle's reads
``g_egress[4]`` stall                     -44 ps    Gray decode of the read count, then      Read count registered in xclk, then
                                                    160 um to the stall register             undone (below), +65 ps without it
``u_idle_monitor.all_idle``               -10 ps    48-input AND across the die              AND of groups of eight at the second
                                                                                             register
``g_bin[7].u_bin.in_id_q``                -51 ps    Mid-spine register left at the west      Far columns' mid-spine registers placed
                                                    end, 400 um to the bin                   FIRM in the centre channel
``g_config[2]`` lane stage                -52 ps    Same, 380 um from the registers          Same
``u_visit_arb`` queue transfer register   -53 ps    Transfer register drawn 200 um toward    None needed after the spine registers
                                                    its bank                                 moved (+29 ps)
========================================  ========  =======================================  ==========================================

The mid-spine registers (spine and room stages of the far bins, return and
stall stages of the far return streams, and the far configuration lane) are
placed halfway between the west area and the SRAM group of columns 2 and 3,
180 registers to a column, and kept FIRM. A region at the same place was
tried first and lost 650 ps. The repair put the buffers on a register's
output into the register's group, and the detailed placer then moved one of
them 347 um into the region:

::

  g_egress[7].g_far.u_return_stage.valid_q[1]   x 350.1   spine_3
  rebuffer7028                                  x  72.6
  rebuffer7021                                  x 350.1   spine_3   (moved 347 um)
  g_egress[7].u_egress.stall[1]                 x  46.8
     -650.1  slack (VIOLATED)

The following table gives the top at placement after each step, with the
changes of the earlier rows kept. Register-level RTL changes are in commits
1cda11c, a35bf9b, 5d3561a, ad2508a and 0a27b10, the floorplan in a55e18c and
cd3568a.

=====================================================  =========  =========  =========
Step                                                   WNS (ps)   TNS (ns)   Failing
=====================================================  =========  =========  =========
Run top-place-2                                        -70.8      -0.62      25
Fabric gates in the west region, skid register         -60.1      -1.31      78
Bin timeout ahead, first form                          -92.3      -0.60      52
Band of 25.92 um, next age held ready                  -95.9      -0.68      25
Local queue room and empty, egress read count          -53.1      -0.065     3
Idle monitor in groups                                 -52.9      -0.29      19
Mid-spine regions                                      -650.1     -3.47      12
Mid-spine registers placed FIRM                        +29.4      0          0
Egress read count register undone                      +31.6      0          0
=====================================================  =========  =========  =========

The registered read count of the return egress let a stall fall a cycle
late. The testbench still passed, but the sign-off bench run read the
workload at 7.169 IDs binned and 7.718 visited per cycle, against 8.000 and
8.000 before. A build with only that register undone read 8.000 and 8.000
again, while the conservative room of the local queue made no difference.
The register was taken out (commit 0a27b10), and with the mid-spine
registers in place the exact stall sum meets the clock at +65 ps.

The last row is the flow's own placement report (3_place_timing.rpt) and the
project's timing of the same layout. The worst path left is an event counter
of the registers (``u_regs.ids_invalid_q``) at +31.6 ps, and the fclk group
holds +94.8 ps. Ideal-clock hold reads -11.0 ps before the clock tree. The
top synthesized to 87,170 cells (26,875 registers), against 86,020 (26,506)
before, and placed to 150,180 cells with 27,600 taps, against 147,227.

The following table gives the checks made on the RTL and layout of commit
0a27b10.

=============================================  ========  ==================================================
Check                                          Verdict   Figures
=============================================  ========  ==================================================
Testbench, 12 runs (make sim)                  pass      workload 8.000 binned, 8.000 visited per cycle
Sign-off command, design and bench, -j 4       pass      26 of 26 bench items, random banks 6.365, random
                                                         owners 6.636 (6.285 and 6.778 in run ci-1)
Four-state reset check                         pass      no control output unknown
Early check on the placed DEF                  pass      placement, exceptions, constrained, sdc
Floorplan check on the placed DEF              pass      17 passed, the listed channel gaps open
=============================================  ========  ==================================================

The random-owner rate fell by 2%. It was not traced to one change; the
local queue's room, which now ignores this cycle's reads, is the likeliest.

The placement's setup repair runs before detailed placement, and the
legalizer moved the worst slack by up to 80 ps from the repair's figure in
these runs, so the margin of 30 ps can still be used up by a later change.
The clock tree, routing and the sign-off slack check were not run on this
layout.
