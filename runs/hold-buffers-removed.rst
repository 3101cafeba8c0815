Hold buffers removed at their causes
====================================

The routed top of release 1.0 carried 8,613 hold buffers among 55,009 cells without taps and
fill, and ``link_port`` 699 among 15,609 (the release build of commit 74c0ff7, counted by
``make cardston_nic-hold-buffers`` and ``make link_port-hold-buffers``). The record
``cardston_nic-hold-buffers.rst`` named their causes. Each cause was then taken out in a
commit of its own, and each change was rebuilt from the RTL at both levels on top of the
one before, except ``hold-5``, which repeated the eco stage on ``hold-4``'s routed top, and
``hold-7``, which repeated the stages from the clock tree on ``hold-6``'s placement. A buffer counts for the class of the worst fast-corner hold path through it:
the SRAMs or the partitions by the path's end, then the scan inputs of flops (SI), then the
ports by either end, and otherwise other.

Routed top (eco stage), hold buffers by class:

=========================  ============  =====  =========  =====  =====  =====  =====
run                        change        SRAM   partition  SI     port   other  all
=========================  ============  =====  =========  =====  =====  =====  =====
release 1.0                -             1,613  692        3,640  1,614  1,054  8,613
``hold-1``                 padding       1,373  761        1,553  1,044  68     4,799
``hold-2``                 hold cells    1,094  281        1,092  569    172    3,208
``hold-3``                 SRAM clocks   215    279        1,337  562    344    2,737
``hold-4``                 clock pins    129    20         1,289  583    257    2,278
``hold-5``                 eco budgets   129    20         1,289  310    248    1,996
``hold-6``                 scan order    26     15         19     368    108    536
``hold-7``                 recovery      19     15         21     364    107    526
``release-1.1-candidate``  all, below    208    26         24     584    766    1,608
``release-1.1``            all, below    121    27         12     545    142    847
1.2, links in flops        send queues   45     25         51     571    200    892
``release-1.2-checks``     held box      95     19         60     544    273    991
=========================  ============  =====  =========  =====  =====  =====  =====

Release 1.2's send queues first came to 1,079 at the top, 407 of them on the host ports'
paths into the crossbar inputs, which are clocked some 45 ps after the host registers. The
clock stage now clocks those host registers about 25 ps later (commit 2ea7298), which took
the count to 892 in a box widened to 402.84 um. In the box of release 1.1, held since
(commit 5bd5ce3, layout of 491463a), the top has 991, within the 1,000 allowed; the
crossbar inputs still take 188 of the 273 in class other.

``link_port``, routed, hold buffers by class (it has no partition class):

=========================  =====  =====  =====  =====
run                        SRAM   SI     port   all
=========================  =====  =====  =====  =====
release 1.0                311    44     344    699
``hold-1``                 266    23     258    547
``hold-2``                 145    21     150    316
``hold-3``                 0      27     157    184
``hold-4``                 1      29     170    200
``hold-6``                 0      8      172    180
``release-1.1-candidate``  0      3      86     89
``release-1.1``            2      5      81     88
=========================  =====  =====  =====  =====

Timing of each run, setup and hold in ps (the top's worst of all groups, the partition's
core_clk registers), and the flat timing of core_clk (setup at the slow corner, hold at the
fast corner) where it was run:

=============  ================  ================  ================  ===============  ========
run            top, clock stage  top, global       top, eco          flat, core_clk   top
                                 routes                                               cells
=============  ================  ================  ================  ===============  ========
release 1.0    +77.6, +10.0      +94.6, +10.0      +91.7, +10.4      +63.9, +10.3     55,009
``hold-1``     +69.3, +10.0      +84.6, +10.0      +14.9, +10.1      not run          -
``hold-2``     +73.4, +10.0      +106.8, +10.0     +23.1, +10.1      not run          -
``hold-3``     +72.5, +9.5       +72.8, +10.0      +42.1, +10.1      +55.5, +0.6      -
``hold-4``     +43.0, +9.4       +107.9, +9.8      +28.3, +10.1      +29.4, +10.1     50,087
``hold-5``     as ``hold-4``     as ``hold-4``     +116.6, +10.1     +69.0, +10.1     49,805
``hold-6``     +74.2, +10.4      +107.4, +10.0     +99.1, +10.2      +40.5, +9.2      50,272
``hold-7``     +42.9, +10.4      +39.5, +10.1      +38.9, +10.2      +38.9, +9.2      48,972
=============  ================  ================  ================  ===============  ========

Every run routed with 0 router violations. ``hold-6`` passed all nine project checks except
the AXI4-Lite master's insertion budget (``make scripts``), which the next change takes on.

