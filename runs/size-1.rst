.. ----------------------------------------------------------------------------
.. size-1.rst  Size of both levels by unit and by kind
.. ----------------------------------------------------------------------------

=====================================================================
size-1: size of both levels by unit and by kind
=====================================================================

The plan sized the unit at about 300,000 placed instances, 33,000 in each
partition and 38,000 at the top. The top has come out about four times its
plan, and until this run the specification gave only totals for it. This
run traces the difference unit by unit.

``make size-table CHECK_SIZE_RUN=size-1`` (``scripts/size_table.py``) reads
the synthesized netlist of each level with the slow Liberty views, and the
final DEF of each level (run top-eco-4, whose partition is that of run
signoff-8) with the kit's LEF. It gives each synthesized cell to a unit by
its hierarchical name, or to the units that it feeds, and each layout
instance to a kind by the name that the flow's steps give it. It fails when
a synthesized cell has no unit or a layout instance no kind.

1 Results
=========

The check passed at both levels:

::

  FIGURE synth_cells_fxu_port 29383
  FIGURE synth_flops_fxu_port 7928
  FIGURE placed_instances_fxu_port 32729
  FIGURE placed_cells_fxu_port 31757
  PASS size fxu_port: every synthesized cell has a unit and every layout instance a kind
  FIGURE synth_cells_fxu 86885
  FIGURE synth_area_fxu_um2 14059.4
  FIGURE synth_flops_fxu 26875
  FIGURE placed_instances_fxu 179605
  FIGURE placed_cells_fxu 151898
  PASS size fxu: every synthesized cell has a unit and every layout instance a kind

The partition lies within its plan, at 31,757 placed cells against 33,000.
The top holds 2.1 times the first estimate of its units and 4.0 times its
planned placed instances. The estimate was made per unit before synthesis.
The top holds its queues and FIFOs in flops, 26,875 in all, at 3.2 cells a
flop with their enables, clock gates and read selects. The visited arbiter alone holds 22,685 cells against
6,000, most of them in its eight receive queues (3,002 flops of group
storage) and in the selects of its 16 bank queues over 34 candidates
(10,161 cells). Repair and hold buffers then add 59,785 cells at the top,
69% of its synthesized count, against 6% in the partition.

In the partition, collection and sorting take half their estimate at a
BATCH of 8, and the link units twice theirs, because their FIFOs (64 and
32 words of 33 bits) are held in flops.

The following table compares the counts of the specification before this
run with those of this run.

==========================  =============================  =============================
Count                       Before                         size-1
==========================  =============================  =============================
Top, synthesized            87,443 (top-route-3)           86,885, final netlist
All levels, synthesized     322,507 (top-route-3)          321,949
Top, placed                 150,167 with taps, after       151,898 cells and 27,667 taps
                            placement (top-route-3)        and end caps, final layout
All levels, placed          404,895 with taps, after       405,954 cells and 35,443 taps
                            placement (top-route-3)        and end caps, final layout
Top by unit                 not measured                   14 units, 6,208 shared gates
==========================  =============================  =============================

The specification's sizing section now gives these tables and the
corrected plan of the top, its measured size of about 87,000 synthesized
and 152,000 placed cells.

2 Bad input
===========

After the run the check was given a partition netlist in which one decoder
register was renamed into a hierarchy that no unit claims, and it failed:

::

  FAIL instance u_spare.rx_id[1]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) is in no unit

3 Not run
=========

A gate that feeds several units is shared equally between them, so the
counts of the units are an attribution and not a measurement. No new
synthesis was run, and the counts at BATCH 12 and 16 are those of run
port-synth-1. The final layout is counted by kind and not by unit.
