===========
Release 1.3
===========

Release 1.3 starts a link packet for a host output once four of its words are stored in
the receive queue, returns the host send side to closing order, and stops a region's clock
only once the region is parked (plan, sections Host send side and Region stop; design
review, rows R17 and R18). It is commit 3257d51, and it is signed off (run ``release-1.3``). Release 1.2 was not signed off, because
its loaded host mix gave 10.10 and 9.08 cycles a packet against the goals of 9.0 and 8.0,
and a host region stopped while its packet waited at its crossbar input lost credits and
11 packets (bench run ``region_stop_waiting``). Both runs pass at release 1.3.

The release run
===============

Run ``release-1.3`` took a fresh clone of commit 3257d51, its build/ linked to an empty
folder, with an empty home folder, and ran ``make signoff RELEASE=1 SIGNOFF_JOBS=12`` from
21:24:34 to 23:22:45 (UTC, 2026-12-21), ending with ``6 passed, 0 failed``. ``link_port``
was built to its views by 21:27:22 and the top to GDS by 21:58:30, each DEF and the top's
synthesized netlist byte-identical to those of the working build on which the recording
runs ran. The sign-off lines::

   SIGNOFF PASS link_port: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS cardston_nic: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The top's checks that decide this release::

   PASS  bench        23 of 23 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 1686 s
   PASS  slack        48 of 48 items passed, 1544 s
   PASS  clocks       16 of 16 items passed, 3222 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 163 s
   PASS  record       25 of 25 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s

``link_port``'s record check passed 23 of 23 items and its faults check 3 of 3. The lock
check had nothing to compare in this run, because the clone lay outside the folder that
holds the locked limits; ``signoff lock`` and ``--only lock`` at both levels on the same
commit in the working checkout passed (``LOCK PASS``, 2 of 2 items at each level). The
project checks ended with ``0 of 9 checks failed``, and the hand-off views were built and
read back (``read back: 147 checks passed, 0 failed``; ``manifest: 22 files, commit
3257d511a676 (clean)``). The top's sign-off took 73 minutes, of which the routing check
alone ran to 4,205 s, and the faults check planted its three faults in 163 s.

Changes and their runs
======================

- ``link_port``: a flag per receive-queue slot from route bit 42 of the packet's first
  word; a packet for a host output starts towards the crossbar on its fourth stored word,
  or at its end if it is cut, nullified or bad, and a packet for a link output on its
  first word (commit 1ad819d). ``cfg_stop`` and ``stat_parked`` on the south edge. The
  partition's core keeps the width of release 1.2 (84.672 um), which the top's box is
  planned round, and starts at 54.1% (commit 40b421a).
- Top: one ring of 64 slots in closing order with release 1.2's staging read schedule;
  the per-output lists, free map, stamps, busy vector, hold bound and ``host_busy`` are
  gone. A cleared ``CLOCK_ENABLE`` bit raises the region's stop request and the gate
  closes once the region reports parked; while bit 8 is clear no port starts a packet
  towards the crossbar, and the crossbar parks after six quiet edges with every packet
  credit back. ``STATUS`` [12:4] reads each region's clock stopped (commit bd60a99).
- Bench: runs ``link_behind_host``, ``saturated_output``, ``link_to_host`` and six
  region-stop runs, ``busy_output``, ``busy_output_quiet``, ``full_every_host`` and
  ``queue_reset`` restated for closing order, the partners of ``partner_faults`` silent
  after five words, and the loaded host mix in sign-off at both levels with its rate
  check (commits a5bc701, 5eec174). Sign-off plants six faults that remove a fix of this
  release and sees the bench fail on each (commit 43c1a5e).
- Proofs: ``free_map`` and ``header_read`` left with release 1.2's send side;
  ``descriptor_read`` and ``count_load`` prove top mutants 18 and 91 equivalent at the
  ports (commit 3a4c7ac).

The layouts
===========

Both levels were rebuilt from the RTL. ``link_port`` gained 18 registers and lost 38
synthesized cells, and its outline is unchanged. The top returned to 29,030 synthesized
cells in the box of release 1.1 and routed clean in one run. Read on the placed
databases with ideal clocks and placement parasitics at the slow corner, after the
routed run had started: the parked flops reach the gate enable flops in ``u_clock`` with
+416.8 to +625.5 ps of setup slack, and the crossbar's parked flop reaches the crossbar
inputs through the grant hold with +204.3 ps; in ``link_port`` the start rule's paths
from the slot flags have +258.0 ps and through the word counts +179.9 ps, the stop
request +298.2 ps and ``stat_parked`` +305.2 ps.

