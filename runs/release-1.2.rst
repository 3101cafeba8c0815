===========
Release 1.2
===========

Release 1.2 gives each host port one send queue per crossbar output, linked through the 64
staging slots, and a busy vector from the crossbar, so that a host input sends around a
busy output (plan, section Host send queues (release 1.2)). It is commit c053030. It is not
signed off: the host mix with link-to-host load misses both of its new goals, which stand in
signoff/pending, so the release bars cannot pass at the top.

The run
=======

Run ``release-1.2``: a fresh clone of commit c053030 in /work/release13, its build/ linked to
an empty folder, and an empty home folder::

   make signoff RELEASE=1 SIGNOFF_JOBS=12

It started at 12:41:22 on 2026-12-21. The ``link_port`` flow took 1.8 minutes and the top's
22.5, and both layouts came out byte-identical to those of the working build that made runs
``release-1.2-checks`` and ``release-1.2-record`` (DEF, and the top's synthesized netlist).

::

   == link_port: sign-off (13:05:45)
   SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off started at 13:05:45 and had passed its first checks, among them drc,
ir, mutants and gatesim, when the machine was shut down at about 13:58, before the run
ended. The run's log and build folder were lost with the machine, so this run gives no
verdict for the top.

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

.. list-table:: Against release 1.1 (runs ``release-1.1``; ``release-1.2-checks`` and ``release-1.2-record``)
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
