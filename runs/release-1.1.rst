Release 1.1: make signoff RELEASE=1 from a fresh clone
======================================================

Commit 8015339 was cloned afresh into an empty checkout whose build/ links to an empty
folder, and this command ran in it with an empty home folder::

   make signoff RELEASE=1 SIGNOFF_JOBS=12

It started at 06:06:56 and ended at 07:52:27 (UTC, 2026-12-21) with ``6 passed, 0 failed``.
``link_port`` was built from the RTL to its views by 06:09:08 and the top to GDS by 06:35:52.
The sign-off lines::

   SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cardston_nic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ran with ``--release``, and both record checks passed (``record  21 of 21 items
passed``): each level's figures lie within 2% of runs/signoff.csv. The project checks ended
with ``0 of 9 checks failed``, and the hand-off views were built and read back (``read back:
147 checks passed, 0 failed``; ``manifest: 22 files, commit 8015339476dc (clean)``).

The routed DEFs of both levels are byte-identical to those of the build of the same commits
in the working checkout (``link_port`` from commit c7d28a1 on, the top from eadc215), and the
project checks' output of the two is identical, so the figures of the documents that name
this run were read from either.

Where runs/signoff.csv comes from
---------------------------------

The sign-off command refuses ``--record`` beside ``--release``, so the figures were written
by sign-off runs of their own before this run (run ``release-1.1-record``). ``link_port``'s
ran on the layout that this run rebuilt (SIGNOFF PASS). The top's ran on the layout of
commit cf94e4b, whose only difference from this release is the place of the divider's clock
buffer; it failed one item, the typical-corner slew at the divider's clock pin (67.09 ps
against 60), which commit eadc215 mended by moving that buffer in the eco stage. A
``--only clocks`` run on the mended layout then passed (16 of 16 items, 24.8 ps at that
pin), and this release run's record check compared the release layout's top figures with
those of cf94e4b: all 21 within 2%. A recording run of the top on the release layout itself
was not run.

Against release 1.0
-------------------

Release 1.0 figures are of run ``release-1.0`` (commit 4380c60) and, for hold buffers and
cells, of its repeat on a clean checkout of 74c0ff7, which reproduced its layouts. Release
1.1 figures are of this run: sign-off's report.json, the project checks, and ``make
*-hold-buffers`` and a count of the final DEFs on the identical layouts.

======================================  ==========================  ==========================
figure                                  release 1.0                 release 1.1
======================================  ==========================  ==========================
top hold buffers (SRAM, partition, SI,  1,613, 692, 3,640, 1,614,   121, 27, 12, 545, 142,
port, other, all)                       1,054, 8,613                847
``link_port`` hold buffers (SRAM, SI,   311, 44, 344, 699           2, 5, 81, 88
port, all)
cells without taps and fill, top        55,009                      47,694
cells without taps and fill, partition  15,609                      15,007
cell area in sign-off, top / partition  7,658.0 / 2,571.8 um2       7,023.5 / 2,518.7 um2
power on the workload, top / partition  193.01 / 21.94 mW           191.61 / 21.85 mW
setup, hold in sign-off, top            +96.1, +11.1 ps             +51.4, +8.3 ps
setup, hold in sign-off, partition      +59.3, +2.1 ps              +51.8, +3.6 ps
flat timing of core_clk, SS setup, FF   +63.9, +10.3 ps             +61.5, +9.9 ps
hold
gate outputs                            266.1 to 295.5 ps           265.6 to 291.2 ps
insertion to any flop, skew across the  462.0, 88.4 ps              433.6, 74.3 ps
hierarchy
cfg_clk insertion from the core_clk     317.2 ps                    382.9 ps
pin
AXI4-Lite master's budget, SS, TT, FF   -17.7, -14.1, -12.3 ps      +125.6, +90.9, +71.4 ps
host port registers from their mean,    25.2 ps                     23.4 ps
SS
static drop, top / partition            1.88% / 0.33%               1.88% / 0.33%
SLVT share, partition / top             8.6%, 10.0%                 7.4%, 8.8%
partition and box (um)                  86.83 x 92.34, 390.42 x     86.83 x 92.34, 390.42 x
                                        313.74                      313.74
coverage, lines / branches, top         100%, 99.8%                 100%, 99.8%
mutants caught, all / control, top and  90/100%, 90/90%             90/100%, 90/90%
partition
======================================  ==========================  ==========================

