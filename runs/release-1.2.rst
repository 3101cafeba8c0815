===========
Release 1.2
===========

Release 1.2 gives each host port one send queue per crossbar output, linked through the 64
staging slots, and a busy vector from the crossbar, so that a host input sends around a
busy output (plan, section Host send queues (release 1.2)). It is commit f3c6baa, whose RTL,
constraints and layout are those of commit c053030. It is not signed off: the host mix with
link-to-host load misses both of its new goals, which stand in signoff/pending, so the
release bars cannot pass at the top. Every other check of both levels passes.

The runs
========

Run ``release-1.2`` took a fresh clone of commit c053030, its build/ linked to an empty
folder, with an empty home folder, and started ``make signoff RELEASE=1 SIGNOFF_JOBS=12`` at
12:41:22 on 2026-12-21. Both layouts came out byte-identical to those of the working build
that made runs ``release-1.2-checks`` and ``release-1.2-record`` (DEF, and the top's
synthesized netlist), and ``link_port``'s sign-off passed at 13:05:45::

   SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The machine was shut down at about 13:58, during the top's sign-off, and the run's log and
build folder were lost with it, so that run gives no verdict for the top.

Run ``release-1.2-second`` repeated it on a new machine, on a fresh clone of commit f3c6baa.
Between the two commits the router's own options of the top's route and eco stages moved
into a hook under tools/, the proofs gained their broken copies, and documents and records
changed. The command was the same, with build/ linked to an empty folder and an empty home
folder. It started at 14:35:46 and ended at 17:17:35 (UTC, 2026-12-21) with ``5 passed, 1
failed``. ``link_port`` was built to its views by 14:37:48 and the top to GDS by 15:07:30,
each DEF byte-identical to that of the working build before and after the move of the
router's options, and the top's GDS equal to it in KLayout's comparison (the files differ
only in their time stamps). The sign-off lines::

   SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cardston_nic (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The top failed only the goals, on the two items that signoff/pending lists::

   FAIL  goals        4 of 6 items passed, 0 s
         fail bench_mix_host_packet_cycles: 10.1 (at most 9) [open: 10.10 against 9.0: ...]
         fail bench_mix_link_packet_cycles: 9.08 (at most 8) [open: 9.08 against 8.0: ...]
   PASS  record       21 of 21 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s

Both record checks passed, so each level's figures lie within 2% of runs/signoff.csv, and
the top's levels check passed on ``link_port``'s report of the same run. The project
checks ended with ``0 of 9 checks failed``, and the hand-off views were built and read back
(``read back: 147 checks passed, 0 failed``; ``manifest: 22 files, commit f3c6baada712
(clean)``). The top's sign-off took 116 minutes, most of it in the single-threaded timing
audits of the clocks, constrained and routing checks (``routing`` ended at 6,860 s).

The top's figures in this run: setup +58.9 ps and hold +9.5 ps in sign-off, 193.44 mW on
the workload, 37,684 synthesized cells, cell area 8,772.9 um2, die 122,490 um2; flat
core_clk timing +47.6 ps (SS setup) and +5.2 ps (FF hold); the trunk report, utilization,
port clocks and four-state checks as in the table below. ``link_port``: setup +51.8 ps,
hold +3.6 ps, 21.85 mW.

Changes and their runs
======================

- RTL: per-output queues with a free map, the busy vector, the choice at each packet
  boundary with a hold bound of 32 cycles, staging reads through a row register, and the
  links in the descriptor queue's upper rows (commits 68ea8cb, a469409, 8c59b82,
  f3a8f92). Sign-off's bench passes its 23 items, among them four new runs of the send
  queues (design review R12 to R16). The workload's host rate went from 9.00 to 8.00 core
  cycles a packet. The host mix under link load gives 10.10 and 9.08 against 9.0 and 8.0
  (run record Host send queues under link-to-host load).
