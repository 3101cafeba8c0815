==============================
Cardston-NIC integration notes
==============================

Cardston-NIC is delivered as a hard block for a chip in ASAP7. Its outline is an L in a
box of 390.42 x 313.74 um, around the PCIe controller, which sits in the south-west notch
of 189.54 x 160.92 um. It has four link ports toward serial PHYs, four host streams
toward the abutting host interface logic, and an AXI4-Lite slave for configuration. The
ports and their behaviour are specified in the interface specification, and the timing
budgets in the plan, section Port budgets. Every figure of release 1.4 below names the
run that made it.

This is release 1.4 (commit d7ec9fe). A link reset now acts at its assertion, whether or
not the link clock runs, so the transmit pins send idle words from then on, a link end
sends one ACK word on entering UP, and the host inputs' hold repair covers
``hostH_in_first``. Its release run, ``make signoff RELEASE=1`` from a fresh clone of
commit d7ec9fe with an empty build folder and an empty home folder (run ``release-1.4``),
ended with SIGNOFF PASS at both levels, all nine project checks passing and the hand-off
views read back, so release 1.4 is signed off, as releases 1.3 (commit 3257d51, run
``release-1.3``), 1.1 (commit 8015339, run ``release-1.1``) and 1.0 (commit 4380c60, run
``release-1.0``) were before it. Release 1.2 (commit f3c6baa) was not signed off, because
its release run ended in SIGNOFF FAIL at the top on two goals of the host mix under
link-to-host load (run ``release-1.2-second``).

The figures below are of release 1.4's layouts as the working build of commit d7ec9fe
made them, and the release run rebuilt the same layouts (DEF byte for byte) with the same
sign-off figures. They come from the project's own checks (``make scripts``, 0 of 9
checks failed; run ``release-1.4-checks``) and from sign-off's recording runs, whole at
both levels and each ending in SIGNOFF PASS (run ``release-1.4-record``). Release 1.3's
figures are given beside some that changed.

.. figure:: images/cardston_nic_regions.png
   :width: 100%

   The placed top of release 1.4 (``build/cardston_nic/place``), drawn by ``make
   cardston_nic-regions``. Link data enters on the north and east edges, passes through
   the partitions ``u_link0`` to ``u_link3`` to the crossbar at the notch's inner corner,
   and reaches the host ports, whose streams leave on the notch edges. The partitions'
   own SRAMs lie inside them.

Outline and pins
================

.. list-table:: Pins of the routed top by edge (layout of release 1.4, run ``release-1.4-checks``)
   :header-rows: 1
   :widths: 18 48 8 8 18

   * - edge
     - ports
     - pins
     - layer
     - neighbour
   * - north
     - link0 and link1 data, types and clocks over their partitions, with each link's
       resets and scan chain ports beside them
     - 288
     - M5
     - link PHYs
   * - east
     - link2 and link3, each link's clocks among its data, the rest grouped as on the
       north edge
     - 288
     - M6
     - link PHYs
   * - notch, north edge
     - host0 and host1 streams, and near the inner corner ``core_clk``, ``core_rst_n``,
       ``scan_en`` and the top's five scan chain ports
     - 285
     - M5
     - host interface logic
   * - notch, east edge
     - host2 and host3 streams
     - 272
     - M4
     - host interface logic
   * - west
     - AXI4-Lite and ``cfg_clk_out``
     - 107
     - M4
     - AXI4-Lite master

The counts and layers are those of release 1.1. The block routes its signals on M1 to
M7, its partitions on M1 to M5. M8 and M9 carry only the block's power grid.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - clock
     - provided by
     - requirement
   * - ``core_clk``
     - chip PLL
     - 1.125 GHz, entering at the notch's inner corner. The block builds its own trunk
       and regional gates from that pin.
   * - ``rx_clkK``
     - link K's PHY
     - 781.25 MHz or less, forwarded with the receive data, asynchronous to every other
       clock
   * - ``tx_clkK``
     - link K's PHY transmit PLL
     - 781.25 MHz or less, asynchronous to every other clock
   * - ``cfg_clk_out``
     - the block
     - 562.5 MHz, core_clk divided by 2, the clock of the AXI4-Lite master

