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
     - 64 packets of 4 rows
   * - 256x128 receive staging buffer
     - each host port
     - 64 packets of 4 rows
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
     - staging SRAM, 4 rows written and 4 rows read per packet, so 8 of 9 cycles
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
then read from the SRAM. The testbench's workload run measures the worst of 20 probe
packets between all pairs of links, and gave ``hop_latency_cycles`` 15.63 in Verilator
and 15.58 in the four-state simulator, against the limit of 24. The same run gave
``link_packet_cycles`` 8.00 (limit 8) and ``host_packet_cycles`` 9.00 (limit 9). The
margin of about 8 core cycles covers a stage added for timing at the crossbar's
converging inputs.

Clock-crossing FIFOs
====================

Each link port has a receive FIFO (rx_clk to core_clk) and a transmit FIFO (core_clk to
tx_clk). Both are asynchronous FIFOs with Gray-coded pointers, two-stage synchronizers
(``sync_2ff``) and ``FIFO_DEPTH`` entries of at least 66 bits. ``FIFO_DEPTH`` is the same
for both. It is the main area lever and is set after the first synthesis, within the
accepted range of 6 to 16, to bring ``link_port`` nearest 20,000 cells. The floor of 6
follows from the two pointer loops.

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
loop. At 5.1 rx cycles that is 6 words, and a depth of 6 never overflows.

The transmit FIFO's writer is the transmit store's reader in the same partition, which
can always run ahead of the link. The tx_clk reader takes one word per tx cycle, so the
FIFO must hold the words that the reader takes during one loop, 5.1 tx cycles, to never
run dry while the store has data. A depth of 6 sustains one word per tx cycle.

The crossbar's own credit loop does not pass through either FIFO, because the crossbar
writes the transmit store at core speed and counts a free transmit slot as its credit
(design review R3 and R4). The testbench holds ``link_packet_cycles`` to 8 with
``FIFO_DEPTH`` at 6 in a run outside sign-off.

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
cfg_clk at 100 MHz, because the divider keeps running. ``scan_en`` is 1, every clock gate
passes its clock through its test enable, and the mux-D scan chains shift. There are 21
chains. Each partition has four (one on rx_clk, one on tx_clk, two on core_clk), the top
has four on core_clk and one on cfg_clk. A chain never mixes clocks. The reset
synchronizers and the divider stay off the chains. Scan flops are swapped in after the floorplan and stitched by location after
the first global placement.

Resets are active low, asserted asynchronously and released through a synchronizer in
each domain. The behaviour of each reset alone is specified in the interface
specification, section Resets.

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
die adds 1.08 um on each side. The core width gives 54% utilisation.

.. list-table:: Partition sizes
   :header-rows: 1

   * - item
     - planned (estimate)
     - ``FIFO_DEPTH`` 16, synthesis and placement
   * - cells
     - 20,000
     - 13,636 synthesized, 15,508 placed
   * - cell area (um2)
     - 3,000
     - 2,077 synthesized, 2,480 placed
   * - SRAMs, one 256x128 and one 128x64 (um2)
     - 1,685
     - 1,685
   * - content (um2)
     - 4,685
     - 3,762 synthesized, 4,165 placed
   * - core at 54% (um)
     - 96.2 x 90.18
     - 78.19 x 90.18
   * - die (um)
     - 98.4 x 92.34
     - 80.35 x 92.34

The second column is the run ``link_port-2026-12-20-placement-depth16``. Synthesis gives
0.152 um2 per cell before scan insertion, which supports the assumption, and placement
with scan flops, clock gates and repair ends at 59% of the core. No accepted
``FIFO_DEPTH`` brings the partition to the 20,000 cells of the requirements. Depth 16,
the top of the range, comes nearest and is the default (run
``link_port-2026-12-20-fifo-depth``). No logic is added to reach a size.

The replay SRAM sits flush with the east and south core edges with its pins facing
west to the transmit logic. The receive queue sits flush with the west and south core
edges, mirrored, with its pins facing east. Rows stop 2.16 um (8 rows) from each SRAM.
All link pins (132) are on the north edge, receive over the west half and transmit over
the east half. Every core-side pin (``to_xbar_``, ``from_xbar_``, ``cfg_``, ``stat_``, the
three clocks, the three resets and ``scan_``) is on the south edge, ``to_xbar_`` to the
west, controls in the middle and ``from_xbar_`` to the east. All pins are on M5, and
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
``cardston_nic-first-placement`` synthesized the top to 27,444 cells (5,136 um2).

Outline
-------

The outline is an L, a box with a south-west notch of a quarter of its area, in which
the PCIe controller sits. It is derived by the following rules, with a margin of 1.08 um
at every die edge, channels of 11.88 um (44 rows) between partitions and their
neighbours, and SRAM pin channels of 22.14 um shared by two facing SRAMs.

