.. ----------------------------------------------------------------------------
.. port-place-1.rst  Clock multiplexer that passed both clocks
.. ----------------------------------------------------------------------------

=================================================
port-place-1: the PHY clock multiplexer
=================================================

The first placement of the partition (BATCH 16, die 142.02 x 81.54 um)
missed the clock by 566 ps, on 2,404 endpoints, all of them registers of
the pclk domain:

::

  Startpoint: u_link_tx.u_send_fifo.u_write_pointer_sync.stage2_q[4] (clocked by pclk)
  Endpoint:   u_link_tx.credits[2] (clocked by xclk)
     640.00  clock xclk (rise edge)
   -1152.00  data arrival time
    -561.17  slack (VIOLATED)

The pclk registers were clocked by xclk as well. The behavioural clock
multiplexer (``test_mode ? clk_test : clk_func``) had been mapped to an
OA222 cell with a consensus term, ``(xclk | pclk)``, which no case
analysis on ``test_mode`` can block. Every pclk register then saw xclk too,
and each pclk path was also timed as a crossing between two clocks whose
periods differ by 64 fs.

The multiplexer was rewritten with kit cells (an inverter and an AO22), on
which the case analysis holds. Run port-place-2 shows the result.

==========================  ==========  ========
Figure                      Before      After
==========================  ==========  ========
WNS (ps)                    -566        +40.0
TNS (ns)                    -1,012      0
Endpoints failing           2,404       0
==========================  ==========  ========

The run after the change is at BATCH 8 and has placement repair, so the
two columns differ in more than the multiplexer. The xclk and pclk paths
of the first run, read apart from the crossings, missed by at most 70 ps.