Every port budget counts from the mean arrival of its clock at the block's registers,
which the constraints take as their reference (the register nearest that mean). The
budget's outside share then starts at that mean arrival, so a neighbour that shares a
clock with the block clocks its own registers on the shared ports at that arrival, or
takes the difference out of its own share. Sign-off holds every register on a port path
within 5% of the clock's period of that mean at every corner, 44.4 ps for core_clk. The
link ports differ, as section Link PHYs says. The tables below give the arrivals from
the block's clock pins, midway between the early and late arrival at the 5% derates,
on the routed top of release 1.4 (run ``release-1.4-checks``) with both levels'
extracted wires (``make scripts-port-clocks``, ``build/scripts/port_clocks/report.txt``).

Host stream neighbour
---------------------

The host interface logic abuts the notch edges and meets the host streams directly. Its
stream registers are clocked from the same core_clk source, and it has 355 ps for its
own paths in each direction.

.. list-table:: core_clk at the host port registers, mean (least to most), ps (run ``release-1.4-checks``)
   :header-rows: 1

   * - registers
     - slow
     - typical
     - fast
   * - host0 port registers (140)
     - 398.1 (394.8 to 401.1)
     - 285.3 (282.1 to 288.6)
     - 222.6 (219.3 to 225.8)
   * - host1 port registers (140)
     - 392.4 (389.2 to 394.9)
     - 279.8 (277.2 to 282.3)
     - 217.6 (214.7 to 220.8)
   * - host2 port registers (140)
     - 393.7 (384.1 to 400.5)
     - 281.8 (274.6 to 287.9)
     - 219.8 (214.0 to 226.1)
   * - host3 port registers (140)
     - 419.8 (414.3 to 426.6)
     - 306.5 (299.8 to 313.2)
     - 244.2 (236.6 to 251.8)
   * - all of the top's core_clk registers (9,178)
     - 407.3 (363.8 to 454.4)
     - 290.2 (259.0 to 329.8)
     - 225.9 (199.3 to 262.5)

The host budgets count from the last row, the mean over all of the top's core_clk
registers, which the constraints take as their reference. The neighbour's stream
registers are clocked at that reference, 407.3 ps after the core_clk edge at the
block's pin at the slow corner, 290.2 ps at the typical and 225.9 ps at the fast
corner. Every host port register stands within 23.2 ps of it at the slow corner,
23.0 ps at the typical and 25.9 ps at the fast corner (the earliest of host2 at the
slow corner, the latest of host3 at the typical and fast corners), against the 44.4 ps
that sign-off allows and 25.7, 17.5 and 13.3 ps in release 1.3.
Sign-off's own check takes the mean of the 566 registers on core_clk port paths, 406.2 ps
at the slow corner. The farthest of them is ``u_clock.hold_count[12]``, one of the
counters on the ungated branch that hold a gate open after a reset, 38.5 ps before that
mean at the slow corner and 27.3 ps at the typical corner. At the fast corner the
farthest is ``u_host3.u_receive.out_data[23]``, 28.9 ps after the mean (run
``release-1.4-record``).

The top's core_clk registers span 363.8 to 454.4 ps at the slow corner.
The earliest are ``u_clock``'s enable flops and the ungated snapshot flops of
``u_regs``, the latest those of host 3's send side towards the crossbar, ahead of host 2,
the crossbar and ``u_regs``, whose latest stand at 427.8 to 433.4 ps. The trunk report
gives 90.6 ps of core_clk skew across the hierarchy against the 100 ps allowed (``make
scripts-trunk-report``, run ``release-1.4-checks``), up from 81.1 ps in release 1.3,
whose latest register stood at 433.8 ps in host 0. Host 3's regional gate output is the
earliest of the nine, at 266.8 ps, so its registers are late because of the region's
own tree.

The block's own paths are timed with its registers where they stand, so the neighbour
keeps its 355 ps as long as it is clocked at the reference. Sign-off meets setup by
51.2 ps at the slow corner, and hold at the fast corner by 7.7 ps in the functional mode
and 7.6 ps in shift mode (run ``release-1.4-record``). The flat timing of both levels
meets core_clk by 34.0 ps and 8.9 ps (``make scripts-flat-timing``, run
``release-1.4-checks``). The least setup margin is inside ``u_regs``, from its read code
to its read snapshot. The paths from the ``hostH_out_ready`` inputs, through the hold
buffers on those ports, to the count of the host's out FIFO follow with 64.5 ps (host 3),
so the neighbour must keep to its 355 ps on ``hostH_out_ready``.

