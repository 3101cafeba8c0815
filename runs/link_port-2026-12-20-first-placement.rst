link_port: first placement of the RTL
=====================================

The partition was taken from synthesis through floorplan, scan insertion and placement on its
RTL (FIFO depth 8, the RTL's default). This run fixed the outline and the placement settings that
the later runs keep.

Floorplan. The core is 67.82 x 90.18 um (die 69.98 x 92.34 um) at a starting utilisation of 54%.
A first floorplan with the core exactly as tall as the 84 um replay store left the store's M5
straps with no rail to join, since the store covered the full height and M6 belongs to the top;
the power grid check found the store's supply cut off from the grid. A band of 6 um of rows above
the store mended that, and is now part of the outline.

Scan. After the floorplan 2,451 flops became scan flops; the 16 first stages of the pointer
synchronizers and the 10 reset synchronizer flops stayed plain. After the first global placement
the chains were stitched by location:

=====  ========  =====
chain  clock     flops
=====  ========  =====
0      rx_clk    648
1      tx_clk    183
2      core_clk  810
3      core_clk  810
=====  ========  =====

Placement and timing. Timing-driven global placement, design repair (which also built the scan
enable's buffer tree) and detailed placement left 3,561 um2 of cells and macros, 58.3% of the
core, with a final density overflow of 0.099. Slack at the slow corner with scan flops, 5% OCV,
3% setup uncertainty and ideal clocks (``timing.txt`` of the run, in ps):

====================  =========  =========  ========
endpoints             setup WNS  setup TNS  hold WNS
====================  =========  =========  ========
core_clk registers    75.7       0.0        -8.1
rx_clk registers      82.1       0.0        9.5
tx_clk registers      116.1      0.0        5.7
output ports          149.8      0.0        56.9
====================  =========  =========  ========

Setup is met in every domain, inside the goal of 5% of the period. Hold is not repaired before
the clock tree, so the -8 ps at ideal clocks is no finding. The shift mode's constraints were read
on the same placement with no unmatched name and no unconstrained endpoint (worst setup slack
1,652 ps). The floorplan check found nothing, with SLVT on 9.8% of the cells. The equivalence
check proved the placed netlist equal to the RTL with scan_en held at 0, and the early sign-off
passed its lock, placement, constrained, exceptions and sdc checks.

Not checked at this stage: the clock tree, routing, extracted parasitics and the fast corner.
