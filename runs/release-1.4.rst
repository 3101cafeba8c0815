===========
Release 1.4
===========

Release 1.4 mends three faults found on release 1.3. A link reset reached the link side of
``link_port`` only at the second edge of the link clock, and not at all while that clock was
stopped, so the transmit pins sent the old word and a word launched during the reset, and
a stale word after a reset with the clock stopped. A link end sent two ACK words on
entering UP. The top's eco stage left ``host*_in_first`` out of the host inputs that it
repairs against the tighter hold budget.
Release 1.4 is commit d7ec9fe, and it is signed off (run ``release-1.4``).

The release run
===============

Run ``release-1.4`` took a fresh clone of commit d7ec9fe, its build/ linked to an empty
folder, with an empty home folder, and ran ``make signoff RELEASE=1 SIGNOFF_JOBS=12`` from
07:16:59 to 08:19:25 (UTC, 2026-12-22), ending with ``6 passed, 0 failed``. ``link_port``
was built to its views by 07:18:11 and the top to GDS by 07:33:06; both DEFs and both
synthesized netlists are byte-identical to those of the working build on which the
recording runs ran. The sign-off lines::

   SIGNOFF PASS link_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cardston_nic: 31 passed; not applicable: frozen, antenna, rebuilt

The lock check compared the locked limits at both levels this time (``PASS lock 2 of 2
items passed``). The top's checks that decide this release::

   PASS  bench        23 of 23 items passed, 72 s
   PASS  slack        48 of 48 items passed, 977 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  clocks       16 of 16 items passed, 2164 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 68 s
   PASS  record       25 of 25 items passed, 0 s

``link_port``'s record check passed 23 of 23 items and its faults check 3 of 3. The
project checks ended with ``0 of 9 checks failed``, and the hand-off views were built and
read back (``read back: 147 checks passed, 0 failed``; ``manifest: 22 files, commit
d7ec9fed111a (clean)``). A CI dry run of ``.ci/run`` on a clean clone of d7ec9fe with an
empty home folder ended with ``12 passed, 0 failed`` in about 20 minutes.

Changes and their runs
======================

- ``link_port`` (commit 924788b): the two link-side reset holds (receive FIFO write side,
  transmit FIFO read side) assert at once and release on their own clock; both FIFOs clear
  their pointers and ``read_valid`` at the assertion of either side's reset; the transmit
  output register and the receive framing (word type, ``open``, ``index``) clear at the
  assertion. The core-side holds stay synchronous, since the partition's gate is forced
  open while any of its resets is asserted. 136 flops become the kit's asynchronous-reset
  flop, which has no scan twin, so each partition's chains hold 3,376 flops (3,512 at
  release 1.3). A word that carries the counts in the cycle of the entry to UP, or of a
  duplicate's request, now answers it, so one ACK word leaves.
- Top eco (commit c535afb): ``host*_in_first`` joins the host inputs repaired against the
  budget 25 ps tighter than the top's own view.
- Bench (commit f6ce553): link clocks can be held; the partner checks idle words at the
  pins from the first tx_clk edge after every tx reset up to the new INIT and one ACK word
  on entering UP; run ``link_resets`` adds tx resets with the clock running and stopped, rx
  resets with the clock stopped and partner restarts. ``make bench-rx-reset-stopped``, in
  CI, counts with a probe the words that each receive FIFO's core side takes after an rx
  reset with rx_clk stopped, with the clock restarting at the release and 3 ns after it.
- Proofs (commit 536f2ab): the mutant draw changed with the RTL. ``proof-read_valid_reset``
  proves the new top survivor 9; ``proof-tx_crc``, ``proof-tx_framing`` (release 1.3's
  ``link_port`` 9, no longer drawn) and ``proof-read_pending`` (its 94, now 95 and caught)
  are removed.

Each new check was seen to fail on release 1.3's RTL with this bench: every run of both
bench lists fails at power-up on the second ACK word (``link 0: second ACK word
10ff1000b3f1917a on entering UP, 1.4 core cycles after the first, with the same
acknowledge 255 and credit 16``), and the tx reset checks report the old word at edge 1
and a word launched during the reset at edge 2 (``link 1: transmit pins 11
62bd4db9aa4b0fbc at tx_clk edge 1 after tx_rst_n fell, before the new INIT``). The rx reset
with rx_clk stopped does not fail on release 1.3 when the clock restarts at the release, as
the integration notes require: release 1.3's write side clears its pointer at the second
rx_clk edge, about 1 ns before the core side samples it, and the probe counts no stale
word. With the clock restarting 2 ns after the release it counts 32 stale words at links 0
and 2, and at 3 ns 32 at every link; the mended RTL reads none at either.