- Height. Link1, link2 and link3 are stacked on the east edge with two channels, so
  the height is 2 x 1.08 + 3 x 92.34 + 2 x 11.88 = 302.94 um.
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
     - first top placement
   * - top's own cells
     - 20,000
     - 27,444 synthesized
   * - top's own cell area (um2)
     - 3,000
     - 5,136
   * - partitions (um)
     - 98.4 x 92.34
     - 90.1 x 92.3, stand-in
   * - box (um)
     - 421.74 x 302.94
     - 414.2 x 302.9
   * - east arm (um)
     - 212.22
     - 203.6
   * - notch (um)
     - 209.52 x 152.28
     - 210.6 x 148.5
   * - north arm height (um)
     - 150.66
     - 154.4
   * - die area (um2)
     - 95,856
     - 94,187

The second column is the run ``cardston_nic-first-placement``, which used a stand-in
partition of the planned size before the placed partition's views existed. Its notch is
25% of the box, and placement ended at 33,735 cells of the top's own. With the placed
partition of 80.35 x 92.34 um the east arm and the box narrow by about 10 um. The box is
set again whenever either level is synthesized anew.

Floorplan
=========

core_clk enters at the notch's inner corner. The crossbar and ``u_clock`` sit at that
corner, so that every crossbar input and every regional clock gate is reached from the
middle of the L.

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
     - the notch's inner corner, at the core_clk entry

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

Link2's and link3's link pins reach their east-edge ports over short top routes.
The top routes on M1 to M7 and crosses the partitions on M6 and M7. The top's power
grid continues to M9, fed from bump sites. SLVT cells are at most 32% of the cells at
each level (8.8% in the placed partition).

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
   * - cfg_clk insertion, from the divider output
     - 420 ps
     - ``u_regs`` only
   * - core_clk flops behind a regional gate
     - at least 90%
     -
   * - every gate enable
     - met at both corners in both modes
     -

The skew budget adds up as follows. Gate outputs may differ by 40 ps (280 +/- 20 ps),
so two partitions built to 60 ps of their own skew span at most 100 ps. The top's
regional trees are built to the partitions' insertion, so that top flops fall inside
the same window. The enable flops and the divider sit late on their ungated branch, at
the insertion of the gated flops, so that they also count within the 100 ps (design
review R10). SRAM clock pins are hung on the register tree after the tree is built,
and not on a separate macro tree (design review R11).

The gates sit early on the trunk, at 280 ps, while the enable flops sit at the gated
insertion of up to 595 ps. An enable therefore has about 888.9 + 280 - 595 = 574 ps,
two thirds of a cycle, from its flop to the gate. The enables are set by software well
ahead of use and change only during a region stop, but every gate enable is timed at
both corners in both modes.

The only ungated core_clk flops are the 46 of ``u_clock`` (enable flops, their hold
counters, reset synchronizers, the divider and the cfg_clk reset), far below 10% of the
core_clk flops. The enable flops are also the core_clk registers of the
``CLOCK_ENABLE`` bits, and each drives its gate's enable directly. The trunk figures
are measured on the routed top by the project's trunk script.

In the planned outline the partitions' core_clk pins lie between 209 and 221 um of
Manhattan distance from the entry, so the four partition gates need nearly equal trunk
delay. The host and crossbar gates are nearer, within about 120 um, and take the added
delay that brings them to 280 ps.

Port budgets
============

Port budgets count from the mean clock arrival at the port registers, so that the
clock's insertion delay is common to the design and its neighbour and uses none of the
budget. The neighbours on the host streams and on AXI4-Lite are clocked from the same
source at matched insertion (integration notes, section Clocks). The clocks check of
sign-off holds every port register within 30 ps of the mean arrival of its clock. The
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

Every link and host data port is registered directly at the port, and every output is
driven from a flop. The tx hold of 40 ps plus 10 ps of hold uncertainty may need delay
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
power pins. The top is analysed with its own cells and SRAMs and each partition's power,
fed from the bump sites on M9. The logic power comes from the testbench's
sustained-workload run on the final netlist. The SRAMs' share is concentrated at their
power pins, so the grid is densest over the SRAM columns.

Verification
============

The specification and a Python reference model come before the RTL. A self-checking
SystemVerilog testbench drives all eight ports with link partner models that inject
CRC errors, drops and resets, and scoreboards every packet against the model. The
link protocol's replay, acknowledge and credit rules are model-checked with a message
model and a cycle model of the transmit link control (section Protocol models). Each
finding of the design review has a covering test or run, listed in the design review
table.

Protocol models
===============

The message model has two link ends, a channel in each direction that can drop and
corrupt words, and resets. It checks data and order at the receiver, credit and slot
ownership, freedom from deadlock, and progress after an error. The cycle model follows
the transmit link control's pipeline cycle by cycle with its tables. Their sizes,
results and what they leave out are given once the models have run.

References
==========

U. Brüning, H. Fröning, P. R. Schulz, L. Rzymianowicz. ATOLL: performance and cost
optimization of a SAN interconnect. University of Mannheim.

L. Rzymianowicz. Designing efficient network interfaces for system area networks.
Dissertation, University of Mannheim, 2002.
