link_port: FIFO depth against the planned size
==============================================

The depth of the two clock-crossing FIFOs was swept over the accepted range once the partition's
RTL was complete enough to place, after synthesis was set to infer clock gates (ICGx1, 100 gates
for 578 register bits at depth 8). Each depth was synthesized alone with the flow's settings; the
figures are synthesis's own, with the two SRAMs (1,685 um2) in the area.

=====  ======  =========  ==========
depth  cells   registers  area (um2)
=====  ======  =========  ==========
6      9,417   2,168      3066.1
7      9,572   2,300      3132.7
8      10,259  2,432      3212.3
9      10,468  2,584      3274.4
10     10,747  2,716      3349.4
11     11,290  2,848      3421.9
12     11,990  2,980      3496.6
13     12,090  3,112      3556.2
14     12,449  3,244      3626.4
15     13,103  3,376      3698.7
16     13,636  3,508      3762.0
=====  ======  =========  ==========

An entry costs about 132 registers and some 400 cells in all. The depth nearest the planned
20,000 cells is 16, which still leaves the partition about 6,400 cells short; the planned size
rests on more logic than the RTL has. The depth stays the RTL's default (8), which the link's
owner sets; this result and the shortfall are in the integration notes. Against the first
synthesis (10,118 cells at depth 8) the clock gates and later RTL changes moved the count by
about 1%.
