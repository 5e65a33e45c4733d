.. ----------------------------------------------------------------------------
.. handoff-1.rst  First hand-off folder of both levels
.. ----------------------------------------------------------------------------

=====================================================================
handoff-1: first hand-off folder of both levels
=====================================================================

Chip integration takes the top ``fxu`` with its eight placed copies of
``fxu_port``, and the partition, each with its sign-off configuration.
Until this run the views lay in the build folders of the two levels, and no
target gathered them or recorded what was handed over. ``make handoff``
now writes one folder with the GDS, LEF, netlist, a Liberty view and a SPEF
file for each corner of both levels, the constraints of both modes, the
sign-off configurations and ``signoff/pending``, and a manifest of every
file with its size, SHA-256, source, run and commit.

The run was made with the hand-off rules alone (``tools/handoff.mk``) on
the final layouts of run top-eco-4, whose partition is that of run
signoff-8, from a checkout of commit 777f666 with the hand-off rules not
yet committed (``+modified``). It read the current build and wrote its
folder outside it. From an empty folder it took 67 s on two threads, and a
second run gave the same files, sizes and hashes.

1 Views and sizes
=================

The following table gives the size of each view. The manifest itself, with
each file's hash, is given in the integration notes, section 1.6.

=================  ================  ================
View               ``fxu`` (bytes)   ``fxu_port``
                                     (bytes)
=================  ================  ================
GDS                277,754,042       41,641,092
LEF                250,887           39,222
Netlist            18,501,870        4,142,526
Liberty, SS        4,145,182         641,344
Liberty, TT        4,082,806         637,780
Liberty, FF        4,092,865         646,177
SPEF, each corner  244,684,059       32,461,150
=================  ================  ================

The 29 files take 1,188,065,008 bytes. The kit gives one set of extraction
rules for every corner, so the three SPEF files of a level are equal.

2 Checks
========

Every check of the rules passed:

::

  PASS pins fxu: 1611 signal pins and 2 supply pins of the layout, die 717.012 x 322.65 um, agree with the LEF, 3 Liberty views and the netlist
  PASS pins fxu_port: 226 signal pins and 2 supply pins of the layout, die 142.02 x 59.13 um, agree with the LEF, 3 Liberty views and the netlist
  PASS parasitics fxu SS: every driver of 157705 connected nets is annotated (181 output pins without a load)
  PASS parasitics fxu_port SS: every driver of 32106 connected nets is annotated (12 output pins without a load)
  PASS manifest: 29 files, 1,188,065,008 bytes, run handoff-1, commit 777f666834649c6dcea96ab68393a4178479c470+modified

The SPEF files are extracted by the layout tool with the rules of the
flow's own extraction, which the timing views and the project's flat timing
check read. Sign-off extracts the layouts again with its own extraction,
which reads less capacitance. The following table compares the two on the
nets that both name.

=========  ===================  =====================  ===========  ===========
Level      Hand-off SPEF (pF)   Sign-off (pF)          Total        Median net
=========  ===================  =====================  ===========  ===========
Top        297.26               275.93 (signoff-9)     +7.7%        +10.7%
Partition  24.49                21.79 (signoff-8)      +12.4%       +13.8%
=========  ===================  =====================  ===========  ===========

Wires therefore read somewhat slower on the hand-off SPEF than in
sign-off. Flat timing on the flow's own extraction passes in both modes at
SS and FF (run top-eco-4), as sign-off does on its own.

3 Top LEF and the M7 bands
==========================

The top's LEF of this run obstructs M7 over the whole die, so the view
closed the 24 reserved bands to the chip's mesh links, which the layout
leaves free. The top's view script was changed after this run (commit
ffa8162) to write the M7 obstruction between the bands alone. A view
written by it from the same layout differs from this run's LEF in the M7
obstruction only, which now lies in 24 pieces, and its slow Liberty view
is byte for byte the same. The hand-off has not been made again with it.

4 Bad inputs
============

Each part of the rules was seen to fail on a bad input:

* A partition SPEF with the parasitics of one driver taken out failed
  (``FAIL fxu_port SS: driver u_link_tx.phy_tx_data\[0\]$_DFFE_PP_/QN has
  no parasitics``).
* A folder with an empty ``signoff/pending`` and a stray ``notes.txt``
  failed on both, and one without ``fxu_port.lef`` failed on the missing
  file, and no manifest was written.
* After the run, the pin check was given a partition LEF in which
  ``phy_tx_valid`` was renamed, and it failed (``pin phy_tx_valid of the
  layout is missing``, ``pin phy_tx_valid_x is not in the layout``).

5 Not run
=========

No chip-level flow read the folder. The chip's LVS and flat timing with
these files, and a GDS merge with a memory layout under the empty SRAM
cells, were not run. The Liberty views model the functional mode alone, and
shift mode was not timed from the folder.
