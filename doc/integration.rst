==============================
Cardston-NIC integration notes
==============================

Cardston-NIC is delivered as a hard block for a chip in ASAP7, an L-shaped layout of
about 390 x 314 um around the PCIe controller, which sits in its south-west notch of
about 190 x 161 um (plan, section Outline). It has four link ports toward serial PHYs,
four host streams toward the abutting host interface logic, and an AXI4-Lite slave for
configuration. The ports and their behaviour are specified in the interface
specification, and the timing budgets in the plan, section Port budgets.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - clock
     - provided by
     - requirement
   * - ``core_clk``
     - chip PLL
     - 1.125 GHz, entering at the notch's inner corner. The block builds its own trunk
       and regional gates from that pin.
   * - ``rx_clkK``
     - link K's PHY
     - 781.25 MHz, forwarded with the receive data, asynchronous to every other clock
   * - ``tx_clkK``
     - link K's PHY transmit PLL
     - 781.25 MHz, asynchronous to every other clock
   * - ``cfg_clk_out``
     - the block
     - 562.5 MHz, core_clk divided by 2, the clock of the AXI4-Lite master

Every port budget counts from the mean clock arrival at the block's port registers,
which the block holds within 30 ps of their mean. A neighbour that shares a clock with
the block must see the same edge at the same time at its own registers on the shared
ports, or take any difference out of its own share.

Host stream neighbour
=====================

The host interface logic abuts the notch edges and meets the host streams directly.

- Its stream registers are clocked from the block's core_clk trunk at the insertion of
  the block's host port registers, and it has 355 ps for its own paths in each
  direction.
- It is reset by ``core_rst_n``, the same reset as the host ports. A core reset then
  cuts a message on both sides at once, so that no half message is taken as a new one
  (design review R7).
- It sets ``hostH_in_first`` on every descriptor beat and on no other beat. After a
  core reset the in-port discards beats up to the next beat with ``hostH_in_first``, so
  the neighbour must start every message with its descriptor.
- It finds packets on the out-stream by ``hostH_out_first``, which is set on every
  descriptor beat. After its own reset it discards out-stream beats up to the next beat
  with ``hostH_out_first``.
- It holds ``hostH_in_valid`` and the beat until ``hostH_in_ready`` is high.

Reassembly of messages from packets, by the first and last packet flags of the header,
belongs to the neighbour.

AXI4-Lite master
================

The AXI4-Lite master is clocked from ``cfg_clk_out``. Its registers on the AXI4-Lite
ports must see the ``cfg_clk_out`` edge at the mean arrival of cfg_clk at the block's
registers, and it has 890 ps for its own paths in each direction.

``cfg_clk_out`` stops low while ``core_rst_n`` is held and starts at the first core_clk
edge after the block's core reset synchronizer releases. The master should therefore be
reset by ``core_rst_n`` and must not rely on its clock during a core reset. The block's
AXI4-Lite side stays in reset for eight cfg_clk edges after the clock starts, with its
ready and valid outputs low.

Link PHYs
=========

Each link PHY delivers one 64-bit word and a 2-bit block type per rx_clk edge, valid
from 60 to 575 ps after the edge at the block's receive registers. The PHY cannot be
stalled, and sends idle words (type 2'b00) when it has nothing to deliver. The PHY
samples the transmit word on tx_clk, with an output delay of 510 ps and a hold of
40 ps counted at the block's transmit registers. Both link clocks must run at
781.25 MHz or less. The partner at the far end of each link must run the link
protocol of the interface specification, section Link interface, including its quiet
time after a reset.

``rx_rst_nK`` and ``tx_rst_nK`` are asserted asynchronously by the PHY while its
clock is not yet stable, and released once it is. They are released through
synchronizers in the block, and the link side leaves reset 6 link cycles after the
release, so each clock must keep running through that time. A reset of one link domain alone is
supported at any time, and takes only that link through INIT.

Resets
======

``core_rst_n``, ``rx_rst_nK`` and ``tx_rst_nK`` are active low and may be asserted and
released in any order. Assertion takes effect at once, and release takes effect a few
cycles later in each domain, as the interface specification, section Resets, lists.
core_clk must run when ``core_rst_n`` is released, because cfg_clk is derived from it
and the regional clock gates are held open for 16 core cycles after each release.

Software
========

Software configures the block through the registers of the interface specification,
section Registers. The enables, ``CLOCK_ENABLE`` and ``DISCARD`` all reset to the
running state, so no setting is needed before traffic.

A region is stopped and restarted in the following order, so that running ports are
never blocked behind it and no stale word leaves a FIFO.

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

A link that is enabled again goes through INIT with its partner. Packets that the
crossbar discarded for a stopped region are counted in its ``DROP_COUNT``.
``REPLAY_TIMEOUT`` sets both the replay timer and the quiet time after a link reset, in
core cycles. It must exceed the round trip of the link, from a word leaving the tx pins
through the PHYs, the cable and the partner's link control to its answer at the rx
pins. The reset value is 1,024 core cycles (910 ns), so a PHY and cable that add more
than about 850 ns to the round trip need a larger value.

Scan
====

The block has 21 mux-D scan chains, ``scan_in[20:0]`` to ``scan_out[20:0]``, with
``scan_en`` as the shift enable. Link K's chains are bits [4K+3:4K] (on rx_clkK,
tx_clkK and two on core_clk), bits [19:16] are core_clk chains of the top and bit [20]
is on cfg_clk. A chain never mixes clocks.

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

In shift mode every regional clock gate passes its clock. The reset synchronizers and
the cfg_clk divider are not on the chains. ``scan_en`` must be tied low in functional
use, and the resets held released during shift.

What the chip provides
======================

- core_clk from the chip PLL at the notch's inner corner, with each neighbour that
  shares a port clocked at matched insertion as above.
- The four PHYs with their clocks, resets and the link protocol at the far end.
- ``core_rst_n``, shared with the host stream neighbour, and the AXI4-Lite master on
  ``cfg_clk_out``.
- The supply at the bump sites above the block's M9 grid. The block's static IR drop
  budget of 3% is counted from those sites, 2% at the top level and 1% inside each
  partition.
- ``scan_en``, the chain inputs and outputs, and a tester at 200 MHz in shift mode.

The block is handed over as its GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF and per-mode constraints, together with the partition
abstracts and the trunk report of the routed top.
