cardston_nic: where the hold buffers go
=======================================

The routed top of the release build at commit 3b3f0b3 (``make signoff RELEASE=1``) has
8,534 hold buffers among its 55,200 cells without taps and fill (15.5%). The earlier routed
top had 8,457 of 55,450. Hold is repaired three times, each time to a 10 ps margin on top of
the 10 ps hold uncertainty: at the clock stage on placement estimates (5,015 buffers), on the
global routes (1,459) and in the eco stage on extracted wires (2,060).

``make cardston_nic-hold-endpoints`` reads the clock stage's tree database, repeats the
stage's design and setup repair, and lists every endpoint under 50 ps of fast-corner hold
slack with the class of its worst path. The setup repair itself puts 81 hold buffers on 64
endpoints, so the listing comes after them. On the tree before any repair, 2,899 endpoints were
under the margin, the worst at -127.0 ps. The target then repeats the hold repair, which gave
5,061 buffers in all against the stage's 5,015, each class within 40 of the stage's. ``make
cardston_nic-hold-buffers`` gives each hold buffer of a stage's database the class of the
worst fast-corner hold path through it. A path counts for the SRAMs or the partitions by its
end, then for the ports if either end is a top port, and otherwise as other.

=========  ===============  ========  ============  ============  ============
class      endpoints under  of them   worst slack   buffers       buffers in
           10 ps before     under 0   before        after the     the routed
           repair                     repair        clock stage   top
=========  ===============  ========  ============  ============  ============
SRAM       525              308       -41.7 ps      1,205         1,505
partition  140              140       -62.4 ps      747           747
port       182              108       -56.4 ps      446           1,139
other      1,847            1,041     -84.5 ps      2,617         5,143
all        2,694            1,597     -84.5 ps      5,015         8,534
=========  ===============  ========  ============  ============  ============

Two causes dominate. Scan shift paths take 3,847 buffers (45%) at the SI pins of scan flops.
The chains are stitched by location in 10 um strips across the whole top, so consecutive
flops often hang on different leaves, gated subtrees or regions, and each link is a bare
wire from QN to SI. At the clock stage 648 SI pins were under the margin (worst -57.4 ps, with
a median of 28 ps of clock skew against them). Then the two later repairs pad ends that
already meet the margin: on the global routes 177 endpoints were under 10 ps, the worst at
-1.7 ps, and 1,459 buffers went in; in the eco stage 7 were under 10 ps, the worst at +6.1 ps,
and 2,060 went in, 1,400 of them at SI pins. The router keeps slack in hand at ends that meet
the margin unless told otherwise (``tools/README.rst`` and the log lines in
``tools/logs/cardston_nic-hold-buffers.txt``).

The other groups have causes of their own:

- Host to crossbar, 1,123 endpoints (worst -25.1 ps), 988 buffers. Region 8's tree is the
  longest, and its gate is already aimed at the earliest arrival that the trunk allows, so the
  paths from the host registers into the crossbar have 58 to 88 ps of clock skew against them
  at the fast corner, derates included.
- SRAM inputs, 525 endpoints, 1,505 buffers. The kit's SRAM view asks 50 ps of hold at every
  input, and the SRAM clock, hung beside the nearest leaf, comes a median 28 ps after the
  launching register's, derates included.
- Partition inputs, 140 endpoints, 747 buffers, 714 of them on the link receive data of
  ``u_link0`` and ``u_link1``. ``link_port`` has its rx_clk and tx_clk pins on its south edge
  beside core_clk and its link data on the north edge. For the two partitions whose link ports
  are on the die's north edge, rx_clk crosses the partition while the data enters beside its
  port. ``u_link2`` and ``u_link3`` need no buffers on their link data.
- core_clk to cfg_clk, 74 endpoints (worst -84.5 ps, and worse at the slow corner), 281
  buffers. The divider is clocked from the ungated branch behind its delay buffers, and
  cfg_clk then passes the divider, an inverter, ``u_cfg_gate`` and its own tree.
- Ports, 1,139 buffers. The 47 AXI4-Lite inputs (worst -41.7 ps) count their budget from a
  cfg_clk register taken early, while the register that captures is taken late, with no credit
  for their common path (351.6 against 407.2 ps at the fast corner). The host inputs (103,
  worst -8.5 ps) and outputs (29, worst 0.0 ps) took most of their 899 buffers in the two later
  repairs.

From the clock stage's log and its clock report (slow corner, rising edges, in ps):

.. code-block:: text

   trunk: region 4 tree 119.0 ps, gate aimed at 270.0 ps
   trunk: region 6 tree 112.6 ps, gate aimed at 276.1 ps
   trunk: region 8 tree 171.1 ps, gate aimed at 270.0 ps

   Clock cfg_clk
     693.4   805.7 latency
   Clock core_clk
     251.9   493.8 latency
   Clock rx_clk1
      92.1   103.9 latency
   Clock rx_clk2
      31.9    36.6 latency

No constraint error was found. Every endpoint under the margin is checked against its own
clock or from core_clk to cfg_clk, which the requirements make synchronous. No check joins
asynchronous clocks, the resets and link enables have no hold check as written, and the port
delays follow the requirements, with no link transmit output under the margin.

Two changes to the flow were tried in a scratch build that started from the release build's
placed database and ran the clock, global-route, route and eco stages again, at both corners
with the same margins:

================================  ==============  ==============  ================
figure, routed top                as built        no padding at   no padding, kit's
                                                  met ends        hold cells
================================  ==============  ==============  ================
hold buffers, SRAM                1,505           1,153           717
hold buffers, partition           747             747             291
hold buffers, port                1,139           564             358
hold buffers, other               5,143           2,729           1,623
hold buffers, all                 8,534           5,193           2,989
cells without taps and fill       55,200          51,936          50,579
hold, setup slack (extracted)     +12.8, +63.5    +10.1, +74.6    +10.1, +88.3
router violations                 0               0               0
================================  ==============  ==============  ================

Without the padding, the routed top missed hold by up to 9.0 ps at 151 ends before the eco's
repair, which mended them with 159 buffers. Every gate stayed within 260 to 300 ps in both
trials. With the eco stage alone changed, the routed top had 6,482 hold buffers.

What would cut them, largest first:

1. No padding at ends that meet the margin: 3,341 fewer buffers.
2. The kit's hold cells (``HB1xp67`` to ``HB4xp67``), which the ``*xp*`` pattern of
   ``DONT_USE`` leaves out with the thin cells. HB4xp67 has about 2.5 times the delay of a
   BUFx2 at the fast corner for 1.4 times its area. On top of item 1 they took 2,204 more
   buffers out, and at the clock stage alone 2,785 of 5,061 were left.
3. Scan chains stitched within each region in the order of its leaves, or a lockup latch
   where a chain leaves a region.
4. A shorter tree in region 8 for the host to crossbar paths.
5. The divider clocked ahead of the ungated branch's delay buffers, so that cfg_clk lands near
   the core_clk registers it exchanges data with.
6. The partition's link clock pins moved to its link data edge.

The trials were not taken through the flat timing or sign-off. The eco's 10 ps margin was set
so that the flat view keeps hold (``cardston_nic-trunk-eco``), and the padding may have helped
it there, so a layout without it needs ``make scripts-flat-timing`` before it is taken. The
tracing of buffers uses placement estimates on every stage, which moves slacks but not the
endpoint a buffer serves. Items 3 to 6 were not tried.

The partition budgets link receive from the mean arrival of its own rx_clk registers, and the
top from the rx_clk port, so the partition's own hold view of rx data is easier than the top's
by the partition's tree. The top's timing covers it.
