==================
Cardston-NIC plan
==================

Cardston-NIC is the network engine of a cluster-interconnect NIC. Four link ports and
four host ports meet in a self-routing 8x8 crossbar with 64-bit ports. Packets of 64
bytes are source-routed, checked by CRC-32 on every link, acknowledged by sequence
number and resent from a replay buffer when a link corrupts or loses them. The design
is built in ASAP7 and signed off at 1.125 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface specification,
and what the surrounding chip must provide is given in the integration notes.

Levels and units
================

The design has two levels. The hardened partition ``link_port`` is placed four times,
and the top ``cardston_nic`` holds the host ports, the crossbar, the configuration
registers and the clock trunk.

.. list-table::
   :header-rows: 1
   :widths: 14 18 44 12 12

   * - level
     - instances
     - units
     - planned cells
     - SRAMs
   * - ``link_port``
     - ``u_link0`` to ``u_link3``
     - receive front end, receive link control, receive queue, transmit link control,
       replay buffer, transmit back end, two clock-crossing FIFOs, reset synchronizers
     - 20,000 each
     - one 128x64 two-port, one 256x128
   * - ``cardston_nic``
     - top
     - ``u_host0`` to ``u_host3`` (``host_port``), ``u_xbar`` (``crossbar``),
       ``u_regs`` (``cfg_regs``), ``u_clock`` (``clock_ctrl``), reset synchronizers
     - 20,000 of its own
     - per host port one 128x64 two-port and two 256x128

The 20 SRAMs are the kit's ``fakeram_256x128`` (12, single port, 16.72 x 84.0 um) and
``fakeregfile_128x64`` (8, one write and one read port, 8.36 x 33.6 um). Each sits
behind a wrapper (``sram_1p_256x128``, ``sram_2p_128x64``). Both ports of the register
file are clocked by core_clk. The requirements give the top 15,000 cells of its own.
The plan sizes it for 20,000, because the 1,424 data, address and control inputs of
its 12 SRAMs need hold buffers (design review R11).

.. list-table:: Uses of the SRAMs
   :header-rows: 1

   * - SRAM
     - where
     - organisation
   * - 256x128 replay buffer
     - each ``link_port``
     - 64 packet slots of 4 rows, each row two 64-bit words
   * - 128x64 receive queue
     - each ``link_port``
     - 16 packet slots of 8 words
   * - 256x128 send staging buffer
     - each host port
     - 64 packet slots of 4 rows, the six payload words in rows 0 to 2
   * - 256x128 receive staging buffer
     - each host port
     - 64 packet slots of 4 rows, all eight words
   * - 128x64 descriptor queue
     - each host port
     - 128 descriptors

Data path and throughput
========================

A packet from a link is registered, stripped of idle words and written into the
receive clock-crossing FIFO on rx_clk. On core_clk the receive link control checks
its sequence number and writes it into the receive queue, which offers it to the
crossbar before its trailer has arrived (cut-through). The crossbar steers it by the
current hop of its route to a host port's receive staging buffer or to another link's
transmit store. The transmit store is the replay buffer. It is written at one word per
core cycle and read at the link's pace into the transmit FIFO, and the transmit back
end inserts the CRC on tx_clk. A host port stores a message's descriptor and payload,
cuts the payload into packets and offers them to the crossbar, and it sends packets
from the crossbar to its out-stream.

The rates that the requirements ask for follow from the widths below.

.. list-table::
   :header-rows: 1

   * - path
     - required
     - capacity
   * - link, each direction
     - one packet per 8 link cycles (10.24 ns)
     - one word per link cycle, control words only in gaps
   * - host port, each direction
     - one packet per 9 core cycles (8.0 ns)
     - each single-port staging SRAM at most 8 accesses per packet (send 3 writes and 3
       reads, receive 4 writes and up to 4 reads), so 8 of 9 cycles
   * - crossbar output
     - the faster of the two above
     - one packet per 8 core cycles
   * - transmit store
     - 4 row writes per 8 core cycles and one row read per 2 link cycles
     - 0.85 of its cycles used at full load

Latency
=======

The uncontended latency from a header word at one link's rx pins to that header at
another link's tx pins is at most 24 core cycles. It is counted from the rx_clk edge that
samples the header into the input register to the tx_clk edge that launches it from the
output register. One link cycle is 1.44 core cycles, and each crossing is counted at its
worst phase.

.. list-table::
   :header-rows: 1
   :widths: 52 12 10 14

   * - stage
     - clock
     - cycles
     - core cycles
   * - input register, idle drop, framing and CRC check, FIFO write
     - rx_clk
     - 1
     - 1.4
   * - pointer synchronizer (two stages) and FIFO output register
     - core_clk
     - 3
     - 3.0
   * - queue write stage, ``to_xbar_`` register through the empty-queue bypass
     - core_clk
     - 2
     - 2.0
   * - crossbar input register, grant and steer into the output register
     - core_clk
     - 2
     - 2.0
   * - ``from_xbar_`` register, FIFO write through the empty-store bypass
     - core_clk
     - 2
     - 2.0
   * - pointer synchronizer (two stages) and FIFO output register
     - tx_clk
     - 3
     - 4.3
   * - CRC insertion and output register
     - tx_clk
     - 1
     - 1.4
   * - total
     -
     -
     - 16.2

A queue or store that is not empty adds 2 core cycles on its side, because the word is
then read from the SRAM. A packet for a link output that follows one for a host output
in the receive queue also waits for that packet's last word to be read (section Host
send side). The testbench's workload run measures the worst of 20 probe
packets between all pairs of links, and gave ``hop_latency_cycles`` 15.58 in Verilator
and in the four-state simulator, against the limit of 24. The same run gave
``link_packet_cycles`` 8.00 (limit 8) and ``host_packet_cycles`` 9.00 (limit 9). The
margin of about 8 core cycles covers a stage added for timing at the crossbar's
converging inputs.

Host send side
==============

Each host port sends its closed packets to the crossbar in the order in which they were
closed, from one queue over the 64 slots of its send staging buffer, and reads each
packet's rows early enough that its words leave at one a cycle while the in-port writes
rows. Each link's receive queue starts a packet for a host output only once four of its
words are stored, so that a link packet holds a host output for eight cycles. Both are
sized for the host mix with link-to-host load below.

Release 1.2 sent around busy outputs instead, from a queue per crossbar output chosen on
a busy vector from the crossbar. Under that load it gave 10.10 core cycles a packet at
the hosts and 9.08 link cycles at the links, because link packets still held the host
outputs at link pace. A trial on a copy of release 1.2 placed the rest of the wait
there. With link packets for a host started only once whole, and nothing else changed,
the figures were 9.30 and 8.12, and with the hold bound at 0, which sends in closing
order, 8.73 and 8.00. With the start on the fourth word, in closing order, they were 8.71
and 8.00, and the workload kept 8.00, 8.00 and a hop latency of 15.63. On release 1.1's
send side the whole-packet start gave 9.69 and 8.65, because its head empties behind row
writes. The busy vector's choice thus gained nothing under any load that the bench
measures, and release 1.3 removed the queues and the vector (section Size).

Rate under link load
--------------------

The goals of the host mix under link load, 9.0 core cycles a packet at every host
in-port and 8.0 link cycles a packet at every link transmitter, hold for the following
load, which the bench's ``host_mix`` run offers with ``+mix_link_packets=240`` (``make
bench-host-mix-links``), and are stated for no other.

