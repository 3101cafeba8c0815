cardston_nic: static IR drop and the upper grid
===============================================

The first sign-off of the routed top failed only its drop check (the link partition's open
status aside):

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.5337 % (at most 2), 45.7 mV at u_link1 (329.436, 261.09)
           fail drop/VSS: 4.8273 % (at most 2), 33.8 mV at u_host0.u_send.u_descriptor_queue.u_ram
   pass total: 194.7 mW on the run test=workload, mode func, corner TT

194.7 mW over 0.087 mm2 is about 2.2 W/mm2, of which the four partitions draw 22.2 mW each.
The grid had M8 and M9 straps of 1.6 um every 25 um, M7 every 10.8 um, and the bump sites
were single points, 50 um apart on each rail. A map of the drop by 25 um tiles showed 11 to
30 mV over the cells, more where no bump stood near the north edge, 32 to 46 mV at the
partitions and 20 to 23 mV at the descriptor queues, whose 1.5 mW came down through the one
or two core M5 straps that cross each of them.

The variants were compared with sign-off's own drop analysis (its script, layer resistances
and the workload's instance powers), run on the placed top with each grid rebuilt:

===========================================================================  ==========
grid and sources                                                             VDD drop
===========================================================================  ==========
as routed, bumps as single points (sign-off)                                 6.53%
as routed, each bump a 16 um pad on its strap                                4.97%
regular array of 16 um pads, 50 um apart on each rail                        5.08%
M8 and M9 at 2.0 um (their widest) every 12.5 um                             3.49%
the same, M7 every 5.4 um                                                    3.16%
M8 and M9 at 2.0 um every 12.5 um, dense M5 (0.216 um every 0.72 um) over    2.26%
the memories, joined to M6
the same, M7 every 5.4 um                                                    1.87%
the same, memory M5 0.216 um every 0.72 um                                   1.64%
the same, M8 and M9 every 10 um (kept)                                       1.46%
===========================================================================  ==========

That grid (M5 and M6 unchanged, M7 0.544 um every 5.4 um, M8 and M9 2.0 um every 10 um, 2.0 um
being the widest strap the technology allows on M8, and a macro grid of M5 straps of 0.216 um
every 0.72 um over every memory, joined to its M4 pins and to M6) was then signed off on the
routed top, and the drop moved to the partitions:

.. code-block:: text

   fail drop/VDD: 2.5541 % (at most 2), 17.9 mV at u_link3 (344.568, 52.65)
   fail drop/VSS: 2.6906 % (at most 2), 18.8 mV at u_link3 (344.376, 52.647)

The analysis feeds each partition's 22 mW into its M5 pin straps (0.12 um wide) near the
partition's middle, and the current map showed about 1 mA on each of the two nearest straps
over the 2 um to the next M6 crossing, some 9 mV. Bumps moved over the partitions' middles
changed nothing (19.0 mV), which confirmed that the drop lay in the last micrometres of the
pins. M6 now runs every 2.7 um, which halves that distance and doubles the vias onto the
partitions' pins. A macro grid of M6 every 1.08 um over the partitions gave 1.23% in the same
analysis but would take most of M6 over the partitions from the top's signals, and was not
kept.

=========================================  ==========  ==========
sign-off on the routed top                 VDD         VSS
=========================================  ==========  ==========
first grid, single-point bumps             6.53%       4.83%
upper grid and memory M5 as above, pads    2.55%       2.69%
the same, M6 every 2.7 um (kept)           1.18%       1.24%
=========================================  ==========  ==========

The bump pads stand on M9 straps 50 um apart, every 50 um along them, VSS staggered from VDD
by 25 um. Each pad is written into the sign-off configuration as eight points 2 um apart along
its strap, so that the analysis feeds the strap over the pad's 16 um and not at one point. The
worst points are now a clock buffer beside host3's descriptor queue (VDD, 8.3 mV) and the
trunk's root (VSS, 8.7 mV). The memories' power is the specification's figure (2.5 and 1.5 mW),
so these drops are estimates.