The release 1.1 candidate (commit 347a2cc, run ``release-1.1-candidate``, built from a fresh
clone) adds to ``hold-7`` the AXI4-Lite master's clock branch, the hold cells kept to hold
repair, host inputs repaired 25 ps tighter in the eco stage, and the eco's gate lift only
under 261 ps. Keeping the hold cells to hold repair took ``link_port`` from 180 to 89 hold
buffers and the top's cells from 49,008 to 47,796 on a rebuild of the same netlists, and
raised the top's hold buffers from 523 to 1,172, since those cells no longer stood as
setup buffers on paths that needed delay. The candidate's routed top has 48,338 cells
without taps and fill and 1,608 hold buffers, 674 of them from the host ports into the
crossbar (class other), where ``hold-5`` had 335. Its setup and hold in the eco stage are
+61.5 and +10.2 ps, flat timing of core_clk +62.0 ps (SS) and +10.2 ps (FF), and all nine
project checks passed.

Release 1.1 (commit 8015339, run ``release-1.1``) adds to the candidate three changes: synthesis
bars the hold cells again, which restores release 1.0's outlines (``link_port`` 13,608 cells
synthesized, 86.83 um wide; the top's box 390.42 x 313.74 um); the trunk's root stands against
the east arm's first M5 supply strap, which took the top's static drop from 2.105% to within
2%; and the eco stage moves the divider's clock buffer next to the root net's sink nearest the
divider, for the typical-corner slew at the divider's clock pin. With the new placement the
crossbar's gate output came at 272.8 ps (261.5 on the candidate), the latest flop at 433.6 ps
(453.7) and the skew across the hierarchy at 74.3 ps (96.1), and the class other, mostly host
ports into the crossbar, fell from 766 to 142 buffers. That comes from the placement as a
whole, whose trees came out shorter, and no single one of the three changes was measured
alone for it. The routed top has 47,694 cells without taps and fill and 847 hold buffers; its
eco stage ends at +47.3 ps setup and +10.2 ps hold, and flat timing of core_clk at +61.5 ps
(SS) and +9.9 ps (FF). ``link_port`` has 88 hold buffers among 15,007 cells.

The changes
-----------

- Padding. Hold repair kept slack in hand at ends that already met its 10 ps margin, at
  every stage of both levels. It now mends only the ends under the margin. Each stage keeps
  the 10 ps: without padding the routed top missed it by up to 9 ps at about 150 ends, and
  the eco stage mends those on extracted wires.
- Hold cells. The pattern that barred the kit's thin cells also barred HB1xp67 to HB4xp67,
  which the kit characterizes at all three corners. They are now free to hold repair.
- SRAM clocks. Each SRAM's own clock buffer is tried on every tree net from its leaf up to
  its region's first tree buffer and in each clock buffer size, and keeps the place nearest
  the median arrival of the registers that launch into it. The staging buffers and
  descriptor queues of host0 and host1 stay 15 to 23 ps late, because even their regions'
  roots are that far from them. Hung on the gate's output or on the trunk's delay buffers,
  the buffers slowed whole regions (a trial on the release placement moved region 6's tree
  from 143 to 200 ps), so those nets are left out.
- Partition clock pins. ``rx_clk`` and ``tx_clk`` moved to the partition's north edge, each
  in the middle of its own words, and the top's link clock ports followed.
- Eco budgets. The eco stage read the constraints before any parasitics, so its hold repair
  worked against port budgets counted from the mean arrival of an unloaded tree. The host
  inputs' extra 40 ps stood in for that. Read again on extracted wires, the host inputs
  meet hold without it, and flat timing of core_clk holds +10.1 ps. With neither the extra
  40 ps nor the new read, the routed top met hold at the host inputs by 1.8 ps and flat
  timing by 2.5 ps. A trial with a 20 ps margin at the eco took 3,251 buffers.
- Scan order. The chains are ordered again along the clock trees at the clock stage, with
  five lockup latches where a chain leaves a region (``scan-order.rst``).
- Recovery. The clock stage gives slack beyond its 25 ps setup margin back for area and
  power before it repairs. The placement stage's setup buffers had gone out again only when
  the clock stage had setup ends to repair.

Host to crossbar
----------------

Region 8's tree (crossbar and registers) could not be shortened. Split into a crossbar part
and a registers part, the crossbar part stayed at 170.5 ps (171.1 before), and the tree
builder's clustering and buffer distance moved it by 5 ps at most. Aiming the host regions
at the crossbar's registers took the host-to-crossbar buffers from 827 to 373 at the clock
stage of the release placement, but the host inputs then took 258 more, and the change was
not adopted. On ``hold-5``'s routed top the host-to-crossbar paths hold 335 buffers, and on
``hold-7``'s the class other holds 107 in all.

What was not done
-----------------

``hold-1`` and ``hold-2`` were not taken through flat timing. The runs were made in scratch
builds outside the repository at a fixed 4 threads. The eco margin was not swept.