The differences:

- Hold buffers, cells and cell area fell because their causes were removed one at a time
  (runs/hold-buffers-removed.rst): no padding at ends that meet the margin, the kit's hold
  cells free to hold repair alone, SRAM clock pins balanced to their launching registers,
  the link clock pins on the link edge, the eco's hold repair on constraints read on
  extracted wires, and scan chains ordered along the clock trees.
- Power fell by 1.4 mW at the top and 0.09 mW in each partition, with the same activity
  (the bench's sustained workload, typical corner): the top's own cells draw 27.69 mW
  (28.71 at 1.0), 9.35 mW of it in the clock tree (9.23), and the four partitions 87.39 mW
  (87.77). The SRAMs' 76.53 mW are the specification's and unchanged.
- Setup slack at the top is lower because the clock stage now recovers area and power on
  paths with setup slack beyond its margin (in ``hold-7`` that took the eco stage's setup
  from +99.1 to +38.9 ps, runs/hold-buffers-removed.rst); the worst path is a host port
  input, ``host3_out_ready`` to ``u_host3.u_receive.fifo_count[1]``. Hold at the top is
  8.3 ps at the fast corner (crossbar output 7 into host3's receive side): hold repair now
  mends only the ends under its 10 ps margin, on the layout tool's own view, which read
  +10.2 ps at the eco stage, 1.9 ps more than sign-off.
- The trunk's figures improved with the new placement: the crossbar's region tree came out
  shorter and its gate output at 272.8 ps, so the latest flop and the skew across the
  hierarchy fell. cfg_clk's insertion is higher on purpose: its registers are delayed to
  stand beside their core_clk partners, which gives the AXI4-Lite master its budget
  (``cfg_clk_out`` leaves the block on its own branch).
- The static drop's worst point is again at the pins of ``u_link2`` (VSS, 13.1 mV). On the
  release 1.1 candidate it had been at the trunk's root (2.105% of VDD), whose rails were
  fed from one side; the root now stands against an M5 supply strap.
- The SLVT share fell with the hold buffers and the recovered cells.
- The outlines are those of release 1.0 again: synthesis bars the hold cells, as the flow
  keeps them to hold repair (with them free, the candidate's partition was 87.26 um wide).

Sign-off excerpts
-----------------

The top's check lines of this run (notes left out)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  bench        23 of 23 items passed, 122 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  rtl          6 of 6 items passed, 604 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  crossings    6 of 6 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 841 s
   PASS  electrical   13 of 13 items passed, 1316 s
   PASS  parasitics   3 of 3 items passed, 1317 s
   PASS  slack        48 of 48 items passed, 1321 s
   PASS  corners      11 of 11 items passed, 1323 s
   PASS  lvs          7 of 7 items passed, 1346 s
   PASS  placement    4 of 4 items passed, 1464 s
   PASS  grid         7 of 7 items passed, 1482 s
   PASS  power        11 of 11 items passed, 1623 s
   PASS  macros       15 of 15 items passed, 1955 s
   PASS  ir           2 of 2 items passed, 2204 s
   PASS  drc          3 of 3 items passed, 2235 s
   PASS  exceptions   3 of 3 items passed, 3289 s
   PASS  clocks       16 of 16 items passed, 3289 s
   PASS  constrained  19 of 19 items passed, 3289 s
   PASS  sdc          28 of 28 items passed, 3291 s
   PASS  routing      5 of 5 items passed, 4023 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s

The worst items of slack, drop and power, from the top's report.json::

   setup/func/SS 0.051357 ns (at least 0), host3_out_ready to u_host3.u_receive.fifo_count[1]$_DFF_P_/D
   hold/func/FF 0.008275 ns (at least 0), u_xbar.g_output[7].u_output.out_data[51]$_DFF_P_/QN to u_host3.u_receive.arrival_data[51]$_DFF_P_/D
   slew/func/TT 35.573 ps (at most 60), u_xbar.g_input[1].u_input.slot_word[0][31]$_DFFE_PP_/CLK; 0 of 8811 pins over
   drop/VDD 1.7346 % (at most 2), 12.1 mV at u_link2 (344.568, 156.87)
   drop/VSS 1.8754 % (at most 2), 13.1 mV at u_link2 (344.376, 156.872)
   total 191.6 mW on the run test=workload, mode func, corner TT