- Every host offers each beat at once and takes every out-stream beat at once. Host H
  sends 48 rounds of two messages. In round r it sends 42 payload beats (seven packets
  of six words) to link (H + r) mod 4, then 12 payload beats (two packets) to host
  (H + 1 + r mod 3) mod 4, so each link is fed by one host at a time.
- Every link partner holds 240 packets of six payload words from the start. Its p-th
  packet names host output (K + p) mod 4 for link K, and it leaves four idle link cycles
  after each packet, so it sends at most one packet per 12 link cycles (17.28 core
  cycles).
- Each host output thus takes 52% of a capacity of one packet per 9 core cycles from the
  links, on top of 24% from the hosts.
- A host's rate is the core cycles from the in-port beat that closes its packet 250 to
  the one that closes packet 400 (counted from 0), over 150. A link's rate is the link
  cycles from the header of its packet 150 to that of packet 300 that it sends, over
  150. Each goal is held by
  the worst of the four.

Since a link takes seven of its host's nine packets, a link at 8 link cycles a packet
needs its host at 8 x 1.44 x 7 / 9 = 8.96 core cycles a packet, as a link cycle is 1.44
core cycles. The link goal of 8 in this mix is thus a host rate of 8.96,
and the send side is sized for 8.96 under this load, not for 9. A host at 9.00 would
give 8.04 link cycles a packet (design review R14).

Link packets for a host output
------------------------------

A link delivers a word every 1.44 core cycles. A packet started on its first word
reaches the crossbar at that pace and holds its output for 9.0 to 9.2 cycles for eight
words. A host output takes one word a cycle, and under the load above its outputs were
held by link packets in more than half of their cycles, which the host ports sending to
them lost (run record Host send queues under link-to-host load).

The receive queue therefore starts a packet whose current hop names a host output
(route bit 42 of word 0 set, outputs 4 to 7) once four of its words are stored, or once
it has ended with fewer (interface specification, section Reception). Word k is stored
about 1.44 k core cycles after word 0 and is read k cycles after the start, so the reader
never overtakes the writer if it starts at least 0.44 x 7 = 3.08 cycles after word 0 is
stored. The fourth word is stored 4.32 cycles after the first, which leaves about one
cycle of margin for the phase between the two clocks, and the third, at 2.88 cycles,
falls short at some phases. The reference model's tests check both over all phases. The
packet then leaves at one word a cycle and holds the host output for eight cycles. A
flag per queue slot, taken from bit 42 as word 0 is written, marks the packets that
wait, and is scanned like every other flop.

A packet for a link output still starts on its first word, which keeps the hop latency
of section Latency. A start on the fourth word for every packet took the workload's hop
latency from 15.63 to 22.13 core cycles (run ``link-start-words``). A packet for a link
output directly behind one for a host output in the same queue waits until that packet's
last word has been read. A start only once the host-bound packet was whole would add 8
to 9 cycles there and break the hop limit, and the start on the fourth word adds about
two (design review R17).

A link-to-host packet is staged whole in the host port before its descriptor beat
leaves, so the later start moves its last word, which sets its latency at the host's
pins, by little. The integration notes give the measured latency.

Send order and staging reads
----------------------------

The queue is a ring over the 64 slots, with a close pointer and a start pointer that
each carry a wrap bit, so 64 closed packets read as full. A close writes the packet's
header into the descriptor queue at the row of its slot, and a start reads that row. A
packet takes its slot at its first payload word and frees it when its last word leaves
for the crossbar. ``in_ready`` depends only on the port's enable, its stop request and
its count of free slots, because the port must set it before it sees a message's
descriptor.

At each packet boundary the send side starts the oldest closed packet and reads it on
the schedule below, through a 128-bit row register. As in release 1.1, a row's high word
waits in a 64-bit register (``hold``) while its low word leaves.

.. list-table:: Reads of a packet started in cycle c
   :header-rows: 1
   :widths: 40 60

   * - read
     - cycle
   * - header, from the descriptor queue
     - c
   * - row 0 (words 1 and 2) into the row register
     - c, or c + 1 when a row write has the staging port
   * - row 1 (words 3 and 4)
     - two cycles before word 3 leaves
   * - row 2 (words 5 and 6)
     - two cycles before word 5 leaves

The row writer has the staging port first, because the in-port never stalls a beat. A
write then delays a read by one cycle, which the two cycles of lead absorb. Release 1.1
read each row just before its words left, and its head emptied 0.79 cycles a packet
when a read waited behind a write. Two writes in a row occur only after a cut followed
by a one-beat message, and cost one cycle. A packet takes three row writes and three
row reads (section Data path and throughput), and packets started back to back leave at
one word a cycle, eight cycles a packet.

Wait at a busy output
---------------------

A packet for an output that other inputs hold waits at its crossbar input for its
round-robin grant, and the port's later packets wait behind it. Each of the seven other
inputs is granted the output at most once before it. While the output holds packet
credits, each of those packets holds it for eight cycles, since host packets leave at
one word a cycle and link packets for a host output now do too. A packet for a busy host
output therefore waits at most 7 x 8 = 56 core cycles above its unloaded path, and the
port's later packets as long. A link partner that sends idle words inside a packet
lengthens its packet's hold by those words. The bench's run ``saturated_output`` keeps
one host output saturated with link traffic while a host sends to it and to idle
outputs, records the host's rate and holds the longest wait of a packet for the busy
output to this bound.

Size
----

Release 1.2's send queues took the top from 27,448 synthesized cells of its own at
release 1.1 to 37,684 (runs ``release-1.1`` and ``release-1.2``), 10,236 cells, and the
top's power on the workload from 191.61 to 193.44 mW, 1.83 mW. Of those cells the row
registers and read schedule stay, about 300 a host port, and the rest leave with the
queues.

.. list-table:: Synthesized cells of the top's own logic (estimates for release 1.3)
   :header-rows: 1
   :widths: 60 40

   * - item
     - cells
   * - release 1.1
     - 27,448
   * - row registers and read schedule, four host ports
     - about 1,200
   * - stop requests, parked reports and the crossbar's park count
     - about 200
   * - release 1.3
     - about 28,900
   * - removed with the per-output lists, free maps, close stamps, busy vector and
       hold bound
     - about 9,000

``link_port`` grows by 16 slot flags with their start logic and its parked report, a
few dozen cells on its 13,608. Both levels keep the outlines of release 1.1 (section
Outline). As built, sign-off counts 29,171 synthesized cells at the top and 13,729 in
``link_port`` (run ``release-1.4-record``).

Tests
-----

.. list-table:: Bench runs of the host send side and the link packet start
   :header-rows: 1
   :widths: 26 52 22

   * - run
     - what it drives and checks
     - review findings
   * - ``host_mix`` with ``+mix_link_packets=240``
     - the host mix with link-to-host load, in sign-off, whose
       ``bench_mix_host_packet_cycles`` and ``bench_mix_link_packet_cycles`` the top's
       limits hold to at most 9.0 and 8.0
     - R14, R17
   * - ``make bench-host-mix-links``
     - the same run with the load probe, which counts the cycles with an empty head
     - R14
   * - ``link_behind_host``
     - a packet for a link output sent directly behind one for a host output on the same
       link reaches its link's pins within 24 core cycles, and its latency is printed
     - R17
   * - ``saturated_output``
     - one host output kept saturated by link traffic while a host sends to it and to
       idle outputs, with the host's rate and the wait bound above
     -
   * - ``link_to_host``
     - the latency of a link-to-host packet, and host-bound packets with a bad CRC and
       cut by a link reset in mid-packet
     - R17
   * - ``busy_output``, ``busy_output_quiet``, ``full_every_host``, ``queue_reset``
     - the runs of release 1.2 with one output kept busy by links, with the host quiet
       after its packets for it, with every host's slots full, and with a core reset
       while packets are queued, checking delivery, closing order and free slots
     -

