.. ----------------------------------------------------------------------------
.. port-synth-1.rst  First synthesis of the partition
.. ----------------------------------------------------------------------------

==============================================
port-synth-1: first synthesis and batch size
==============================================

The partition ``fxu_port`` was synthesized at full size from its first RTL,
at the slow corner with RVT and LVT cells, registers kept by name, and the
constraints of the functional mode. The batch size was then set from the
cell counts, as the specification's sizing rule asks.

The following table gives the counts for three batch sizes.

=====  ======  =========  ==========
BATCH  Cells   Registers  Area (um2)
=====  ======  =========  ==========
16     41,481  11,420     6,227
12     35,630  9,865      5,348
8      29,136  7,806      4,344
=====  ======  =========  ==========

Placement adds about 1,000 taps and some thousand repair and port buffers,
so a batch size of 8 comes nearest 33,000 placed instances, and it was
chosen. The partition then placed at 31,850 instances (run port-place-2).

The outline follows from the placed area at the 62% starting utilization.
Scan flops add 0.073 um2 to each register, and the placed cell and tap area
was 5,146 um2, which gives a core of 8,300 um2. The partition keeps the
planned width of 142.02 um, so that four of them and three channels fit the
top's width, and takes 215 rows (58.05 um) of core height. Die and core are
142.02 x 59.13 um and 140.94 x 58.05 um.

Not checked: equivalence of the netlist with the RTL.
