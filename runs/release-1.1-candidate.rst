Release 1.1 candidate: make signoff from a fresh clone
======================================================

Commit 347a2cc was cloned afresh into an empty checkout whose build/ links to an empty
folder, and this command ran in it with an empty home folder::

   make signoff RELEASE=1 SIGNOFF_JOBS=12 SIGNOFF_FLAGS="--release --record"

It started at 01:21:55 and ended at 01:55:33 (UTC, 2026-12-21) with ``3 passed, 3
failed``. Both levels were built from the RTL: ``link_port`` to its views by 01:24:26, the
top to GDS by 01:39:00. Both sign-offs stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run was given ``--record`` so that runs/signoff.csv would come from it, and the
sign-off command refuses that beside ``--release``. The hand-off then failed for want of
the sign-off reports. The project checks ran on the layouts that the run built::

   0 of 9 checks failed

Two earlier starts, on commit 74af83a, were stopped by hand within two minutes: the first
because it ran with an emptied environment rather than with only an empty home folder,
the second because the recorded figures had to be renewed before a release run.

What the layouts measure
------------------------

======================================  ==========================  ==========================
figure                                  release 1.0 (run            candidate
                                        ``release-1.0``)
======================================  ==========================  ==========================
top hold buffers (SRAM, partition, SI,  1,613, 692, 3,640, 1,614,   208, 26, 24, 584, 766,
port, other, all)                       1,054, 8,613                1,608
``link_port`` hold buffers (SRAM, SI,   311, 44, 344, 699           0, 3, 86, 89
port, all)
cells without taps and fill, top        55,009                      48,338
cells without taps and fill, partition  15,609                      15,355
top setup, hold in the eco stage        +91.7, +10.4 ps             +61.5, +10.2 ps
flat timing of core_clk, SS setup, FF   +63.9, +10.3 ps             +62.0, +10.2 ps
hold
gate outputs                            266.1 to 295.5 ps           261.5 to 292.5 ps
insertion to any flop, skew across the  462.0, 88.4 ps              453.7, 96.1 ps
hierarchy
cfg_clk insertion from the core_clk     317.2 ps                    390.6 ps
pin
AXI4-Lite master's budget, SS, TT, FF   -17.7, -14.1, -12.3 ps      +147.8, +105.7, +82.0 ps
host port registers from their mean,    25.2 ps                     27.4 ps
SS
SLVT share, partition / top             8.6%, 10.0%                 9.4%, 10.4%
partition and box (um)                  86.83 x 92.34, 390.42 x     87.26 x 92.34, 391.50 x
                                        313.74                      313.74
======================================  ==========================  ==========================

The release 1.0 hold buffer and cell figures are of its build repeated on a clean checkout
of 74c0ff7, which reproduced its verdicts and layouts. The partition's routed DEF of the
candidate is byte-identical to that of the side build in which the hold cells were first
kept to hold repair, and the top's placed DEF too. The differences are explained in
runs/hold-buffers-removed.rst and runs/cardston_nic-cfg-clk-out.rst. The skew across the
hierarchy rose because the crossbar's region tree came out longer and its gate, at 261.5
ps, cannot come earlier inside the window. cfg_clk's registers are delayed on purpose, to
stand beside their core_clk partners and give the AXI4-Lite master its budget. The outline
moved because synthesis of ``link_port`` changed (README, section Open items).

What was not run
----------------

Sign-off itself did not run in this run, so none of its figures (slack, clocks, static
drop, power, DRC, LVS, coverage, mutants) stand for the candidate here, and the hand-off
views were not built. Sign-off runs of their own with ``--record`` were then run on the same
layouts, from 01:45, to write runs/signoff.csv. ``link_port``'s ended in ``SIGNOFF PASS
link_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``,
and its figures were committed. The top's run failed the static drop check::

   FAIL  ir           1 of 2 items passed, 3262 s
           fail drop/VDD: 2.1053 % (at most 2), 14.7 mV at trunk_root (191.754, 162.27)

The worst point is the trunk's root buffer beside the notch's inner corner, whose net
now also drives the SLVT BUFx16f of ``cfg_clk_out``'s branch and of the divider's clock.
Release 1.0 read 1.88% (VSS, at the pins of ``u_link2``). The release run needs a fix of
that drop first.