Region stop
===========

A region's clock gate closes only once the region has parked (interface specification,
section Region stop). A gate that closed as soon as the region's crossbar input was idle
would freeze the region's outputs wherever they stood, while running logic samples them
every cycle. A host out-stream whose ``out_valid`` froze high would hand the neighbour
the same beat on every cycle of the stop, and a ``from_xbar_credit`` frozen high would
add a packet credit at the crossbar on every cycle (design review R18). In release 1.2,
whose gates closed at once, a host port stopped while its packet waited at its crossbar
input lost the word credits returned meanwhile, and the output granted to the packet
stayed locked (run ``region_stop_waiting``).

``u_clock`` raises region r's stop request while its ``CLOCK_ENABLE`` bit is clear and
its gate is not forced open by a reset. The region registers the request, finishes what
it has started, starts nothing new and registers its parked report, which reaches the
region's enable flop in ``u_clock`` in one cycle. The enable flop is loaded with the OR
of the reset hold, the bit and the inverted report, so the gate closes at the first
edge at which the report is seen and opens one edge after the bit is set. The report
paths run from gated registers to the enable flops on the ungated branch and are timed
at both corners in both modes with the gate enables (section Clock trunk). ``STATUS``
reads the enable flops, which run on the ungated clock, so it shows a stop of the
crossbar and registers region as well. ``link_port`` takes the request on ``cfg_stop``
and reports on ``stat_parked``, both registered on core_clk on its south edge.

The crossbar and registers region holds the crossbar inputs, so every port stops
starting packets while its stop request stands (the link's ``cfg_stop`` is the OR of its
own request and this one). The crossbar parks once every input has been idle, with no
word credit being returned, and every output has held its 64 packet credits for 6 core
cycles in a row, and it grants nothing while parked. A packet started just before the
ports see the request reaches its crossbar input within two cycles of the request, and
a header that waits at a port for a word credit keeps its input busy, because at least
four of the six credits are then words in the input or on the way. Three quiet cycles
would cover both, and 6 keep three of margin. The crossbar also waits for every packet
credit, because destinations keep returning them and a credit that arrived while its
clock was off would be lost.

.. list-table:: Bench runs of the region stop
   :header-rows: 1
   :widths: 26 52 22

   * - run
     - what it drives and checks
     - review findings
   * - ``region_stop_waiting``, ``region_stop_link_waiting``
     - a host region and a link region stopped while a packet waits at its crossbar input
     - R18
   * - ``region_stop_out_busy``
     - a host region stopped while its out-stream is busy
     - R18
   * - ``region_stop_unacked``
     - a link region stopped with unacknowledged packets
     - R18
   * - ``region_stop_crossbar``, ``region_stop_crossbar_running``
     - the crossbar and registers region stopped with traffic in the crossbar, and while
       the ports send
     - R18
   * - ``region_stop``, ``region_stop_queued``, ``registers``
     - the stops of earlier releases: host2 with traffic addressed to it, link 2 reset in
       both link domains while stopped, a host with packets queued for it, and each
       region's clock stopped and restarted
     - R6, R8, S4

Each of the first five rows checks after the restart that every packet arrives exactly
once, that no beat repeats, and that credits and byte counters add up.
``region_stop_waiting`` failed on release 1.2 and joins sign-off's bench with the others.

Clock-crossing FIFOs
====================

Each link port has a receive FIFO (rx_clk to core_clk) and a transmit FIFO (core_clk to
tx_clk). Both are asynchronous FIFOs with Gray-coded pointers, two-stage synchronizers
(``sync_2ff``) and ``FIFO_DEPTH`` entries of 66 bits. ``FIFO_DEPTH`` is the same for
both. It is the main area lever, about 420 cells an entry, and was set after the first
synthesis, within the accepted range of 6 to 16, to bring ``link_port`` nearest 20,000
cells. That is 16, the top of the range. The pointers count over 2 x ``FIFO_DEPTH``
steps, and for a depth that is not a power of two they use the middle of a wider Gray
sequence, whose two ends also differ in one bit. The floor of 6 follows from the two
pointer loops.

A pointer loop is the time from a write until the writer sees the freed entry. It is a
synchronizer of two stages plus up to one period of phase in each direction, and one
read.

.. list-table::
   :header-rows: 1

   * - FIFO
     - forward
     - back
     - loop
   * - receive
     - write pointer to core_clk and read, at most 3 core cycles (2.67 ns)
     - read pointer to rx_clk, at most 3 rx cycles (3.84 ns)
     - 3.4 to 5.1 rx cycles
   * - transmit
     - write pointer to tx_clk and read, at most 3 tx cycles (3.84 ns)
     - read pointer to core_clk, at most 3 core cycles (2.67 ns)
     - 3.4 to 5.1 tx cycles

The receive FIFO's writer never waits, because the PHY cannot be stalled. Its reader on
the faster clock is never held (the receive link control drops what it cannot queue),
so the writer has at most one word per rx cycle outstanding for the length of the
loop. At 5.1 rx cycles that is 6 words, and a depth of 6 never fills. A write to a full
receive FIFO would be lost, since the PHY cannot wait.

The transmit FIFO's writer is the transmit store's reader in the same partition, which
can always run ahead of the link. The tx_clk reader takes one word per tx cycle, so the
FIFO must hold the words that the reader takes during one loop, 5.1 tx cycles, to never
run dry while the store has data. A depth of 6 sustains one word per tx cycle. The loop
holds only if the store's reader decides a FIFO write from the free count of the same
cycle. A registered write enable adds a core cycle, and a back-to-back simulation of two
partitions then gave 8.35 tx cycles per packet at depth 6 instead of 8.00, so the write
enable is not registered. Should layout require that register, ``FIFO_DEPTH`` must be at
least 8.

The crossbar's own credit loop does not pass through either FIFO, because the crossbar
writes the transmit store at core speed and counts a free transmit slot as its credit
(design review R3 and R4). The testbench's workload, host_mix, errors and link_resets
runs pass with ``FIFO_DEPTH`` 6 in all four partitions, with ``link_packet_cycles`` 8.00.
These runs are outside sign-off (``make bench-depth6``, which adds
``tests/cases/fifo_depth_6.sv`` as a second top in the four-state simulator).

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - drives
   * - ``core_clk``
     - port, chip PLL
     - 0.8889 ns
     - host ports, crossbar, registers' core side, link control, all SRAMs
   * - ``cfg_clk``
     - core_clk divided by 2 in ``u_clock``
     - 1.7778 ns
     - AXI4-Lite side of ``u_regs``, leaves as ``cfg_clk_out``
   * - ``rx_clk0`` to ``rx_clk3``
     - ports, forwarded by the link PHYs
     - 1.28 ns
     - receive front end and receive FIFO write side
   * - ``tx_clk0`` to ``tx_clk3``
     - ports, PHY transmit PLLs
     - 1.28 ns
     - transmit FIFO read side and transmit back end

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps. The rx and tx
clocks are asynchronous to core_clk and to each other, and meet core_clk only in the
two clock-crossing FIFOs of their port. cfg_clk is synchronous to core_clk, and the 2:1
boundary between them is timed. Inside ``link_port`` the clock ports are ``core_clk``,
``rx_clk`` and ``tx_clk``.