It is reset by ``core_rst_n``, the same reset as the host ports. A core reset then cuts
a message on both sides at once, so that no half message is taken as a new one (design
review R7). It sets ``hostH_in_first`` on every descriptor beat and on no other beat,
because after a core reset the in-port discards beats up to the next beat with
``hostH_in_first``. It finds packets on the out-stream by ``hostH_out_first`` and, after
its own reset, discards out-stream beats up to the next beat with ``hostH_out_first``.
It holds ``hostH_in_valid`` and the beat until ``hostH_in_ready`` is high. Reassembly of
messages from packets, by the first and last packet flags of the header, belongs to the
neighbour.

AXI4-Lite master
----------------

The AXI4-Lite master is clocked from ``cfg_clk_out``. The AXI4-Lite ports are budgeted
against the mean arrival of cfg_clk at the block's AXI4-Lite registers, with 890 ps for
the master's own paths in each direction. The master's registers should see the
``cfg_clk_out`` edge at that mean arrival, so the master's insertion budget, from the
block's ``cfg_clk_out`` port to its registers and any wire between them included, is
that mean less the arrival of ``cfg_clk_out`` at the port. The block keeps it to at least
100 ps at the slow corner and 50 ps at the fast corner, room for a tree the size of one of
its regions (plan, section Clock trunk).

.. list-table:: cfg_clk at the AXI4-Lite registers and at ``cfg_clk_out``, ps, routed top of release 1.4 (run ``release-1.4-checks``, ``make scripts-port-clocks``)
   :header-rows: 1

   * - arrival from the core_clk pin
     - slow
     - typical
     - fast
   * - cfg_clk at the 84 AXI4-Lite port registers, mean (least to most)
     - 394.0 (392.5 to 395.5)
     - 285.1 (284.1 to 286.7)
     - 226.6 (225.8 to 228.3)
   * - ``cfg_clk_out`` at its port
     - 246.3
     - 178.4
     - 143.1
   * - the AXI4-Lite master's insertion budget, the first row less the second
     - 147.7
     - 106.8
     - 83.6
   * - bound on the budget
     - at least 100
     -
     - at least 50

The master should build its tree to the budget of each corner. Where its insertion falls
short of the budget, its registers are early by the difference, which comes out of its
890 ps on the block's outputs and must be kept as extra hold margin on the block's inputs.
The budgets are computed from unrounded arrivals. They were 150.6 ps (slow), 109.7 ps
(typical) and 87.0 ps (fast) in release 1.3, and ``cfg_clk_out`` now leaves the block
5.0 ps later at the slow corner.

``cfg_clk_out`` stops low while ``core_rst_n`` is held and starts at the first core_clk
edge after the block's core reset synchronizer releases. The master should therefore be
reset by ``core_rst_n`` and must not rely on its clock during a core reset.

Link PHYs
---------

