==========================
Cardston-NIC design review
==========================

The plan of Cardston-NIC was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets. Every finding
below has a failing case, and every fix is part of the plan and the interface
specification. Findings R1 to R11 come from the first review of the plan. S1 to S6 come
from a second review of the link protocol, the region stop and the host streams, made
after the fixes of the first. T1 and T2 come from the review of release 1.0's layout, and
changed the plan's partition pins and cfg_clk's tree. R12 to R16 come from the review of
release 1.2's host send queues (section Release 1.2), and R17 and R18 from the review of
release 1.3's link packet start, send order and region stop (section Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Packet 10 fails its CRC. Packets 11 to 14 each draw NAK(10) and each NAK
       restarts the replay, so copies of 10 draw further NAKs. The link falls to one
       packet per 40 link cycles and does not recover under load.
     - high
     - One NAK per expected number, later out-of-sequence packets dropped silently,
       duplicates answered with an ACK, and a NAK for a number already gone back to
       ignored.
     - Progress property of the message model. Bench run ``errors``, with CRC errors and
       lost words under full load, after which each link returns to 8 link cycles per
       packet (``recovered_link_packet_cycles`` 8.00).
   * - R2
     - Charging every transmission leaks the credits of packets dropped at the header.
       Charging first transmissions only, while returning a credit for both the failed
       copy and its replay, adds a credit per error until a 17th packet overflows the
       16-slot queue.
     - high
     - A credit follows a sequence number. A first transmission spends one, a replay
       none, and the receiver returns it when an accepted or nullified packet's slot
       drains, never for a failed copy. INIT grants the free slots.
     - Credit conservation invariants of the message model. Bench runs ``errors`` and
       ``partner_faults``, which check after recovery that the sender's credits equal the
       receiver's free slots.
   * - R3
     - With the transmit FIFO as the only buffer behind a link output, a packet to a
       busy link holds its crossbar input for about 11 core cycles. When most host
       packets go to loaded links, a host input needs 10.3 cycles per packet against 9.
     - high
     - The replay buffer is also the transmit store, written at crossbar speed with a
       bypass when empty. The crossbar's credit for a link output is a free transmit
       slot.
     - Bench run ``host_mix``, in which every host sends 7 of 9 packets to fully loaded
       links, holding each host port to 9 core cycles per packet
       (``mix_host_packet_cycles`` 9.00). The run loads the links from the hosts only.
       With link-to-host traffic added at 74% of the host outputs' capacity, waits at
       the outputs bring the hosts to 9.8 core cycles per packet.
   * - R4
     - Per-word credits through the transmit FIFO made a loop of 6.3 to 7.6 link
       cycles. Depth 6 gave one packet per 9.3 link cycles, and depth 8 kept 0.4 word
       of margin.
     - high
     - With the transmit store of R3 the crossbar's loop no longer passes through the
       FIFO. The FIFO's own loop is 3.4 to 5.1 tx cycles, and 6 entries sustain the link
       rate (plan, section Clock-crossing FIFOs).
     - ``make bench-depth6``, outside sign-off: runs ``workload``, ``host_mix``,
       ``errors`` and ``link_resets`` with ``FIFO_DEPTH`` 6 in all four partitions
       (``link_packet_cycles`` 8.00).
   * - R5
     - A tx reset at the partner cuts a packet after four words. The local crossbar
       output stays locked to that input for eight words, and with no further traffic
       seven inputs wait for it forever. A later header would leave as word 5 of the old
       packet.
     - high
     - INIT, a reset of any domain of the receiving port, an early header or the
       receive timeout ends an open packet nullified. The queue's read side supplies
       the missing words, so the PHY is never stalled.
     - Bench run ``partner_faults`` (a partner reset after four words, a partner silent
       after five) and ``link_resets`` (a local rx reset and tx reset in mid-packet).
   * - R6
     - Host2 is stopped. A packet for host2 at the head of link 0's in-order queue never
       gets a grant, and link 0 stops until host2 restarts.
     - medium
     - Before a gate closes, the region's crossbar output discards, granting without
       credits and counting the drops, so packets queued for it at the host ports
       drain and free their slots.
     - Bench run ``region_stop``, which stops host2 with traffic addressed to it and
       checks the other ports' rates and the drop count. Bench run
       ``region_stop_queued``, which stops a host with packets queued for it at
       another host port and checks that their slots come back.
   * - R7
     - A core reset after beat 10 of a 32-beat message. The neighbour still holds beat
       11, which the in-port takes as a descriptor, and beats 12 to 32 leave with a
       route made of payload bits.
     - medium
     - After reset the in-port discards beats up to the next descriptor (S6), and the
       neighbour's stream logic shares ``core_rst_n``.
     - Bench run ``core_reset``, with a core reset after beat 10 of a 32-beat message
       and a descriptor and a register read in the first cycle after reset.
   * - R8
     - Link 2 is stopped with both receive FIFO pointers at 5. An rx reset clears the
       write pointer while the core side has no clock, and on restart the reader sees 11
       stale entries.
     - medium
     - A partition's gate is held open while any of its resets is asserted and for 16
       core cycles after, so that both FIFO sides leave reset with running clocks. A
       disabled link also holds both FIFOs in reset (S4).
     - Bench run ``region_stop``, which stops link 2, resets both its link domains,
       restarts it and checks that no stale word emerges.
   * - R9
     - In a 330 um box the east arm leaves 63 um beside link2 and link3 for four 256x128
       SRAMs, which need 66.9 um side by side or 168 um stacked, before halos, pin
       channels and host logic.
     - high
     - The east arm is sized from a partition, four SRAMs and two shared pin channels,
       and the box from the content at 54% (plan, section Sizes). The top placement
       of release 1.1 has an east arm of 200.88 um in a box of 390.42 x 313.74 um.
     - Runs ``cardston_nic-first-placement`` and
       ``cardston_nic-placed-partition-views``, and the routed top, with all SRAMs and
       partitions placed legally and no router violation. ``make cardston_nic-check``
       holds the places, pin channels and keep-outs on the placed and routed top.
   * - R10
     - Gate outputs may differ by 40 ps and each partition may have 80 ps of skew, so two
       partitions span 120 ps against 100 ps. Ungated enable flops at about 50 ps widen
       it further.
     - medium
     - Partitions are built to 60 ps of skew, and the enable flops sit late, at the
       gated insertion. The cfg_clk divider hangs on the trunk's root, since it makes
       cfg_clk and is no core_clk sink (plan, section Clocks).
     - Trunk report on the routed top.
   * - R11
     - The top's 12 SRAMs have 1,424 inputs needing about five hold buffers each, about
       7,100 cells, on top of a datapath of 12,000 to 15,500 cells.
     - medium
     - The top is sized for 20,000 cells, and SRAM clock pins are hung on the register
       tree after it is built, which roughly halves the hold buffers.
     - Synthesized and routed cell counts of the top in the run table.
   * - S1
     - Link control words had no error check. A flipped ACK bit frees an unacknowledged
       packet, a flipped type bit forges a control word, and a lost credit return is
       never resent.
     - high
     - CRC-32 in every control word. A header's acknowledge and credits apply only after
       its trailer passes. Acknowledges and credits are cumulative counts, and ACK words
       repeat while the link is idle.
     - Message model, and bench run ``errors``, which corrupts control words as well as
       packets.
   * - S2
     - A failed copy still holds its queue slot while it drains, so its replay can
       arrive with no free slot and overflow the receive queue.
     - high
     - An in-sequence packet that finds no free slot is dropped without ACK or NAK, and
       the replay timer resends it.
     - Message model and bench run ``errors``.
   * - S3
     - A nullified packet sent behind a link error lost its credit for good.
     - high
     - A nullified packet keeps its number, transmit slot and credit and is replayed as
       nullified. The receiver advances past it, acknowledges it and returns its credit
       when it drains.
     - Message model and bench runs ``errors`` and ``partner_faults``.
   * - S4
     - Stopping a link partition's core clock let its receive FIFO wrap and mix packets.
     - high
     - A disabled link holds both FIFOs in reset, so nothing is written while the core
       side is stopped. Enabling it flushes both FIFOs with all clocks running and takes
       the link through INIT. Software disables the link before clearing its clock
       enable.
     - Bench run ``region_stop``, which stops and restarts link 2 while its partner keeps
       sending.
   * - S5
     - Host outputs were said to miss 355 ps with the planned insertion delay.
     - none
     - The case does not hold. Port budgets count from the mean clock arrival at the
       port registers, and the abutting neighbour is clocked from the same trunk at the
       same insertion, so the insertion delay uses none of the budget. The clocks check
       holds port registers within 30 ps of their mean.
     - Timing and clocks checks of sign-off on the routed top.
   * - S6
     - The first complete host message after every core reset was discarded, because
       the in-port could not tell a cut message from a new one.
     - medium
     - ``hostH_in_first`` marks the descriptor beat, and after reset the in-port discards
       only beats before the next first. ``hostH_out_first`` is added to the out-stream
       for the same reason at the neighbour.
     - Bench runs ``core_reset`` and ``host_rules``.
   * - T1
     - ``link_port`` took ``rx_clk`` and ``tx_clk`` on its core-side edge. At the top
       ``rx_clk`` crossed the partition while the receive words entered at the link
       edge, so ``u_link0`` and ``u_link1`` took 714 hold buffers on their receive
       inputs.
     - medium
     - Each link clock enters on the link edge, in the middle of its own words, and the
       top's link clock ports follow (plan, section Partition).
     - Run ``hold-4``, in which the partition class of hold buffers fell from 277 to 20.
       The floorplan check holds the link clocks to the link edge.
   * - T2
     - ``cfg_clk_out`` was a sink of cfg_clk's tree and left the block after the mean
       arrival at the AXI4-Lite registers (-17.7 ps at the slow corner), so the
       AXI4-Lite master had no room for a clock tree of its own.
     - medium
     - ``cfg_clk_out`` leaves the cfg_clk gate on a branch of its own, and the cfg_clk
       registers are delayed to their core_clk partners, so that the master has at
       least 100 ps at the slow corner and 50 ps at the fast corner (plan, section
       Clock trunk).
     - ``make scripts-port-clocks``, which fails under those bounds, on the routed top
       (125.6 and 71.4 ps in run ``release-1.1``).