The modes are ``func`` and ``shift``. In ``shift`` every clock port runs at 200 MHz and
cfg_clk at 100 MHz, because the divider keeps running. ``scan_en`` is 1, every clock
gate passes its clock through its test enable, and the mux-D scan chains shift. There
are 21 chains. Each partition has four (one on rx_clk, one on tx_clk, two on core_clk),
the top has four on core_clk and one on cfg_clk. A chain never mixes clocks. The reset
synchronizers, the first stages of the signal synchronizers, the cfg_clk divider and the
cfg_clk reset flop stay off the chains, as do the flops that a link reset clears at its
assertion (the FIFO pointers, the link-side reset holds, the transmit output register
and the receive framing), because the kit has no scan flop with an asynchronous reset.
Scan flops are swapped in after the floorplan and stitched by location after the first
global placement. In the first stitching the partition's chains hold 1,180 (rx_clk), 187
(tx_clk), 1,055 and 1,056 (core_clk) flops, and the top's core_clk chains about 2,160
each and its cfg_clk chain 142 (runs ``link_port-2026-12-20-placement-depth16`` and
``cardston_nic-first-placement``).
Once the clock trees are built, and before hold is repaired, the chains are ordered anew
along them. A chain takes the flops of one clock region subtree by subtree and leaf
buffer by leaf buffer, nearest first, so that most links join two flops of one leaf.
Where a chain passes from one region into the next, a lockup latch (the kit's DLLx1,
open while its clock is low) on the clock of the last flop of the region holds the bit
for half a cycle. The top's regions are the host ports, the crossbar and registers, the
ungated branch and cfg_clk. Its core_clk chains run through host1, host0, the ungated
branch, the crossbar and registers, host2 and host3, which takes five lockup latches.
In the partition each clock is one region, so no chain there needs a latch.

Resets are active low, asserted asynchronously and released through a synchronizer in
each domain. A PHY may stop its link clock while it holds the link's reset, so the link
side of each FIFO, the receive framing and the transmit output register are cleared
asynchronously at the assertion, and the reset hold behind each link-side synchronizer
asserts at once and releases on its own clock. The core-side reset holds assert at a
core_clk edge, since the partition's gate is forced open while any of its resets is
asserted. The behaviour of each reset alone is specified in the interface specification,
section Resets.

Sizes
=====

Cell area
---------

Until synthesis of the complete RTL gives figures, the plan assumes an average of
0.15 um2 per cell with scan flops. This is the upper end of the 0.10 to 0.15 um2 that
ASAP7 designs of this kind show, so that the outlines shrink rather than grow after
synthesis. Areas in this section that rest on it are marked as estimates. Utilisation is
counted as cells, tap cells and macros over the core area. The floorplan scripts
recompute every outline below from the synthesized netlist by the same rules.

Partition
---------

The 256x128 SRAM has its pins on one long edge, so it stands upright with that edge
toward the logic, and its 84.0 um height sets the partition height. A band of rows
about 6 um high above it lets the SRAM's M5 power straps reach the rails, since M6
belongs to the top. The core is therefore 90.18 um high (334 rows of 0.27 um), and the
die adds 1.08 um on each side. The core width gives 54% utilisation, counted after the
scan flops are swapped in and the tap cells placed.

.. list-table:: Partition sizes
   :header-rows: 1

   * - item
     - planned (estimate)
     - ``FIFO_DEPTH`` 16, synthesis and the signed-off layout
   * - cells
     - 20,000
     - 13,736 synthesized, 15,669 placed
   * - cell area (um2)
     - 3,000
     - 2,127 synthesized, 2,574 placed
   * - SRAMs, one 256x128 and one 128x64 (um2)
     - 1,685
     - 1,685
   * - content (um2)
     - 4,685
     - 3,778 synthesized, 4,260 placed
   * - core at 54% (um)
     - 96.2 x 90.18
     - 84.67 x 90.18
   * - die (um)
     - 98.4 x 92.34
     - 86.83 x 92.34

The second column is the run ``link_port-signoff-pass``; the core is sized for 54% with
the area that the scan swap adds and the taps, and measures 53.6% at the floorplan. Synthesis gives
0.152 um2 per cell before scan insertion, which supports the assumption. No accepted
``FIFO_DEPTH`` brings the partition to the 20,000 cells of the requirements. Depth 16,
the top of the range, comes nearest and is the default (run
``link_port-2026-12-20-fifo-depth``). No logic is added to reach a size. Routed, the
partition has 15,669 cells, 2,574 um2 of cells without the SRAMs and 56.2% of its core,
with SLVT on 7.2% of the cells (run ``link_port-signoff-pass``).

The replay SRAM sits flush with the east and south core edges with its pins facing
west to the transmit logic. The receive queue sits flush with the west and south core
edges, mirrored, with its pins facing east. Rows stop 2.16 um (8 rows) from each SRAM.
All link pins (132) are on the north edge, receive over the west half and transmit over
the east half, and ``rx_clk`` and ``tx_clk`` enter there too, each in the middle of its own
words. Every core-side pin (``to_xbar_``, ``from_xbar_``, ``cfg_``, ``stat_``, ``core_clk``,
the three resets and ``scan_``) is on the south edge, ``to_xbar_`` to the west, controls in
the middle and ``from_xbar_`` to the east. With the link clocks on the core-side edge, the top
routed rx_clk across the partition while the receive words entered beside their port, and
the partitions' inputs took 692 hold buffers at the top at release 1.0, 20 with the clocks
beside their words. All pins are on M5, and
the partition routes on M1 to M5.

Top
---

The plan gives the top 20,000 cells of its own (an estimate of 3,000 um2), eight
256x128 SRAMs (11,236 um2) and four 128x64 SRAMs (1,124 um2), 15,359 um2 in all before
the partitions.

A synthesis of the top RTL with crossbar input buffers of 8 words gave about 33,000
cells, of which the crossbar had 17,500, because its eight buffers of 66-bit words
are 4,224 flops with their load and read multiplexers (an estimate, not kept as a run).
The depth of these buffers is the top's main area lever, as ``FIFO_DEPTH`` is the
partition's. The credit loop of a crossbar input is 5 cycles (the port's register, the
head register, the pop, the crossbar's credit register and the port's credit counter),
so the buffers are 6 words deep, which keeps the full rate with one word of margin and
saves about 3,800 cells. Synthesis also infers clock gates for wide registers. The run
``cardston_nic-first-placement`` synthesized the top to 27,444 cells (5,136 um2), and
with scan flops, port buffers and repair the placed top has about 39,400 cells of its
own (run ``cardston_nic-routed-partition-views``). That is about twice the plan's
20,000 and more than twice the 15,000 of the requirements, while the four partitions
together have about 62,500 cells against the planned 80,000. The design has about
102,000 cells in all, against about 95,000 in the requirements.

Outline
-------

The outline is an L, a box with a south-west notch of a quarter of its area, in which
the PCIe controller sits. It is derived by the following rules, with a margin of 1.08 um
at every die edge, channels of 11.88 um (44 rows) between partitions and their
neighbours, and SRAM pin channels of 22.14 um shared by two facing SRAMs.