Each link PHY delivers one 64-bit word and a 2-bit block type per rx_clk edge, valid
from 60 to 575 ps after the edge. The PHY samples the transmit word on tx_clk, with an
output delay of 510 ps and a hold of 40 ps. The block meets both windows counted either
from the clock's edge at the block's pin or from the mean arrival at its port registers,
which is later by the insertion in the table below. The top's sign-off times them the
first way, because the top has no link registers of its own to take a mean over, and the
partition's sign-off and the flat timing of the whole block (``make
scripts-flat-timing``) the second. The PHY cannot be stalled, and sends idle words (type
2'b00) when it has nothing to deliver. The partner at the far end of each link must run
the link protocol of the interface specification, section Link interface, including its
quiet time after a reset.

.. list-table:: Link clocks at their port registers, mean, ps (run ``release-1.4-checks``, ``make scripts-port-clocks``)
   :header-rows: 1

   * - clock and registers
     - slow
     - typical
     - fast
   * - ``rx_clk0``, 66 receive registers of link 0
     - 101.9
     - 77.8
     - 65.2
   * - ``tx_clk0``, 66 transmit registers of link 0
     - 64.5
     - 47.5
     - 38.5
   * - ``rx_clk1``, receive registers of link 1
     - 102.0
     - 77.9
     - 65.3
   * - ``tx_clk1``, transmit registers of link 1
     - 64.2
     - 47.3
     - 38.4
   * - ``rx_clk2``, receive registers of link 2
     - 146.6
     - 109.8
     - 91.0
   * - ``tx_clk2``, transmit registers of link 2
     - 80.4
     - 58.7
     - 47.0
   * - ``rx_clk3``, receive registers of link 3
     - 135.4
     - 100.8
     - 82.9
   * - ``tx_clk3``, transmit registers of link 3
     - 98.7
     - 71.9
     - 58.2

Each link's port registers lie within 1.2 ps of their mean. The latest register of any
link clock is at 149.2 ps (``rx_clk2``, slow corner), inside the 350 ps of the clock
requirements. Each partition takes its link clocks on its link edge, in the middle of
their words. Link 0's and link 1's clock ports stand straight above those pins, so their
clocks reach their registers 16 to 45 ps sooner (slow corner) than link 2's and link
3's, whose clock ports on the east edge reach the partitions' pins over longer top
routes.

Resets
======

``core_rst_n``, ``rx_rst_nK`` and ``tx_rst_nK`` are active low, asserted
asynchronously and released through a synchronizer in each domain that they reach.
They may be asserted and released in any order, on these conditions:

- core_clk runs when ``core_rst_n`` is released, because cfg_clk is divided from it and
  the regional clock gates are held open for 16 core cycles after each release.
- ``rx_rst_nK`` and ``tx_rst_nK`` are held by each PHY while its clock is not yet
  stable. Each link clock runs from the release of its reset until its domain has left
  reset, 6 link cycles later. The clock may stop while the reset is asserted, since the
  link side enters reset at the assertion and the transmit pins send idle words from
  then.
- The host interface logic is reset with ``core_rst_n``, and the AXI4-Lite master is
  held in reset until ``cfg_clk_out`` runs.

A link is held down while any of its three resets is asserted, and goes through INIT
once the last of them is released, so at power-on each link comes up once, whichever
reset is released last. A reset of one link domain alone is supported at any time, and
takes only that link through INIT.

.. list-table:: Release after the last reset rises
   :header-rows: 1

   * - logic
     - leaves reset after
   * - link core logic, host ports, crossbar
     - 2 core cycles
   * - core side of each FIFO
     - 6 core cycles
   * - link side of each FIFO, receive front end, transmit back end
     - 6 link cycles (8.6 core cycles)
   * - AXI4-Lite side of the registers
     - 18 core cycles after the core logic, at a falling edge of cfg_clk (core edge 20);
       ``awready``, ``wready`` and ``arready`` rise at the 11th rising edge of cfg_clk
       after the release (core edge 23)
   * - regional clock gates held open
     - 16 core cycles after the region's reset synchronizer releases

While the logic behind a port is in reset, the port takes nothing and its outputs hold
known values:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - reset
     - ports
     - while asserted, and after release
   * - ``core_rst_n``
     - every port but the clocks and resets
     - ``linkK_rx_data`` and ``linkK_rx_type`` are ignored, ``linkK_tx_data`` and
       ``linkK_tx_type`` send idle words, ``hostH_in_ready``,
       ``hostH_out_valid``, ``hostH_out_first`` and ``hostH_out_last`` are low, the
       AXI4-Lite ready and valid outputs are low with OKAY responses, and
       ``cfg_clk_out`` stops low. Every link goes through INIT after release, and each
       host in-port discards beats up to the next ``hostH_in_first``.
   * - ``rx_rst_nK``
     - ``linkK_rx_data``, ``linkK_rx_type``
     - ignored. Link K ends an open packet nullified and goes through INIT after
       release. Packets already in its receive queue are delivered.
   * - ``tx_rst_nK``
     - ``linkK_tx_data``, ``linkK_tx_type``
     - idle words. Link K goes through INIT after release, its transmit store is
       emptied, and packets that arrive meanwhile are sent, numbered from 0, once the
       link is up.

After release, link K drops every received word for ``REPLAY_TIMEOUT`` core cycles
while it sends INIT, and comes up about 1,100 core cycles after the release with the
reset value of ``REPLAY_TIMEOUT`` (interface specification, section Link states).

Link enable and region stop
===========================

Software configures the block through the registers of the interface specification,
section Registers. ``LINK_ENABLE``, ``HOST_ENABLE``, ``CLOCK_ENABLE`` and ``DISCARD``
all reset to the running state, so no setting is needed before traffic. A link whose
``LINK_ENABLE`` bit is 0 holds both its FIFOs in reset, sends idle words and sends no
INIT. Setting the bit again flushes both FIFOs with all clocks running and takes the
link through INIT with its partner, which also clears its own end.

A link or host region is stopped and restarted in the following order, so that running
ports are never blocked behind it and no stale word leaves a FIFO.

.. list-table::
   :header-rows: 1

   * - step
     - stop
     - restart
   * - 1
     - clear the port's bit in ``LINK_ENABLE`` or ``HOST_ENABLE``
     - set the region's bit in ``CLOCK_ENABLE``
   * - 2
     - set the bit of its crossbar output in ``DISCARD``
     - clear the output's bit in ``DISCARD``
   * - 3
     - clear the region's bit in ``CLOCK_ENABLE``
     - set the port's enable bit
   * - 4
     - where software must know that the clock has stopped, read ``STATUS`` until the
       region's bit in [12:4] is 1
     -

No wait is needed between the steps. A cleared ``CLOCK_ENABLE`` bit asks the region to
stop, and its gate closes only once the region has parked: it has finished the packets
that it started towards the crossbar, got back its word credits, returned its packet
credits and, for a host port, brought its out-stream to a packet boundary (interface
specification, section Region stop). An idle link or host region stops within three
core cycles of its bit's clearing. A host region whose neighbour holds ``out_ready`` low
does not stop until the neighbour takes the packet being given out, and ``STATUS`` then
shows the stop still pending. Packets already closed at a host port, and those in its
receive staging buffer, wait over the stop and leave after the restart.

The crossbar and registers region (bit 8) needs no step 1 or 2, and its bit may be
cleared while hosts and link partners send. While its stop request stands, every host
and link port finishes a packet that it has started towards the crossbar and starts no
other, whatever its own bit. The region parks once the crossbar has been empty, with
every packet credit returned, for 6 core cycles in a row, and an idle region stops
within eight core cycles of the bit's clearing. Packets wait meanwhile in the host send
queues and the links' receive queues, and the link partners run out of credits without
a NAK. After the restart every packet is delivered exactly once, and no word or credit
is lost. A link or host region restarted while bit 8 is still clear starts no packet
until bit 8 is set. A host whose ``out_ready`` stays low, or a stopped host region with
packets in its receive staging buffer, keeps the region running until those packets
have left.

While the crossbar and registers region is stopped, its byte counters, drop counts and
timer stop (interface specification, section Counters and timer), and packets that the
links accept or send meanwhile are not counted. A link keeps accepting packets until
its partner runs out of credits, so ``LINKn_RX_BYTES`` misses the packets accepted
during the stop, although they are delivered after it. Software that checks the counter
against its own traffic across such a stop must allow for them.

Packets that the crossbar discards for a stopped region are counted in its
``DROP_COUNT``. A region's clock gate is held open, whatever its ``CLOCK_ENABLE`` bit,
while any reset of the region is asserted and for 16 core cycles after release, so a
reset of a stopped link flushes both sides of its FIFOs (design review R8).
``REPLAY_TIMEOUT`` sets both the replay timer and the quiet time after a link reset, in
core cycles. It must exceed the round trip of the link, from a word leaving the tx pins
through the PHYs, the cable and the partner's link control to its answer at the rx
pins. The reset value is 1,024 core cycles (910 ns), so a PHY and cable that add more
than about 850 ns to the round trip need a larger value.

Host send order
===============

Each host port sends its packets in the order in which it closed them, whatever their
destinations, as it did before release 1.2 (interface specification, section Send
order). A receiver, the host interface logic included, sees the packets that one host
sends to it in that order. A packet for a host output that other ports keep busy holds
the host's later packets behind it, for at most seven packets of eight core cycles while
its destination takes packets (plan, section Wait at a busy output). In the bench's run
``saturated_output``, where link traffic keeps the output to host 1 saturated while
host 0 sends to it and to idle outputs, the longest such wait was 32 core cycles above
the unloaded path, and host 0 took a packet every 20.2 core cycles (run
``release-1.4-record``).

Latency
=======

The testbench measures single packets with their outputs idle, from the header at a
link's rx pins. A hop from link to link must take at most 24 core cycles (plan, section
Latency), and so must a packet for a link that follows one for a host output directly on
the same link. No requirement bounds the latency from a link to a host.