Release 1.2
===========

Release 1.2's plan for host send queues was reviewed against the requirements, the rest
of the plan and the design as built, by working cases through it. The results in the
last column are from sign-off's bench on commit 8c59b82 (23 of 23 items) and the runs
named there.

Release 1.3 removed the per-output queues, the free map, the busy vector and the hold
bound, and the host ports send in closing order again, keeping the staging read
schedule of R13. As built, release 1.2 gave 10.10 core cycles a packet at the hosts and
9.08 link cycles at the links in the loaded host mix (run record Host send queues under
link-to-host load). A trial on a copy of release 1.2 in closing order, with link packets
for a host started on their fourth word, gave 8.71 and 8.00 (plan, section Host send
side), so the choice on the busy vector gained nothing. The findings that concern the
removed logic are closed by its removal, as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - A busy bit set only while its output is locked reads clear in the grant cycle.
       Link 2 is granted output 5 (host1) in cycle g, the bit reads clear at the host
       port in g+2, and host0 starts a packet for host1 whose header requests in g+4,
       while link 2 holds the output at link pace until about g+10. About half of the
       packets started on a clear bit meet a busy output and wait about 6 cycles, 0.7
       cycle a packet of the 0.9 to be removed.
     - high
     - The bit is also set while the head of another crossbar input requests the
       output, which covers the grant cycle and the headers already waiting. The host
       port registers the vector once.
     - Bench run ``host_mix`` of sign-off with link-to-host traffic
       (``+mix_link_packets=240``), whose figures the top's limits hold:
       ``bench_mix_host_packet_cycles`` at most 9.0 and
       ``bench_mix_link_packet_cycles`` at most 8.0. Missed, 10.10 and 9.08: a bit
       that has just cleared still meets the next link packet, because link packets
       hold a host output 9 cycles at link pace and leave gaps of about 6 (run record
       Host send queues under link-to-host load). Closed by the removal of the busy
       vector in release 1.3.
   * - R13
     - While a message streams in, the row writer takes the staging port every other
       cycle. Three rows of the next packet then need five port cycles, so reading
       every row ahead would choose the packet about six cycles before its boundary,
       on a bit about 10 cycles old.
     - high
     - The packet is chosen at the boundary. Its header and first row are read into a
       128-bit row register in that cycle, or in the next when a row write has the
       port, and each later row two cycles before its first word.
     - The same run with the load probe (``make bench-host-mix-links``), whose count
       of cycles with an empty head must be 0 or explained. Met: 0.00 at every host
       input, which moves its words in 7.98 to 8.04 cycles a packet. The workload's host
       rate is 8.00 (9.00 at release 1.1). The choice at the boundary was removed in
       release 1.3, and the read schedule stays, covered by the same run.
   * - R14
     - The host mix feeds each link from one host at a time with seven of its nine
       packets. A host at 9.0 core cycles a packet sends a link packet every 11.57 core
       cycles, 8.04 link cycles, so the link goal fails while the host goal passes.
       Release 1.1's 9.80 gives 8.75 by the same rule (8.71 measured).
     - medium
     - The send side is sized for 8.96 core cycles a packet under this load,
       8 x 1.44 x 7 / 9 (plan, section Rate under link load).
     - Bench run ``host_mix`` of sign-off with link-to-host traffic, as for R12,
       meeting both limits. Missed at release 1.2, as for R12. The sizing stands in
       release 1.3 and is covered by the same run (R17).
   * - R15
     - Links 0 and 1 send back to back to host1, so a header always waits when output
       5 unlocks and its bit never clears. Host0 closes a 12-beat message to host1 and
       goes quiet, or its enable is cleared before a region stop. Nothing passes its
       oldest packet, so a bound on pass-overs never fires, and both packets wait as
       long as the links keep sending.
     - medium
     - The bound counts the cycles in which the port's oldest closed packet is held,
       whether the send side is sending or idle. After ``HOLD_BOUND`` cycles the packet
       is started whatever the vector says.
     - Bench runs ``busy_output``, in which links keep one host output busy while a
       host sends to it and to links, and ``busy_output_quiet``, in which the host
       then sends nothing else. Every packet for that output must arrive, in order,
       within the measured path, ``HOLD_BOUND`` and 56 cycles of its close (111 cycles),
       and none sooner than 47 while the links send. Both pass (run
       ``host_rules,busy_output,busy_output_quiet``); each fails on a copy whose bound
       never fires or counts pass-overs. Closed by the removal of the hold bound in
       release 1.3. Both runs stay, restated for closing order, and
       ``saturated_output`` bounds the wait at a busy output (plan, section Wait at a
       busy output).
   * - R16
     - ``in_ready`` cannot depend on the descriptor, so a host that sends only to one
       busy output fills one queue with nearly all 64 slots. Rings would need
       8 x 64 x 6 = 3,072 flops a port, 12,288 for four. A free list emptied at reset
       leaves no free slot, and ``in_ready``, which needs four, never rises.
     - medium
     - Linked lists with a next pointer per slot, and a core reset that marks all 64
       slots free.
     - Bench run ``queue_reset``, a core reset with all eight queues holding packets,
       after which the in-port accepts a message within 32 cycles. It passes (run
       ``core_reset,queue_reset``) and fails on a copy whose free map is empty after
       reset. The top synthesizes to 38,289 cells (27,448 at release 1.1), with the
       links in the descriptor queue's spare rows. Closed by the removal of the linked
       lists and free map in release 1.3, whose ring of slots a core reset empties.
       ``queue_reset`` stays.