Setup at the top fell to +13.3 ps at sign-off (+58.9 ps at release 1.2). The worst paths
run from the host ports' ``out_ready`` inputs to ``host_receive``'s FIFO count, through
the hold buffers that the eco stage puts on the host inputs; the port class of hold
buffers rose from 544 to 654. Skew across the hierarchy fell to 81.1 ps (95.4 ps at
release 1.2): its earliest registers are still ``u_clock``'s enable flops and the
registers' ungated snapshot flops at 352.7 and 353.9 ps, and its latest is now in
``u_host0`` at 433.8 ps, with the crossbar at 432.8 ps, where release 1.2's crossbar
region reached 457.0 ps. The host regions lost the send queues' flops (974 flops a host
region now), so their trees and the crossbar's are shallower. Port register skew of
core_clk rose to 42.0 ps at the slow corner against the 44.4 ps allowed, set by
``u_clock``'s hold counters at 359.3 ps against a mean of 401.4 ps.

.. list-table:: Against releases 1.1 and 1.2 (runs ``release-1.1``, ``release-1.2-second``; for release 1.3 the working-build runs ``release-1.3-checks`` and ``release-1.3-record`` on the layouts that the release run rebuilt; hold buffers by class from ``make cardston_nic-hold-buffers``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.2
     - release 1.3
   * - workload: host, link cycles a packet, hop latency
     - 9.00, 8.00, 15.58
     - 8.00, 8.00, 15.58
     - 8.00, 8.00, 15.58
   * - host mix, unloaded: host, link
     - 9.00, 8.00
     - 7.86, 8.00
     - not run (sign-off runs the loaded mix)
   * - host mix under link load: host, link (goals 9.0, 8.0)
     - 9.80, 8.71 (outside sign-off)
     - 10.10, 9.08
     - 8.73, 8.00
   * - link-to-host latency, a link-bound packet behind a host-bound one
     - not measured
     - 22.52 to 23.49, 14.01 to 15.63
     - 26.73, 18.51 (limit 24)
   * - saturated host output: host rate, longest wait above unloaded
     - not measured
     - not measured
     - 20.2 cycles a packet, 32 cycles (bound 56)
   * - cells synthesized, top / ``link_port``
     - 27,448 / 13,606
     - 37,684 / 13,606
     - 29,030 / 13,568
   * - top cells without taps and fill, cell area
     - 47,694, 7,023.5 um2
     - 60,505, 8,772.9 um2
     - 49,381, 7,306.0 um2
   * - top hold buffers: SRAM, partition, SI, port, other, all
     - 121, 27, 12, 545, 142, 847
     - 95, 19, 60, 544, 273, 991
     - 156, 22, 46, 654, 32, 910
   * - power on the workload, top / ``link_port``
     - 191.61 / 21.85 mW
     - 193.44 / 21.85 mW
     - 192.36 / 21.94 mW
   * - top's own cells, of them the clock tree
     - 27.69 mW
     - 29.62, 10.77 mW
     - 28.15, 9.96 mW
   * - setup, hold at sign-off, top / ``link_port``
     - +51.4/+8.3, +51.8/+3.6 ps
     - +58.9/+9.5, +51.8/+3.6 ps
     - +13.3/+9.9, +70.0/+1.9 ps
   * - flat core_clk setup (SS), hold (FF)
     - +61.5, +9.9 ps
     - +47.6, +5.2 ps
     - +19.2, +10.1 ps
   * - gates, insertion, skew across the hierarchy
     - 265.6 to 291.2, 433.6, 74.3 ps
     - 266.1 to 279.6, 457.0, 95.4 ps
     - 266.1 to 280.7, 433.8, 81.1 ps
   * - cfg_clk insertion, share of core_clk flops gated
     - 382.9 ps, 97.9%
     - 399.3 ps, 98.1%
     - 393.7 ps, 98.0%
   * - AXI4-Lite master's budget, SS / FF
     - +125.6 / +71.4 ps
     - +138.5 / +79.7 ps
     - +150.6 / +87.0 ps
   * - static drop, top / partition
     - 1.88% / 0.33%
     - 1.88% / 0.33%
     - 1.88% / 0.33%
   * - SLVT, partition / top
     - 7.4% / 8.8%
     - 7.4% / 11.0%
     - 8.1% / 8.8%
   * - mutants all/control, top / ``link_port``
     - 90/100%, 90/90%
     - 86.7/100%, 90/95%
     - 90/95%, 90/95%

The host mix meets both goals because a host-bound link packet now holds its host output
for eight cycles instead of nine at link pace, so the host inputs wait less at host-bound
headers. The cost is latency: a link packet reaches a host about 3.2 cycles later, and a
link-bound packet directly behind a host-bound one about 3 cycles later, still 5.5 cycles
inside the hop limit. Removing the send queues returned 8,654 synthesized cells, 1,467 um2 of
cell area and 1.08 mW; the top is still 1,582 cells above
release 1.1, mostly the 128-bit row registers of release 1.2's staging read schedule
(512 flops). Power at the top's own cells fell by 1.47 mW, and ``link_port`` rose by
0.09 mW with its flags and parking logic.

What was not checked
====================

- The parked-to-enable and start-rule paths were read on the placed databases after the
  routed run had started, not before it; no change followed from them.
- The whole-packet start fault of R17 is caught by 0.27 cycle (24.27 against 24); a
  change of the bench's timing could let it pass.
- Top mutant 1 and ``link_port`` mutant 8 rest on arguments, not proofs (design review,
  section Surviving mutants).