The layouts
===========

Both levels were rebuilt from the RTL in one run each, at four threads. ``link_port``
synthesized to 13,729 cells (13,568) and keeps its outline, starting at 54.0%. Its hold at
sign-off rose to +8.0 ps (+1.9 ps) and setup fell to +54.3 ps (+70.0 ps). The top rebuilt
in the box of release 1.1 with the new partition views and routed clean; its setup at
sign-off rose to +51.2 ps (+13.3 ps) and hold fell to +7.6 ps (+9.9 ps). The eco stage
put 942 hold buffers at the top (910), 589 of them on port paths (654).

The top's worst setup path at sign-off now runs inside the registers, from
``u_regs.read_code[4]`` to ``u_regs.read_snapshot[11]`` (+51.2 ps, slow corner), where release
1.3's ran from the host ``out_ready`` inputs (+13.3 ps); the change was not traced further. Skew across the hierarchy rose
to 90.6 ps (81.1 ps) and insertion to 454.4 ps (433.8 ps) in the rebuilt top, inside the
100 ps and 595 ps of the requirements. ``link_port`` has 104 hold buffers.

.. list-table:: Against release 1.3 (runs ``release-1.3-checks`` and ``release-1.3-record``; for release 1.4 the working-build runs ``release-1.4-checks`` and ``release-1.4-record`` on the layouts that the release run rebuilt; hold buffers by class from ``make cardston_nic-hold-buffers``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - workload: host, link cycles a packet, hop latency
     - 8.00, 8.00, 15.58
     - 8.00, 8.00, 15.58
   * - host mix under link load: host, link (goals 9.0, 8.0)
     - 8.73, 8.00
     - 8.73, 8.00
   * - link-to-host latency, a link-bound packet behind a host-bound one
     - 26.73, 18.51
     - 26.72, 18.51
   * - saturated host output: host rate, longest wait above unloaded
     - 20.2, 32
     - 20.2, 32
   * - cells synthesized, top / ``link_port``
     - 29,030 / 13,568
     - 29,171 / 13,729
   * - cells without taps and fill, ``link_port`` / top
     - 15,086 / 49,381
     - 15,181 / 49,208
   * - top hold buffers: SRAM, partition, SI, port, other, all
     - 156, 22, 46, 654, 32, 910
     - 232, 10, 50, 589, 61, 942
   * - scan flops on the chains, each partition / all
     - 3,512 / 23,345
     - 3,376 / 22,801
   * - power on the workload, top / ``link_port``
     - 192.36 / 21.94 mW
     - 191.81 / 21.74 mW
   * - setup, hold at sign-off, top / ``link_port``
     - +13.3/+9.9, +70.0/+1.9 ps
     - +51.2/+7.6, +54.3/+8.0 ps
   * - flat core_clk setup (SS), hold (FF)
     - +19.2, +10.1 ps
     - +34.0, +8.9 ps
   * - gates, insertion, skew across the hierarchy
     - 266.1 to 280.7, 433.8, 81.1 ps
     - 266.8 to 278.5, 454.4, 90.6 ps
   * - core_clk port register skew, SS / TT / FF
     - 42.0 / 29.7 / 23.9 ps
     - 38.5 / 27.3 / 28.9 ps
   * - cfg_clk insertion, share of core_clk flops gated
     - 393.7 ps, 98.0%
     - 395.8 ps, 98.0%
   * - AXI4-Lite master's budget, SS / FF
     - +150.6 / +87.0 ps
     - +147.7 / +83.6 ps
   * - static drop, top / partition
     - 1.88% / 0.33%
     - 1.87% / 0.33%
   * - SLVT, partition / top
     - 8.1% / 8.8%
     - 5.6% / 10.3%
   * - mutants all/control, top / ``link_port``
     - 90/95%, 90/95%
     - 86.7/95%, 93.3/100%
   * - coverage, lines and branches, top
     - 100%, 99.8%
     - 100%, 99.8%

What was not checked
====================

- The rx reset check with rx_clk stopped tells release 1.3 apart only with a clock that
  restarts 2 ns or more after the release, outside the integration notes.
- ``proof-read_valid_reset`` proves top mutant 9 on a FIFO 2 bits wide; at 66 bits its
  induction had not ended after 5 minutes.
- Top mutant 1 and ``link_port`` mutant 8 rest on arguments, not proofs (design review,
  section Surviving mutants).
- The move of the top's worst setup path and the longer clock trees were read from
  sign-off's and the trunk report's summaries and not traced further.