Two faults of the plan's text came out of the bench and synthesis, not the review. A bit
that also counts the port's own packet stopped a host that streams to one output after
every packet, 12.00 core cycles a packet in the workload, so the vector left out each
input's own lock and request. Close stamps
sized for the 64 packets that can be queued at once misordered the queue heads, because
packets for clear outputs keep closing and leaving while an older one waits, so the
stamps became 10 bits, and sign-off's random run with seed 2 and ``busy_output`` caught
the 7-bit stamps. Both concern logic that release 1.3 removed.

Release 1.3
===========

The plan's sections Host send side and Region stop were reviewed against the
requirements, the plan and the design of release 1.2, by working cases through them.
The review found the round-robin wait bound, the staging read schedule, the timing of
the new enable paths and the documented stop order sound. Every fix below is in those
sections and in the interface specification, sections Reception and Region stop.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - Packet H for host 1 and packet L for link 2 arrive back to back on one link, with
       both outputs idle. H's last word is written in cycle T and its eight words are
       read in T+1 to T+8. If H starts only once whole, L's header reaches the
       ``to_xbar_`` register at T+11 instead of T+3 through the bypass, and L takes 23.6
       to 25.2 core cycles from pin to pin against the limit of 24. The hop probes of
       the workload cross an empty queue, and the loaded host mix has no link-to-link
       traffic, so neither shows it.
     - high
     - A packet for a host output starts once four of its words are stored, or once it
       has ended with fewer. At 1.44 core cycles a link word its later words are stored
       before a reader at one word a cycle needs them, the host output is still held
       for eight cycles, and L waits about two cycles more (plan, section Link packets
       for a host output).
     - Bench run ``link_behind_host``, in which a packet for a link output sent
       directly behind one for a host output on the same link must reach its link's
       pins within 24 core cycles and prints its latency. It fails on a copy whose
       host-bound packets start only when whole (24.27 core cycles). The loaded host
       mix in sign-off (``host_mix`` with ``+mix_link_packets=240``), with its goals of
       9.0 and 8.0.
   * - R18
     - Host 2 holds 20 packets in its receive staging buffer, and its neighbour takes a
       beat every cycle. Software clears ``HOST_ENABLE``, sets discard and clears the
       clock enable. Nothing waits at host 2's crossbar input, so a gate that closes on
       a quiet input closes at once, with about 140 cycles of out-stream left.
       ``out_valid`` freezes high and the neighbour takes the same beat on every cycle
       of the stop, and a ``from_xbar_credit`` frozen high adds a credit at output 6
       every cycle, about 124 free slots counted against 64 after a stop of 60 cycles.
       A link region fails the same way while a cleared ``LINK_ENABLE`` returns the
       slots of 40 unacknowledged packets one a cycle.
     - high
     - A cleared clock-enable bit sends the region a stop request, and the gate closes
       only once the region reports itself parked, with every output that running
       logic samples at its idle value, nothing owed and nothing partly sent or taken.
       The crossbar and registers region parks with no packet held, none granted, no
       credit owed and every packet credit back, after 6 quiet cycles, and every port
       starts no packet while its request stands (plan, section Region stop).
     - Bench runs ``region_stop_waiting`` and ``region_stop_link_waiting`` (a host
       region and a link region stopped while a packet waits at its crossbar input),
       ``region_stop_out_busy`` (a host region stopped while its out-stream is busy),
       ``region_stop_unacked`` (a link region stopped with unacknowledged packets),
       ``region_stop_crossbar`` (the crossbar and registers region stopped with
       traffic in the crossbar) and ``region_stop_crossbar_running`` (the same while
       every port sends), all in sign-off's bench. Each checks after the restart that
       every packet arrives exactly once, that no beat repeats, and that credits and
       byte counters add up. The first five fail on release 1.2, and on a copy of
       release 1.3 whose gates close without the parked report.