- Bench: the host mix in sign-off carries the link load, a link partner check of the ACK
  rule catches ``link_port`` mutant 100, and run ``full_every_host`` fills every host's
  slots twice.
- Flow: the route and eco stages stop on router violations or opens (run record Route
  checks), the eco's repair on routed wires is a hook under tools/, the host registers
  towards the crossbar are clocked about 25 ps later, the eco lifts a gate again when its
  neighbours' delay buffers make it early, the top keeps the box of release 1.1, and
  host1's descriptor queue is mirrored.

The layout
==========

The send queues widened the box to 402.84 um at the floorplan's 54%, past the die area
goal, so the box and notch of release 1.1 are held and the top starts at 56.6%. In that box
the router left 92 violations over host1's descriptor queue, whose logic the notch's inner
corner pulls east while its pins faced west; mirrored, the top routed clean. The busy
vector's paths from the crossbar's registers to the host ports' registers have 297.7 to
364.3 ps of setup slack at the slow corner on the routed top, the choice from that register
to the staging memory's pins 109.7 to 117.4 ps, and the send side's worst path, the free
map's priority encoder, 49.7 to 57.4 ps.

.. list-table:: Against release 1.1 (runs ``release-1.1``; ``release-1.2-second``, whose layouts, sign-off figures and project checks equal those of ``release-1.2-checks`` and ``release-1.2-record``; hold buffers by class from ``make cardston_nic-hold-buffers`` on the working build of the same layout)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.1
     - release 1.2
   * - workload: host, link cycles a packet, hop latency
     - 9.00, 8.00, 15.58
     - 8.00, 8.00, 15.58
   * - host mix, unloaded: host, link
     - 9.00, 8.00
     - 7.86, 8.00 (not a sign-off run)
   * - host mix under link load: host, link
     - 9.80, 8.71 (outside sign-off)
     - 10.10, 9.08 (goals 9.0, 8.0)
   * - top cells synthesized, of them the send queues
     - 27,448
     - 37,684, 10,236
   * - top cells without taps and fill, cell area
     - 47,694, 7,023.5 um2
     - 60,505, 8,772.9 um2
   * - top hold buffers: SRAM, partition, SI, port, other, all
     - 121, 27, 12, 545, 142, 847
     - 95, 19, 60, 544, 273, 991
   * - top power on the workload
     - 191.61 mW
     - 193.44 mW
   * - setup, hold at sign-off, top / ``link_port``
     - +51.4/+8.3, +51.8/+3.6 ps
     - +58.9/+9.5, +51.8/+3.6 ps
   * - flat core_clk setup (SS), hold (FF)
     - +61.5, +9.9 ps
     - +47.6, +5.2 ps
   * - gates, insertion, skew across the hierarchy
     - 265.6 to 291.2, 433.6, 74.3 ps
     - 266.1 to 279.6, 457.0, 95.4 ps
   * - cfg_clk insertion, 98% gated
     - 382.9 ps, 97.9%
     - 399.3 ps, 98.1%
   * - AXI4-Lite master's budget, SS / FF
     - +125.6 / +71.4 ps
     - +138.5 / +79.7 ps
   * - static drop, top / partition
     - 1.88% / 0.33%
     - 1.88% / 0.33%
   * - SLVT, partition / top
     - 7.4% / 8.8%
     - 7.4% / 11.0%
   * - mutants, top / ``link_port``
     - 90/100%, 90/90%
     - 86.7/100%, 90/95%

The send queues cost 10,236 synthesized cells, 1,749 um2 of cell area and 1.83 mW on the
workload, which now moves its host packets in 8 core cycles instead of 9. Skew across the
hierarchy rose to 95.4 ps, with the latest register at 457.0 ps in the crossbar's region,
and flat hold fell to +5.2 ps; both are met. The hold buffers on the host-to-crossbar paths
are held down by clocking the host registers towards the crossbar later, and the top's
budget of 1,000 is met with 991.