- Height. Link1, link2 and link3 are stacked on the east edge with two channels, and a
  row band of 5.4 um at each end holds the buffers of the link ports. The height is
  2 x 1.08 + 2 x 5.4 + 3 x 92.34 + 2 x 11.88 = 313.74 um.
- Area. The L is the content of the whole design over 54%, with partitions and SRAMs
  counted at their full area, and the box is the L over 0.75.
- East arm. A partition and host2's and host3's four 256x128 SRAMs in two facing pairs
  with their two pin channels set its width, 2 x 1.08 + 98.4 + 4 x 16.72 + 2 x 22.14,
  or 212.2 um (design review R9).
- Width. The box area over the height, and at least what the north edge needs for two
  partitions, host0's and host1's four SRAMs with their pin channels and two channels.
- Notch. Its width is the box width less the east arm. Its height gives a quarter of
  the box, but leaves at least 40 um below link0 for the host0 and host1 band.

.. list-table:: Outline
   :header-rows: 1

   * - dimension
     - plan (estimate)
     - routed top
   * - partitions (um)
     - 98.4 x 92.34
     - 86.83 x 92.34
   * - box (um)
     - 407.16 x 313.74
     - 390.42 x 313.74
   * - east arm (um)
     - 212.22
     - 200.88
   * - notch (um)
     - 194.94 x 163.62
     - 189.54 x 160.92
   * - north arm height (um)
     - 150.12
     - 152.82
   * - die area (um2)
     - 95,846
     - 91,990
   * - utilisation of the core
     - 54%
     - 54.8%

The plan column takes partitions of 20,000 cells and a top of 20,000 cells. The routed
top has the partitions at ``FIFO_DEPTH`` 16 and about twice the plan's own cells
(section Top), which the box absorbs because the partitions came out smaller than
planned. Its notch is 25.0% of the box. Until release 1.1 the box was set again
whenever either level was synthesized anew. The last column is release 1.1 (the
floorplan of run ``release-1.1-record``, commit cf94e4b), and it equals release 1.0's
outline. Since release 1.2 the top keeps that box and notch: at 54% release 1.2's send
queues would have widened the box to 402.84 um, 126,387 um2 against the goal of 123,000, and
in the held box the top starts at 56.6% (floorplan of commit 491463a). Synthesis
bars the hold cells as it did at release 1.0, since they serve hold repair alone; with
them free, ``link_port``'s synthesis gave 14,001 cells against 13,608, the partition one
pair of site columns wider (87.26 um) and the box 1.08 um wider (run
``release-1.1-candidate``).

Floorplan
=========

core_clk enters at the notch's inner corner. The crossbar and ``u_clock`` sit at that
corner, so that every crossbar input and every regional clock gate is reached from the
middle of the L.

.. figure:: images/cardston_nic.png
   :width: 100%

   The routed top of the release run (run ``release-1.0``). The four partitions stand on the north and east edges, the staging
   SRAMs of host ports 0 and 1 between link0 and link1, and those of host ports 2 and 3
   on the south edge of the east arm. The PCIe controller takes the notch.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - region
     - place
   * - ``u_link0``
     - north edge, west end
   * - host0 and host1 staging SRAMs
     - north edge east of link0, in two facing pairs, each pair's pins on a shared
       channel of its host's logic, with the descriptor queue below the channel
   * - ``u_link1``
     - north-east corner
   * - ``u_link2``
     - east edge below link1
   * - ``u_link3``
     - east edge, south end, mirrored (MX) so that its core-side pins face north
   * - ``u_host0``, ``u_host1``
     - along the notch's north edge, with their host stream pins
   * - ``u_host2``, ``u_host3`` and their SRAMs
     - on the floor of the east arm beside the notch, SRAMs in two facing pairs with
       the descriptor queues above them, host stream pins on the notch's east edge
   * - ``u_regs``
     - west end of the north arm, below link0, with the AXI4-Lite pins and
       ``cfg_clk_out`` on the west edge
   * - ``u_xbar``, ``u_clock``
     - the notch's inner corner, at the core_clk entry, with ``u_clock`` held in a
       40 x 24 um region there so that the divider, the enable flops and the gates stay
       at the entry

.. list-table:: Pins of the top by edge
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - north
     - link0 and link1 data and types over their partitions, with each link's clocks,
       resets and scan chain ports beside them
     - 288
     - M5
   * - east
     - link2 and link3, grouped as on the north edge
     - 288
     - M6
   * - notch north edge
     - host0 and host1 streams, and near the inner corner ``core_clk``, ``core_rst_n``,
       ``scan_en`` and the top's five scan chain ports
     - 285
     - M5
   * - notch east edge
     - host2 and host3 streams
     - 272
     - M4
   * - west
     - AXI4-Lite and ``cfg_clk_out``
     - 107
     - M4

Link2's and link3's link pins reach their east-edge ports over short top routes. The
channel between a partition and each of its neighbours is at most 12 um wide. The pin
channels of 22.14 um between two facing staging SRAMs lie between macros of the top and
are not bound by that limit.
The top routes on M1 to M7 and crosses the partitions on M6 and M7. The top's power
grid continues to M9, fed from bump sites. SLVT cells are at most 32% of the cells at
each level (8.8% in the placed partition).

The floorplan check (``make cardston_nic-check``) holds the placed and the routed top to this
section, and ``make link_port-check-routed`` holds the routed partition to its own. The notch
must be 22.5% to 27.5% of the box. A partition or staging pair stands at its edge when at most
6.75 um (margin, port row band and one row) separate them. Link pins must lie on their edge
within 12 um of their partition's span, and core_clk within 2.05 um of the inner corner along
a notch edge. A pin edge of a memory or a partition's core-side edge faces its logic when the
11.07 um in front of it (half a pin channel) lie inside the L and clear of every other block,
and, for a memory, when the cells wired to its pins lie on that side of its centre. No cell may
stand within 2 um of a block. Signal wires and the flow's routing settings stay at or below M7
at the top and M5 in the partition, and supply wires at or below M9. Each of the 21 chains must
pass either one partition chain or top flops of one clock, exactly as the flow's chain list
gives it, and every scan flop must be on a chain. On the routed top a chain may leave the
region of a clock gate only through a lockup latch on the clock of the flop before it.

Clock trunk
===========

core_clk is carried from the notch's inner corner by a placed, buffered trunk on M6 and
M7 with a non-default rule (double width and spacing) to nine regional clock gates, ICG
cells behind the ``clock_gate`` wrapper. Each partition's gate stands just outside its
``core_clk`` pin. Each host port has one, and the crossbar and registers share one. The
gate enables come from flops in ``u_clock`` on the ungated branch. They default to
enabled. A partition's gate is forced open while any of its core, rx or tx resets is
asserted and for 16 core cycles after all are released, so that both sides of both
FIFOs leave reset with their clocks running (design review R8).

.. list-table:: Trunk targets, slow corner, routed top
   :header-rows: 1
   :widths: 46 20 34

   * - quantity
     - target
     - budget
   * - arrival at every gate output
     - 280 +/- 20 ps
     - trunk delay added at the nearer gates
   * - core_clk insertion to any flop, from the port
     - 595 ps
     - 300 ps to the gate output, 15 ps to the partition pin, 280 ps inside
   * - core_clk skew across the hierarchy
     - 100 ps
     - 40 ps between gate outputs, 60 ps inside a partition
   * - core_clk skew within a partition
     - 80 ps
     - built to 60 ps
   * - link clock insertion, from the port
     - 350 ps
     - 70 ps on the top, 280 ps inside the partition
   * - link clock skew
     - 80 ps
     - inside the partition
   * - cfg_clk insertion, from the core_clk pin
     - 420 ps
     - the trunk's root to the divider, the divider and its gate, and the tree of
       ``u_regs`` with its delay buffers
   * - core_clk flops behind a regional gate
     - at least 90%
     -
   * - every gate enable
     - met at both corners in both modes
     -