.. list-table:: Latency of single packets, core cycles (sign-off's bench, run ``release-1.4-record``)
   :header-rows: 1
   :widths: 40 22 12 14 12

   * - packets
     - measured to
     - release 1.4
     - release 1.3
     - limit
   * - link to link, the worst of 20 probes between all pairs of links (``workload``)
     - the header at the tx pins
     - 15.58
     - 15.58
     - 24
   * - link to link directly behind a packet for a host output, 300 pairs at 25 phases
       (``link_behind_host``)
     - the header at the tx pins
     - 16.60 to 18.51
     - 16.56 to 18.51
     - 24
   * - link to host, 32 packets over every link and host (``link_to_host``)
     - the descriptor beat on the out-stream
     - 25.75 to 26.72
     - 25.84 to 26.73
     -

A link now starts a packet for a host output towards the crossbar only once four of its
words are stored, or once it has ended (interface specification, section Reception), so
that the packet crosses at one word a cycle. Its descriptor beat therefore reaches the
host's pins about 3.2 core cycles later than in release 1.2, and a packet for a link
directly behind it waits until its last word has been read, at most 18.51 core cycles
against the limit of 24. The four-state simulator gives 25.75 to 26.72 core cycles from
link to host and 16.56 to 18.51 behind a packet for a host.

Power
=====

The supply is VDD and VSS, 0.7 V at the typical corner at which the drop is computed.
The block's grid continues to M9 and is fed from bump pads above it. The static drop
figures assume 16 um pads on the M9 straps, each pad at the positions listed in the
top's sign-off configuration (``signoff/cardston_nic.toml``, section power), which
``flow/cardston_nic/grid.tcl`` writes for the outline of the run.

.. list-table:: Bump pads assumed
   :header-rows: 1

   * - rail
     - pads
     - strap x (um)
     - pad centres along the strap (um)
   * - VDD
     - 36
     - 9.08 + 50 i
     - 50 + 50 j, over the L only
   * - VSS
     - 36
     - 6.08 + 50 i
     - 25 + 50 j, over the L only

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - straps
     - level
   * - M1, M2
     - rails of 0.018 um under every row (0.54 um)
     - both
   * - M5
     - 0.12 um every 5.4 um, and 0.216 um every 0.72 um over the top's SRAMs. The
       partition's M5 straps are its supply pins.
     - both
   * - M6
     - 0.288 um every 2.7 um, joined to the partitions' M5 pins
     - top
   * - M7
     - 0.544 um every 5.4 um
     - top
   * - M8, M9
     - 2.0 um every 10 um, VDD and VSS 3 um apart
     - top

The static drop budget of 3% per rail is shared between the levels, because their drops
add: 1% inside a partition, counted from its M5 pins, and 2% at the top, counted from
the bump pads to every cell and to the partitions' pins. At 0.7 V that is 7.0 mV and
14.0 mV. The analysis takes the pads as ideal supplies, so the drop in the package and
the chip up to the pads is outside the block's 3%.

.. list-table:: Static drop and power on the sustained workload, layouts of release 1.4 (run ``release-1.4-record``)
   :header-rows: 1

   * - level
     - VDD drop
     - VSS drop
     - limit
     - power
   * - ``link_port``, fed at its M5 pins
     - 0.33% (2.29 mV)
     - 0.32% (2.22 mV)
     - 1% (7.0 mV)
     - 21.74 mW
   * - ``cardston_nic``, fed at the bump pads, partitions included
     - 1.73% (12.1 mV)
     - 1.87% (13.1 mV)
     - 2% (14.0 mV)
     - 191.81 mW

The worst drops of both levels add up to 2.18% of the 3% (VSS, 1.867% at the pins of
``u_link2`` and 0.317% inside the partition), at the same place as in release 1.3.

The power is that of the testbench's sustained-workload run on the routed netlists at
the typical corner, with core_clk at its 888.9 ps period and the link clocks at 1.28 ns,
and its activity comes from a run without cell delays, so glitch power is left out. The
top's 191.81 mW are 86.97 mW of the four partitions, each counted with its own run's
21.74 mW, 76.44 mW of the top's 12 SRAMs, and 28.40 mW of the top's own cells (10.03 mW
of it in the clock tree). Leakage is 1.70 mW at the top, partitions aside, and 0.27 mW
in each partition. The top's own cells drew 28.15 mW in release 1.3.

Test
====

The block has 21 mux-D scan chains, ``scan_in[20:0]`` to ``scan_out[20:0]``, with
``scan_en`` as the shift enable. A chain never mixes clocks. Link K's chains are bits
[4K+3:4K], run through partition ``u_linkK``, and the top's are bits [16] to [20].

.. list-table:: Scan chains of release 1.4's layouts (run ``release-1.4-checks``, ``make scripts-scan-shift``)
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chain
     - clock
     - scan flops
   * - 4K
     - link K receive side
     - ``rx_clkK``
     - 1,157
   * - 4K+1
     - link K transmit side
     - ``tx_clkK``
     - 103
   * - 4K+2
     - link K core side
     - ``core_clk``
     - 1,058
   * - 4K+3
     - link K core side
     - ``core_clk``
     - 1,058
   * - 16, 17, 18
     - top
     - ``core_clk``
     - 2,289 each
   * - 19
     - top
     - ``core_clk``
     - 2,288
   * - 20
     - top
     - ``cfg_clk``
     - 142

The chains hold 22,801 scan flops. Each partition holds 136 flops off its chains that a
link reset clears at its assertion (FIFO pointers, link-side reset holds, the transmit
output register and the receive framing), since the kit has no scan flop with an
asynchronous reset.
The longest chain has 2,289 flops, so a load takes 2,289 shift cycles, 11.45 us at
200 MHz, since a lockup latch adds no shift cycle. Each chain runs through one clock
region after another, leaf by leaf of its clock tree, and a lockup latch (DLLx1, open
while its clock is low) carries it from one region's last flop into the next: two each
on chains 16 and 19 and one on chain 17, none in the partitions, whose chains each keep
to one clock region. The hand-off chain list names every flop and latch in shift order.
On release 1.4's layouts the shift simulation of the routed netlists passed all 21
chains (``SCAN PASS: 21 chains, 22801 flops``).

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - as in section Clocks
   * - shift
     - 1
     - every clock port at 200 MHz, cfg_clk at 100 MHz

In shift mode every regional clock gate passes its clock through its test enable, and
``scan_en`` must be held at 1 for the whole shift. Both modes are timed at the slow,
typical and fast corners. Each scan port has a fifth of its chain's clock period outside
the block, in both modes (1.0 ns at 200 MHz, 2.0 ns for the cfg_clk chain), counted as
the other ports of that clock are in section Clocks. ``scan_en`` is a static signal. It
is tied low in functional use and changed only while the clocks are stopped, and the
resets are held released during shift. The reset synchronizers, the first stages of the
signal synchronizers, the cfg_clk divider and the cfg_clk reset flop are not on the
chains.

Estimates and what was not run
==============================

These figures rest on estimates:

- The SRAMs have one typical timing view each. They are timed at every corner from that
  view, with a derate of 10% in place of 5%, so their timing at the slow and fast
  corners is an estimate.
- The SRAMs' power is what their Liberty states plus the specification's 2.5 mW for
  each 256x128 and 1.5 mW for each 128x64 SRAM, which sign-off adds to each instance.
  The power and static drop figures rest on it.
- DRC runs the flow's deck for the kit, which has no sign-off deck, on windows of
  10 um. It checks 256 of the top's 1,280 windows and 36 of the partition's 90. Markers
  in rules that the kit's stock blocks also break are not judged (12,548 in the
  partition in 11 rules and 248,143 at the top in 16 rules, run ``release-1.4-record``,
  on release 1.4's layouts), and the SRAMs,
  which have no layout, are taken as their LEF pins.
- LVS traces the metal and vias of the GDS to every pin and holds each cell's layout to
  its library's. No device is extracted, and the partitions are traced to their pins
  at the top and checked inside by their own run.
- The kit has one set of wire parasitics, so the slow and fast corners differ in their
  cells only.

These were not run: dynamic drop and electromigration (current density is not judged),
crosstalk delay and noise, test pattern generation and its fault coverage, and timing
of the block inside the chip with the chip's own clock trees. Capture is timed only as
the functional mode, since ``scan_en`` changes only while the clocks are stopped. The
host interface logic, the AXI4-Lite master and the PHYs are represented only by the
budgets above.

What the chip provides
======================

- core_clk from the chip PLL at the notch's inner corner, and every neighbour that
  shares a port clocked at the insertion given in section Clocks.
- The four PHYs with their clocks, resets and the link protocol at the far end.
- ``core_rst_n``, shared with the host stream neighbour, and the AXI4-Lite master on
  ``cfg_clk_out``.
- VDD and VSS at the bump pads above the block's M9 grid.
- ``scan_en``, the chain inputs and outputs, and a tester at 200 MHz in shift mode.

The block is handed over as its GDS, LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF and per-mode constraints, together with the partition abstracts and the
trunk report of the routed top.