Surviving mutants
=================

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and
the testbench must catch 26 and 14 of them. The draw follows the RTL, so release 1.4, whose
link sides enter reset at its assertion, drew anew at both levels. The counts below come
from sign-off's mutant runs on the RTL and bench of release 1.4 (run ``release-1.4-record``)::

   signoff run signoff/cardston_nic.toml --only mutants -j 4
   signoff run signoff/link_port.toml --only mutants -j 4

.. list-table:: Mutants caught
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``cardston_nic``
     - 26 of 30
     - 19 of 20
   * - ``link_port``
     - 28 of 30
     - 20 of 20

``link_port`` 95 lifts the transmit FIFO's reset from the transmit link control's reader.
The reset term of its five registers is one gate in sign-off's netlist, so the mutant keeps
a packet's reader running through the reset. The bench's transmit reset watch catches it
in run ``link_resets``, where a body word (``8e93ba50c2e1113c``) leaves 17 tx_clk edges
after a reset in mid-packet, before the new INIT.

The survivors in the last table change nothing at the ports, or, where the table says so,
rest on an argument that is not a proof. Where a proof is named, it is a proof by
k-induction on a miter of the logic and a patched copy of it that carries the mutant as
sign-off's netlist has it, under the stated properties of the logic around it. Each miter
compares the outputs that leave the logic and the pins of its SRAMs, and holds the
registers of the two copies equal except where the mutant's change may still stand
(``read_valid`` through a reset, say). The SRAMs give both copies the same free word at
each read. For the two proofs of ``host_send`` the descriptor queue keeps its read
register, which holds the word until the next read, since both mutants turn on what that
register holds. Every property restricts only inputs and can always be met, so none can
make a proof vacuous. ``make proofs`` runs the proofs and passes only when every
k-induction succeeds, so an unknown, a timeout or a failure fails it. ``make
proofs-test`` runs each proof without its properties, and each must end with a
counterexample. It also fails when a folder of ``tests/cases/proofs``, which holds the
miters, patches and scripts, is missing from the list of proofs or the list names one that
has no folder. Both run in CI.

