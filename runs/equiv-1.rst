.. ----------------------------------------------------------------------------
.. equiv-1.rst  Routed netlists proved equal to the RTL
.. ----------------------------------------------------------------------------

==========================================
equiv-1: routed netlists proved to the RTL
==========================================

The equivalence check of CI compares the last netlist of each level's flow
(``6_final.v``, after repair, resizing, buffering, the scan swap and the
clock trees) with the RTL. Until this run it gave no answer within its
budget at either level. The partition stopped after 1,369 s and the top
after 1,305 s, both with no difference found and no relation between the
registers of the two sides. At the partition 3,177 registers of the RTL
were still unknown when the budget ran out.

The reference is the RTL in word-level cells, and the netlist has gone
through mapping, sizing and the layout, so the checker had to find the
register correspondence by search alone. Synthesis can write the design at
each of its inner stages, with the fate of every register, beside the
netlist. This leaves the netlist unchanged: it came out the same, byte for
byte, at both levels (29,383 cells in the partition, 86,020 at the top).
The equivalence job now copies these stages below its working folder and
gives them to the checker as hints. Hints only guide the search, and the
result is accepted only once the checker's proof of it has been checked
again in full, so a wrong or stale stage can cost time but never turn a
difference into a pass.

At the top the checker first read no stage, because the stages name the
partition without defining it. The partition is now given by its slow
timing view, the same view that synthesis reads, in place of the port list
that the reference wrote. It is a box without function on both sides, so
the input pins of the eight partitions and of the 32 SRAMs are compared
(5,264 in all), and the partition's inside is left to its own proof.

1 Results
=========

The following table gives both levels before and after the change, with
the same job otherwise (scan_en and test_mode held at 0, the scan outputs
taken off both sides, every clock listed, both sides started from the
resets). Times and memory are the checker's own, on 4 threads before and on
2 threads after.

=========================  =====================  =====================
Figure                     Without stages         With stages
=========================  =====================  =====================
Partition verdict          no answer (exit 2)     equivalent (exit 0)
Partition time             1,369 s                5.9 s
Partition peak memory      1.7 GB                 0.9 GB
Partition outputs          120                    120
Partition registers        7,980 / 7,928          7,980 / 7,928
Top verdict                no answer (exit 2)     equivalent (exit 0)
Top time                   1,305 s                24.1 s
Top peak memory            4.0 GB                 2.4 GB
Top outputs                843                    843
Top box pins               5,264                  5,264
Top registers              26,824 / 26,824        26,824 / 26,824
=========================  =====================  =====================

Registers are given as RTL / netlist bits. Synthesis left out 52 register
bits of the partition's RTL, and the proof shows that no output depends on
them.

2 A known fault
===============

``make equiv-fault`` copies the routed partition, turns its first XOR gate
(``_29572_``) into an XNOR of the same size, and runs the same check on the
copy. It passes only where the check ends in a difference. The check found
it at ``phy_tx_data[16]`` after 176 s (148 s in a second run on 2
threads), with a complete trace of 2,378 frames, and ended with exit 1. CI
runs this case beside the two proofs.

Two faults were also tried once at the top, by hand, on 2 threads with a
budget of 900 s. The following table gives them.

=========================================  ======================  ========
Fault in the routed top                    Result                  Time
=========================================  ======================  ========
First XOR gate (``_091712_``) as an XNOR   no answer (exit 2)      786 s
Buffer before ``ret_valid[0]`` (BUF to     difference at           443 s
INV, ``rebuffer90007``)                    ``ret_valid[0]``
=========================================  ======================  ========

Neither would pass the check, which passes on exit 0 alone. The first
shows that a real fault deep in the top's logic can end without an answer.
The check then fails without locating the fault, which must be found
another way, such as by the testbench on the netlist.

3 Flow run
==========

Both levels were then built again with the new synthesis script (``make
final-port abstract-port final-top``, 3 threads, 12 min 51 s). Both
synthesized netlists and both routed netlists came out the same as those of
commit 757cd2a, byte for byte, so the layout figures of runs port-route-2
and top-route-1 stand (the top still misses the clock by 45.6 ps at SS).
``make equiv`` on these netlists passed at both levels in 32 s on 2
threads, 6 s of it in the partition's proof and 24 s in the top's.

4 Not checked
=============

The proofs hold with scan_en and test_mode at 0, so scan shift is not
covered here. Glitches on clocks and resets are not looked for, and the
crossings between clocks are left to the crossing check. Where the RTL
reads past the end of an array, its x may take any value in the netlist.
The netlists of this run have no stitched scan chains yet. The partitions'
inside is proved at their own level only, against the same RTL that the
top reads.

The stages must come from the synthesis that made the routed netlist. Stale
stages, such as those of a synthesis run again without the layout, can only
leave the check without an answer, and not pass a wrong netlist. The top's
stages take 152 MB, with 17 MB in the largest file. Synthesis packs stages
of more than 60 MB in one file with gzip, which older versions of the
checker do not read. Whether the installed one reads them was not tried.