The skew budget adds up as follows. Gate outputs may differ by 40 ps (280 +/- 20 ps),
so two partitions built to 60 ps of their own skew span at most 100 ps. The top's
regional trees are built to the partitions' insertion, so that top flops fall inside
the same window. The host regions aim 30 ps later, because the crossbar and registers
region, with the longest tree, puts its many registers 40 to 50 ps after the rest (run
``signoff-fresh-clone-1``) and pulls the mean of the top's registers up, and the host
port registers must stay within 5% of a period of that mean. The enable flops sit late
on their ungated branch, at the insertion of the gated flops, so that they also count
within the 100 ps (design review R10). The cfg_clk divider is clocked from the trunk's
root instead, for the reason given below. SRAM clock pins are hung on the register tree
after the tree is built, and not on a separate macro tree (design review R11).

The gates sit early on the trunk, at 280 ps, while the enable flops sit at the gated
insertion of up to 595 ps. An enable therefore has about 888.9 + 280 - 595 = 574 ps,
two thirds of a cycle, from its flop to the gate. The enables change only during a
region stop, but every gate enable is timed at both corners in both modes. Each region's
parked report reaches its enable flop in one cycle, from a register of the region (for a
partition, its ``stat_parked`` pin, about 200 um from the inner corner), and is timed the
same way.

The only ungated core_clk flops are the 46 of ``u_clock`` (enable flops, their hold
counters, reset synchronizers, the divider and the cfg_clk reset), far below 10% of the
core_clk flops. Each enable flop takes its region's ``CLOCK_ENABLE`` bit, reset hold and
parked report (section Region stop), and drives its gate's enable directly. The trunk figures
are measured on the routed top by the project's trunk script.

core_clk enters on the notch's north edge, 2 um from the inner corner. The partitions'
core_clk pins are in the middle of their core-side edges, and in the top placement they
lie 209 um (link0), 208 um (link1), 197 um (link2) and 209 um (link3) of Manhattan
distance from the entry. The L thus puts all four at about the same distance, and the
partition gates need no added trunk delay among themselves. Each partition's gate
stands just outside its pin, facing the north arm's logic for link0 and a channel for
the others. The host gates sit in their SRAM pairs' pin channels, 60 to 120 um from the
entry, and the crossbar and registers gate at the entry. These nearer gates take added
trunk delay to reach 280 ps like the far ones. After routing, the eco lifts a gate that
came out early on extracted wires only to 270 ps, just inside the window, because the
crossbar and registers region holds the latest registers and every picosecond its gate
is lifted adds to the skew across the hierarchy.

.. list-table:: Trunk report on the routed top of the release run (run ``release-1.0``), slow corner (``make scripts-trunk-report``)
   :widths: 46 22 32
   :header-rows: 1

   * - quantity
     - target
     - measured
   * - core_clk arrival at the nine gate outputs
     - 280 +/- 20 ps
     - 266.1 to 295.5 ps
   * - core_clk insertion to any flop
     - 595 ps
     - 462.0 ps
   * - core_clk insertion inside a partition, from its pin
     - 280 ps
     - 112.7 to 112.9 ps
   * - core_clk skew across the hierarchy
     - 100 ps
     - 88.4 ps
   * - core_clk skew inside a partition
     - 80 ps (60 ps budgeted)
     - 14.1 ps
   * - rx_clk and tx_clk insertion into a partition, and skew
     - 350 ps, 80 ps
     - 133.3 to 166.3 ps, 9.0 ps
   * - cfg_clk insertion from the core_clk pin
     - 420 ps
     - 317.2 ps (87.6 ps after ``u_clock.u_cfg_gate``)
   * - core_clk flops behind a regional gate
     - 90%
     - 97.9% of 17,233
   * - gate enables, func and shift, slow and fast corner
     - met
     - setup +220.3 ps, hold +140.9 ps at worst

cfg_clk is generated from the core_clk pin. The constraints define it on the output of
``u_clock.u_cfg_gate`` with core_clk's port as its source, so its insertion, like every
other insertion target, counts from the block's clock pin: from the trunk's root to the
divider, the divider and its gate, and cfg_clk's own tree. The 420 ps target is held to
that figure. From the pin, 420 ps lies beside the top's core_clk registers (428.1 ps
mean at the slow corner, integration notes, section Clocks), so the target keeps the two
ends of the 2:1 boundary together. Counted from the gate output it would bound only the
tree of ``u_regs``, about 90 ps long, and say nothing about that boundary. The trunk
report holds the figure from the pin at the slow corner and reports the others at both
corners, with the offset between the cfg_clk registers and the core_clk registers they
exchange data with (those that feed their data inputs or take their outputs).

.. list-table:: cfg_clk from the core_clk pin, routed top of run ``cardston_nic-cfg-clk-out`` (``make scripts-trunk-report``, ``make scripts-port-clocks``)
   :header-rows: 1

   * - arrival
     - slow
     - fast
   * - the divider's clock pin
     - 98.0 ps
     - 54.4 ps
   * - the output of ``u_clock.u_cfg_gate``
     - 215.2 ps
     - 116.8 ps
   * - ``cfg_clk_out`` at its port
     - 249.9 ps
     - 140.2 ps
   * - the cfg_clk registers, latest (mean)
     - 387.4 ps (383.4 ps)
     - 220.4 ps (216.7 ps)
   * - offset of the 92 cfg_clk registers to the 410 core_clk registers they exchange
       data with
     - +13.7 ps
     - +13.2 ps

The target is met by 32.6 ps. The divider hangs on an SLVT buffer of its own on the
trunk's root, strong enough to keep the slew at the divider's clock pin within the limit
over the 140 um between them. The divider and the inverter behind it are SLVT cells at
twice the drive, kept from repair. On the ungated branch, behind that branch's delay buffers, the divider's
clock pin stood at 374.8 ps and cfg_clk reached its registers at 635.4 ps, 242.0 ps after
their core_clk partners (run ``signoff-fresh-clone-1``). The cfg_clk registers hang on a
root buffer of their own behind the gate, and the eco stage delays them there on extracted
wires to 385 ps, beside their partners. Sign-off times the paths between the two clocks at
both corners, and the flat timing of the same layout meets its cfg_clk group by 236.8 ps
in setup at the slow corner and by 14.3 ps in hold at the fast corner (``make
scripts-flat-timing``). The divider's clock pin now stands well before the gated
registers, so the trunk report counts the divider, whose output is a clock, with
cfg_clk's clock path rather than among the core_clk flops. Flat timing times the divider
like any core_clk register.

