.. ----------------------------------------------------------------------------
.. top-place-2.rst  West-end region for the fabric and APB clocks
.. ----------------------------------------------------------------------------

====================================================
top-place-2: region for the fabric and APB clocks
====================================================

After the RTL's area pass the top synthesized to about 86,000 cells, and its
placement missed the clock by 98 ps. Most xclk paths then met; the worst
were the fclk read sides of the return FIFOs:

::

  Startpoint: ret_ready[3] (input port clocked by fclk)
  Endpoint:   g_egress[3].u_egress.g_bank[1].u_fifo.read_gray[0]
     375.00  input external delay
     888.39  data arrival time     (12 buffers of wire on the way)
     -98.43  slack (VIOLATED)

The placer had drawn the return FIFOs of the east streams toward their
banks, up to 300 um from their pins on the west edge, where the fabric
budget leaves 458 ps. Every register clocked by fclk or aclk, found by the
clock at its pin, was therefore kept in a region over the west area. The
xclk sides of the FIFOs stay free, since the crossings carry no
single-cycle path. Three forms of the region were tried.

=============================================  =========  ========  =================
Region                                         WNS (ps)   TNS (ns)  Global route
=============================================  =========  ========  =================
None                                           -98        -7.0      not run
fclk and aclk registers, to the partitions     -58        -0.41     152% on 2% of die
Same, reaching to the first SRAM group         -320       -75.9     481% on 5% of die
All FIFO and register cells, to partitions     -274       -1.6      not run
=============================================  =========  ========  =================

The wider region spread the registers away from their pins. Keeping whole
FIFOs at the west end moved the worst path to the return FIFO's stall
signal into the visited arbiter, a single cycle over 300 um. The second
form was kept. Its global-route hot spot lay at the corner of the south
SRAM row by the west area, and a capacity reserve of 15% in place of the
stock 25% cleared it (run top-route-1). With the RTL of that run, placement
gave -70.8 ps and TNS -0.62 ns.

The fclk registers pack against the east edge of the region, toward the
FIFO storage, as the picture ``fxu_place.png`` shows. Keeping the storage
at the west end too would need a pipelined stall in the RTL.
