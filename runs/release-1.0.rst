Release 1.0: make signoff from a fresh clone
============================================

Commit 4380c60 was cloned afresh into an empty checkout whose build/ links to an empty
folder, and this command ran in it with an empty home folder::

   make signoff RELEASE=1 SIGNOFF_JOBS=12

It started at 16:41:28 and ended at 18:35:01 (UTC, 2026-12-20) with ``6 passed, 0
failed``. Both levels were built from the RTL: ``link_port`` to its views by 16:43:25, the
top to GDS by 17:09:20. Sign-off of ``link_port`` ran beside the top's layout and the
project checks beside the top's sign-off, both sign-offs with the release bars
(``--release``). Lines of the log (``link_port`` first, then the top)::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  clocks       16 of 16 items passed, 3894 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cardston_nic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   0 of 9 checks failed
   6 passed, 0 failed (18:35:01)

The top's port skew item in its report.json::

   port_skew/func/SS/core_clk: 0.023476 ns (at most 0.044445),
   u_host3.u_receive.out_data[13]$_DFFE_PP_/CLK at 0.4039, mean 0.4274; 0 of 567 port registers over

The nine project checks are flat timing, the trunk report, utilization, the scan shift,
the four-state simulation of the RTL and of the netlists, the floorplan and scan check of
the routed partition and of the placed and routed top, and the clocks at the port
registers.

Both levels were built exactly as in the layouts that the fixes were judged on: the
partition's final DEF is byte-identical to that of the first fresh-clone run (run
``signoff-fresh-clone-1``), and the top's to the side build of run
``cardston_nic-divider-on-root``, whose trunk report and clocks at the ports this run
reproduced line for line.

Main figures against the earlier signed-off layouts
---------------------------------------------------

The earlier figures are those of the whole sign-off runs ``link_port-signoff-pass`` and
``cardston_nic-signoff``, which passed on layouts built step by step in side folders.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier signed off
     - release run
   * - ``link_port`` setup, hold (worst mode and corner)
     - +86.6 ps, +6.1 ps
     - +59.3 ps, +2.1 ps
   * - ``link_port`` cells synthesized, placed
     - 13,736, 15,669
     - 13,606, 15,607
   * - ``link_port`` static drop, power
     - 0.33%, 21.89 mW
     - 0.33%, 21.94 mW
   * - ``cardston_nic`` setup, hold
     - +58.4 ps, +13.0 ps
     - +96.1 ps, +11.1 ps
   * - top cells synthesized, placed
     - 28,137, 55,450
     - 27,407, 54,993
   * - top cell area, die area
     - 7,590 um2, 122,490 um2
     - 7,658 um2, 122,490 um2
   * - top static drop (worst rail), power
     - 1.24%, 192.19 mW
     - 1.88%, 193.01 mW
   * - host port register skew, core_clk
     - 30.2 ps
     - 23.5 ps
   * - gate outputs, insertion to any flop
     - 277.3 to 289.1 ps, 441.0 ps
     - 266.1 to 295.5 ps, 462.0 ps
   * - skew across the hierarchy, within a partition
     - 66.6 ps, 11.7 ps
     - 88.4 ps, 14.1 ps
   * - cfg_clk insertion
     - 85.7 ps (after the gate only)
     - 317.2 ps from the core_clk pin
   * - flat timing of core_clk, setup (SS) and hold (FF)
     - +62.1 ps, +10.6 ps
     - +63.9 ps, +10.3 ps
   * - mutants caught, all and control (top, ``link_port``)
     - 26/30 and 20/20, 26/30 and 16/20
     - 27/30 and 20/20, 27/30 and 18/20

Differences
-----------

- ``link_port``: the INIT fix (commit 036ee0c) re-synthesized the partition, 130 cells
  fewer, and the new layout's worst setup path moved to the receive front end's CRC on
  rx_clk (run ``link_port-record-after-init-fix``). Hold at FF in shift mode, from
  ``scan_in[2]``, fell from +6.1 to +2.1 ps.
- Top synthesis reads the partition's slow view, so the new partition gave a new top
  netlist, 730 cells smaller.
- The cfg_clk divider moved to the trunk's root: cfg_clk from the core_clk pin fell from
  635.4 ps (measured on the first fresh-clone run; the earlier report measured only the
  88.5 ps after the gate) to 317.2 ps.
- Host regions aim 30 ps later and the eco lifts an early gate only to 270 ps: insertion to
  any flop rose from 441.0 to 462.0 ps, skew across the hierarchy from 66.6 to 88.4 ps, and
  the host port registers now lie within 25.2 ps of the top's mean (the first fresh-clone
  run had 45.9 ps, over the 44.4 ps bound).
- The eco now always repairs hold with host inputs 40 ps tighter, for the flat view; it
  added 2,591 hold buffers against 2,060 before, and the cell area grew by 0.9%.
- The top's worst drop rose from 1.24% to 1.88% (VSS, at the pins of ``u_link2``). The
  earlier figure came from a top built on the partition before the INIT fix; the first
  fresh-clone run already read 1.88% on the new partition, before any of the top's flow
  changes, so the rise follows the partition's new layout and was not traced further. It
  stays under the top's 2%.
- Power: the release run reads 193.01 mW; runs/signoff.csv keeps 192.187 mW from the
  earlier whole run (within the record check's 2%), since the top's figures were recorded
  with a run that left the bench out and read another activity.
- Mutants: the new bench checks catch one more at the top and two more at ``link_port``;
  ``link_port`` 7 and 100 survive here (design review, section Surviving mutants).

Hand-off and what was not run
-----------------------------

The hand-off views were built by the same command, as its last step, in 563 s::

   read back: 147 checks passed, 0 failed
   manifest: 22 files, commit 4380c60d2433 (clean)

Nothing was waived or skipped by the project. Sign-off's own notes list what each check
estimated: SRAM paths on typical-only views, DRC on 256 of the top's 1,280 windows and 36
of the partition's 90, and LVS traced from the GDS's metal to the cells' pins, since the
kit has no LVS deck.