The AXI4-Lite master outside the block is clocked from ``cfg_clk_out``, and the AXI4-Lite
ports are budgeted from the mean arrival of cfg_clk at the block's AXI4-Lite registers
(section Port budgets), so the master's registers must see ``cfg_clk_out`` at that mean.
The master is about the size of one of this block's regions and needs a tree of that size.
``cfg_clk_out`` must therefore leave the block at least 100 ps before that mean at the slow
corner, about the shortest region tree here (a partition's insertion from its pin, 112.9 ps
in run ``release-1.0``), and at least 50 ps before it at the fast corner, where the same
cells take about 55% of their slow delay. ``cfg_clk_out`` leaves the gate on a branch of
its own, one SLVT buffer beside the gate that drives the west-edge port on M6 and M7 with
the trunk's non-default rule, and is no sink of cfg_clk's tree. In run
``cardston_nic-cfg-clk-out`` the budget is 132.5 ps at the slow corner and 75.8 ps at the
fast corner (integration notes, section Clocks). ``make scripts-port-clocks`` fails when
either corner misses its bound.

Port budgets
============

Port budgets count from the mean clock arrival at the port registers, so that the
clock's insertion delay is common to the design and its neighbour and uses none of the
budget. The neighbours on the host streams and on AXI4-Lite are clocked from the same
source at matched insertion (integration notes, section Clocks). The clocks check of
sign-off holds every port register within 5% of its clock's period (44.4 ps for core_clk)
of the mean arrival of its clock. The
share left to the design is the period less the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 14 28 30

   * - ports
     - clock
     - external
     - design's share
   * - ``linkK_rx_data``, ``linkK_rx_type``
     - rx_clkK
     - valid 60 to 575 ps after the edge
     - 667 ps to the first register, hold covered by the 60 ps
   * - ``linkK_tx_data``, ``linkK_tx_type``
     - tx_clkK
     - output delay 510 ps, hold 40 ps
     - 732 ps clock to pin, at least 50 ps at the fast corner
   * - host streams, in
     - core_clk
     - 355 ps
     - 507 ps to the first register
   * - host streams, out
     - core_clk
     - 355 ps
     - 507 ps clock to pin
   * - AXI4-Lite, in and out
     - cfg_clk
     - 890 ps
     - 834 ps

The partition's link ports keep the budgets of the top's link ports. Its core-side
ports are budgeted at 533 ps outside (60% of the core_clk period) and 329 ps inside,
after the 26.7 ps of uncertainty. The top registers both ends of every core-side path
(the crossbar's input and output registers, the configuration retiming registers), so
its share is a clock-to-output, up to 12 um of channel and about 100 um of repeated top
wiring, about 150 to 250 ps. The partition registers each core-side port at the pin,
which needs an input buffer and a setup time of about 100 ps.

Every link and host data port is registered at the port, and the outputs come from
flops, gated only by their domain's reset. The tx hold of 40 ps plus 10 ps of hold uncertainty may need delay
cells at the fast corner.

Power and IR drop
=================

Static IR drop is at most 3% per rail. Because the drops of the two levels add, the
limit is shared out as 1% inside a partition and 2% at the top. At the nominal supply
of 0.7 V of the typical corner, at which the drop is computed, that is 7.0 mV and
14.0 mV.

.. list-table:: SRAM power taken in the IR analysis
   :header-rows: 1

   * - SRAM
     - power
     - current at 0.7 V
   * - 256x128
     - 2.5 mW
     - 3.6 mA
   * - 128x64
     - 1.5 mW
     - 2.1 mA
   * - per partition (one of each)
     - 4.0 mW
     - 5.7 mA
   * - top (eight and four)
     - 26.0 mW
     - 37.1 mA

A partition is analysed at its own workload power with its SRAMs, fed at its block
power pins on M5. The signed-off partition draws 21.9 mW on the workload, and its static
drop is 0.33% against its share of 1% (run ``link_port-signoff-pass``). The top is
analysed with its own cells and SRAMs and each partition's power, fed from 16 um bump
pads on the M9 straps, each rail's 50 um apart. The logic power comes from the
testbench's sustained-workload run on the final netlist. The top's drop is 1.18% on VDD
and 1.24% on VSS against its share of 2% (run ``cardston_nic-power-grid``).

The top's grid has M1 and M2 rails, straps on M5 (0.12 um every 5.4 um, and 0.216 um
every 0.72 um over the SRAMs), M6 (0.288 um every 2.7 um), M7 (0.544 um every 5.4 um),
and M8 and M9 straps of 2.0 um every 10 um. The SRAMs join it from M4 to M5 and the
partitions from M5 to M6.

Verification
============