.. list-table:: Proofs (``make proofs proofs-test`` on the RTL of release 1.4, 21 s in all)
   :header-rows: 1
   :widths: 16 12 36 8 28

   * - target
     - mutant
     - logic and properties
     - proof
     - without the properties
   * - ``proof-core_reset_sync``
     - ``link_port`` 10, ``cardston_nic`` 23
     - ``link_port`` with both FIFOs cut at their core sides. The receive FIFO's read_valid
       is low in the cycle after its read side's reset, the transmit FIFO shows no room
       while its write side is in reset, the crossbar sends no word and no credit in the
       cycle after its own reset, and ``cfg_stop`` is low while the core logic is in
       reset. The top's clock control holds every stop request low until 16 cycles after
       the core reset's release. Without the last property the induction fails, since
       the mutant's early cycle would take a stop request that the original drops.
     - pass, 9 s, depth 3
     - fails at step 3, 7 s
   * - ``proof-read_valid_reset``
     - ``cardston_nic`` 9
     - ``async_fifo`` and its mutant, both sides on one clock, 2 bits wide (the mutant
       touches no data bit; at 66 bits the induction had not ended after 5 minutes). The
       word that ``link_port`` takes, ``read_valid`` while the link is not quiet, is
       compared with ``read_data`` and ``write_free``, given that the link is quiet while
       the read side is in reset and in the cycle after it.
     - pass, 1 s, depth 3
     - fails at step 0, 0 s
   * - ``proof-descriptor_read``
     - ``cardston_nic`` 18
     - ``host_send`` and its mutant, with the ``crossbar_input`` of depth 6 that the
       original feeds on the same reset, whose credits go to both copies, and an arbiter
       that grants only an input whose head is a header. The miter also proves that a
       started packet's header has a word credit in the cycle after its start, and holds
       the six words and credits of the loop as invariants. ``to_xbar_data`` is compared
       while ``to_xbar_valid`` is high.
     - pass, 1 s, depth 4
     - fails at step 2, 1 s, at the six-word credit loop
   * - ``proof-count_load``
     - ``cardston_nic`` 91
     - ``host_send`` and its mutant, from a reset, with every output compared in every
       cycle.
     - pass, 1 s, depth 3
     - without the reset in the first cycle, fails at step 1, 1 s