The specification and a Python reference model come before the RTL. A self-checking
SystemVerilog testbench drives all eight ports, with link partner models that inject
CRC errors, lost words, resets and silence, and checks every packet against the
reference model. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 56 26

   * - run
     - what it drives and checks
     - review findings
   * - ``workload``
     - all eight ports at their rates, with hop latency probes between all pairs of
       links, printing ``host_packet_cycles``, ``link_packet_cycles`` and
       ``hop_latency_cycles``
     - rates and latency
   * - ``errors``
     - CRC errors, lost words and corrupted control words on every link under full load,
       then a clean channel on which each link must return to 8 link cycles per packet.
       A duplicate must draw an ACK within 90 core cycles, and a packet held for want of
       a link credit must leave within 24 core cycles of the credit's arrival (measured
       16.04)
     - R1, R2, S1, S2, S3
   * - ``host_mix``
     - every host sends 7 of 9 packets to fully loaded links; in sign-off the links
       also send 240 packets each to the hosts, and the run fails above 9.0 core cycles
       a packet at the hosts or 8.0 link cycles at the links
     - R3, R14
   * - ``core_reset``
     - a core reset after beat 10 of a 32-beat message, a descriptor and a register read
       in the first cycle after reset
     - R7, S6
   * - ``link_resets``
     - an rx reset of each link while the design holds an open packet, then a tx reset of
       each link in mid-packet, with the partner sending in the first cycle after each
       release; tx resets with tx_clk running and stopped (idle words at the pins from the
       first tx_clk edge up to the new INIT), rx resets with rx_clk stopped, and one ACK word
       on entering UP after a partner restart (``make bench-rx-reset-stopped`` also counts
       the words that each receive FIFO's core side takes after such a reset)
     - R5
   * - ``link_to_host``
     - a link-to-host packet's latency, host-bound packets with a bad CRC, and host-bound
       packets cut by a partner reset after each of words 1 to 7 and by receive resets
     - R17
   * - ``link_behind_host``
     - a link-bound packet sent directly behind a host-bound one on the same link, to
       every other link at every clock phase, at most 24 core cycles
     - R17
   * - ``partner_faults``
     - each partner in turn resets after four words of a packet, then all four fall silent
       after five words
     - R5, S3
   * - ``region_stop``
     - host2 stopped with traffic addressed to it, link 2 stopped, reset in both link
       domains and restarted while its partner sends
     - R6, R8, S4
   * - ``region_stop_waiting`` and the other region stops
     - a host region stopped while its packet waits at its crossbar input, a link region
       likewise, a host region with a busy out-stream, a link region with unacknowledged
       packets, the crossbar and registers region with packets in the crossbar and with
       every source sending; every packet arrives once, no beat repeats, credits and byte
       counters add up
     - R18
   * - ``registers``
     - reset values, unmapped offsets, strobes, a read and a write on one address,
       counters read while they count, ``HOST_ENABLE`` cleared in mid-message, each
       region's clock stopped and restarted
     - collisions
   * - ``host_rules``
     - the in-port's framing rules from the reference model's vectors
     - S6
   * - ``busy_output``, ``busy_output_quiet``, ``saturated_output``
     - links keep a host output busy or saturated while a host sends to it and to other
       outputs; every packet arrives in closing order, and the longest wait for the busy
       output stays within seven packets of eight cycles above the unloaded path
     - R15, wait bound
   * - ``core_reset``, ``queue_reset``, ``full_every_host``
     - core resets with the send side holding packets, and every host port filled to its
       64 slots, drained and filled again
     - R7, R16
   * - ``random``, seeds 1 to 3
     - all-to-all traffic with host self-routes, back-pressure and faults of every kind
       in both directions, then credit conservation
     -

Sign-off groups the runs into twelve launches of the testbench, which pass in Verilator
and in the four-state simulator. The workload run gives ``host_packet_cycles`` 8.00,
``link_packet_cycles`` 8.00 and ``hop_latency_cycles`` 15.58. Sign-off runs the same
testbench on the RTL and the netlists.

Protocol models
===============

The replay, acknowledge and credit rules of the link were model-checked in Murphi
before their RTL was written, in two models that ``make model`` checks outside CI. A
check either passes or must break a named property, so that every counterexample below
stays reproducible and every property is shown able to fail.

The message model (``model/murphi/link_messages.m``) has a sending end (transmit store,
go-back-N, the register of the number gone back to, replay timer, credits, INIT) and a
receiving end (E, nak_sent, C, receive queue, open packet, receive timeout, INIT), with
an ordered, lossy channel each way. A word that no state of the protocol can produce is
an error. It checks that packets are accepted in order and at most once, with a gap
only for packets that the sender discarded at a clearing, that credits are conserved
while both ends are UP, that the sender never counts more credits than the receiver
has free slots, freedom from deadlock, and that from every state, once faults stop, a
state can be reached in which every packet offered has been accepted and both ends are
UP. That last property is reachability, not progress under fairness.

The cycle model (``model/murphi/tx_control_cycles.m``) takes one step per core cycle
through the transmit link control, with the crossbar output and entry register, the
store writer, the window, the first-transmission count and last received credit count,
the register of the number gone back to, the replay timer, the reader with the
store-empty bypass, the crossbar credit return and clearing. In each cycle it takes a
crossbar start (idle, good or nullified), room or none in the transmit FIFO, and one
event (none, an acknowledge, a NAK within the window, the timer, clearing, link up, a
drained partner slot or a lost copy). It checks that the crossbar writes only a free
slot, that the reader sends only from a slot that still holds its packet, that every
slot is counted exactly once, that packets start in sequence order and first
transmissions only with a free slot at the partner, that the nullified flag survives
the store and the bypass, and the rule for NAKs already gone back to.

.. list-table:: Model sizes
   :header-rows: 1

   * - quantity
     - message model
     - cycle model
   * - sequence and credit counters
     - modulo 8, window 3
     - modulo 8
   * - transmit store
     - 3 slots
     - 3 slots
   * - receive queue
     - 2 slots
     - 2 slots at the partner
   * - packets
     - 3 a run, one arriving nullified from the crossbar
     - any, 3 words each
   * - words in flight
     - 3 toward the receiver, 2 toward the sender
     - transmit FIFO as room or none
   * - faults
     - 1 or 2, shared by word loss, CRC failure, a damaged sequence number, a lost
       control word and a reset of either end
     -

The message model leaves out payload toward the sender and the acknowledge and credit
fields of headers, which act as an ACK word once the trailer passes, idle words and
damaged block types, body words between header and trailer, a core reset that empties
the receive queue, ``LINK_ENABLE``, more than one INIT of each kind in flight, and the
idle ACK word. Faults act at the head of a channel. The cycle model leaves out packets of
8 words, the SRAM's read latency and row registers, control words in the transmit FIFO,
an acknowledge and a NAK in one cycle, and the partner beyond its counts. At these sizes
the cycle model finishes in 70 s.

.. list-table:: Rules decided by the models
   :header-rows: 1
   :widths: 24 46 30

   * - rule as first written
     - counterexample
     - rule kept
   * - C restarts from the free slots at clearing
     - the sender resets in mid-packet, the receiver ends the open packet and clears, and
       the ended slot drains without a credit, so one slot stays lost until the next
       INIT
     - every slot held at clearing, whatever its packet, returns a credit when it drains
   * - in UP every INIT with seen 1 is answered
     - a repeated INIT with seen 1 reaches an end that has just gone UP, and each reply
       reaches an UP end that answers it, without end
     - answers only until the partner's first ACK, NAK or header in UP, with an ACK word
       on entering UP
   * - no quiet time after a reset
     - a stale INIT from the old session takes a reset end through the exchange while
       its partner stays UP, and a duplicate acknowledge frees a packet that was never
       accepted, or a stale packet of the old session is accepted in the new one
     - received words are dropped for ``REPLAY_TIMEOUT`` core cycles after a reset or
       enable, while INIT is sent
   * - a slot freed by an acknowledge or clearing is released at once
     - the crossbar writes a new packet into a slot that the reader is still sending,
       under the old packet's sequence number
     - the slot's credit is returned when the reader has read its last word

With the kept INIT rule an exchange of replies ends when an ACK word reaches the
answering end. When that ACK word is lost, the exchange lasts until the next idle ACK,
at most 256 core cycles later, which the untimed model cannot bound, so the model bounds
a chain of replies at four instead of asserting that it ends. A reply flag in the INIT
word, never answered, would end the exchange at once. It was checked and passes, but is
not adopted.

.. list-table:: Model runs (``make model``, 4 threads)
   :header-rows: 1
   :widths: 50 50

   * - check
     - result
   * - cycle model, rules as kept
     - pass, 2,145,636 states, 70 s
   * - message model, rules as kept, no fault, progress and safety
     - not yet reported
   * - message model, rules as kept, one fault, safety
     - not yet reported
   * - message model, reply flag, one fault, all properties
     - pass, 3,884,521 states, 59 s
   * - message model, reply flag, two faults, safety
     - pass, 27,123,684 states, 153 s
   * - credit at clearing as first written
     - breaks "credits conserved", 138,009 states
   * - INIT replies as first written
     - breaks "INIT replies answer each other without end", 24,265 states
   * - no quiet time after a reset
     - breaks "acknowledge outside the session", 50,753 states
   * - a quiet time that only ignores replies
     - breaks "acknowledge outside the session", 55,116 states
   * - slot released under the reader
     - breaks "slot reused under the reader", 16,450 states

Each counterexample is written up as a testbench case in ``tests/cases``
(``link_init_credit_held_slot``, ``link_init_reply_exchange``,
``link_stale_init_after_reset``, ``link_stale_packet_after_reset``,
``link_credit_slot_under_replay``). The testbench's link partner checks the kept INIT
rules in every run, and credit conservation is checked after the resets of the
``link_resets``, ``partner_faults`` and ``random`` runs.

The models also fixed these points, which the interface specification states: a timer
go-back is recorded like a NAK go-back, so a later NAK for the same number is ignored
and recovery from a failed timer replay waits one more timeout, a performance cost and
not an error. The record of the number gone back to is one register, cleared when that
number is sent first-time again and at clearing. An acknowledge or NAK number is taken
only within the window. An rx or tx reset keeps the receive queue's packets, which drain
and are delivered.

References
==========

U. Brüning, H. Fröning, P. R. Schulz, L. Rzymianowicz. ATOLL: performance and cost
optimization of a SAN interconnect. University of Mannheim.

L. Rzymianowicz. Designing efficient network interfaces for system area networks.
Dissertation, University of Mannheim, 2002.