With 8 word credits and an input of depth 8, the miter of ``proof-descriptor_read`` finds
a header that differs at ``to_xbar_data`` 16 cycles after reset, since a whole packet can
then leave before its header is granted. That check was run once by hand and is not part
of ``make proofs-test``.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 12 18 20 50

   * - level, number
     - place
     - mutation
     - why it changes nothing at the ports
   * - ``cardston_nic`` 1
     - ``link_state.sv`` line 44, ``u_link3``
     - ``link_reset`` stuck at 0 in ``quiet``
     - Argued, not proved. The quiet timer is loaded with ``REPLAY_TIMEOUT`` in every
       cycle of a link reset, so only the first cycle of a reset that leaves the receive
       FIFO running (a tx reset) changes. A word taken then meets the clearing: a header
       opens a packet that is ignored, ACK and NAK apply only in UP, and the credit of an
       INIT is replaced by the INIT that brings the link up. Since release 1.3 an open
       packet also holds ``stat_parked`` low (parked condition, "open from the link"), so
       if link 3's own region stop stands when such a tx reset forces its gate open, and
       a header waits in the receive FIFO's read register, the region parks when INIT or
       the receive timeout ends the ignored packet, up to 64 cycles late. The bench
       cannot place that header. A probe bench stopped link 3's region under traffic and
       reset its tx side 40 times, and the region parked again 35 or 36 cycles after
       each release with and without the mutant. With ``REPLAY_TIMEOUT`` at 0, which the
       specification rules out, words are taken during the whole reset, and an INIT in
       its last cycle acts one core cycle early. Before release 1.3, 300 tx resets of link
       3 with the partner reset as well showed no output difference at
       ``REPLAY_TIMEOUT`` 1, 40 and 1024.
   * - ``cardston_nic`` 9
     - ``async_fifo.sv`` line 113, ``u_link1`` receive FIFO
     - ``read_valid`` never cleared by the read side's reset
     - The flag then follows the FIFO's empty test through a reset, against a stale write
       pointer. ``link_port`` takes a word only while the link is not quiet, and the link
       is quiet while the read side is in reset and for ``REPLAY_TIMEOUT`` cycles after
       it, because the quiet timer is loaded with ``REPLAY_TIMEOUT`` in every cycle of the
       reset and the specification keeps that above 0 (its reset value is 1,024). From the
       second cycle after the reset the two flags are equal. Proved by
       ``proof-read_valid_reset``.
   * - ``cardston_nic`` 18
     - ``sram_2p_128x64.sv`` line 12, ``u_host2`` descriptor queue
     - read enable stuck at 1
     - The queue is then read in every cycle at ``start_pointer``, which moves on at each
       start, so its read register holds a started packet's header in the cycle after
       the start only. The header leaves in that cycle, since it always has a word
       credit: a packet's 8 words need the 6 credits to come back, so the packet before
       has been granted, and a granted packet drains one word a cycle. Proved by
       ``proof-descriptor_read``. A probe of every host's send side found no cycle at the
       header without a credit in any of the 12 runs of sign-off's bench. Outside a
       packet only ``to_xbar_data`` changes, with ``to_xbar_valid`` low. The crossbar
       input takes that word into its head register as not valid only after the
       packet's last word has left it, and by then the output has unlocked, so no
       output steers it.
   * - ``cardston_nic`` 23, ``link_port`` 10
     - ``reset_sync.sv`` line 11, ``u_core_reset_sync`` (of ``u_link3`` at the top)
     - ``stage1`` never reset, so the core logic leaves a core reset one cycle early
     - In that cycle both FIFO core sides stay in reset for 4 more cycles, so no word arrives
       and ``link_reset`` holds the link state, and the crossbar, on its own synchronizer,
       sends no word and no credit. The early cycle loads ``replay_timeout``, takes
       ``cfg_stop``, which is still low, and sets ``to_xbar_data`` with ``to_xbar_valid``
       low, which the crossbar, still in reset, drops, and the quiet timer takes the early
       ``replay_timeout`` in the cycle after, while the link is still held in reset.
       Proved by ``proof-core_reset_sync``.
   * - ``cardston_nic`` 91
     - ``host_send.sv`` line 230, ``u_host3``
     - ``step == 3'd0`` stuck at 1 where ``count`` is loaded
     - ``count`` is then loaded from the header at every word that leaves, not only at the
       header. The descriptor queue is read only at a start, so the header stays in its
       read register until the packet's last word has left, and each later load writes
       the value that ``count`` already holds. Proved by ``proof-count_load``.
   * - ``link_port`` 8
     - ``async_fifo.sv`` line 79, ``u_tx_fifo``
     - bit 0 of ``write_free`` inverted
     - Argued, not proved, and the ports do change. The transmit link control reads only
       whether ``write_free`` is 0. With the mutant it reads 0 at 15 words, where the
       original does at 16, and it can never reach 16 words, so the FIFO acts as one of 15
       entries. Words leave at the link's pace either way, and only their timing moves:
       a control word written behind a full FIFO can leave one link cycle earlier. The
       specification accepts any ``FIFO_DEPTH`` from 6 to 16, and the bench's runs at
       depth 6 pass (``make bench-depth6``), so no check of behaviour that the
       specification defines can tell the mutant from a legal design.
