link_port: placement with FIFO depth 16
=======================================

The partition's RTL took FIFO depth 16 (the depth nearest the planned size, see the FIFO depth
record) and six crossbar credits, and synthesis now infers clock gates. This run placed it with
the settings of the first placement and is the one the top's early views come from.

Synthesis gave 13,636 cells with 3,508 registers and 100 clock gates, 3,762 um2 with the two
SRAMs. The outline grew with the cells to a core of 78.19 x 90.18 um (die 80.35 x 92.34 um) at
54% at the start; the height stays that of the replay store and its band of rows. Placement
ended at 4,165 um2, 59% of the core, with SLVT on 8.8% of the 15,508 cells. The clock gates'
test enables were tied to scan_en with the flops' scan enables, and the flops behind the gates
joined the chain of their clock port:

=====  ========  =====
chain  clock     flops
=====  ========  =====
0      rx_clk    1,180
1      tx_clk    187
2      core_clk  1,055
3      core_clk  1,056
=====  ========  =====

Slack at the slow corner with scan flops, 5% OCV, 3% setup uncertainty and ideal clocks, in ps:

====================  =========  =========  ========  ================
endpoints             setup WNS  setup TNS  hold WNS  first placement
====================  =========  =========  ========  ================
core_clk registers    115.4      0.0        -8.5      75.7
rx_clk registers      101.9      0.0        13.6      82.1
tx_clk registers      77.4       0.0        2.2       116.1
output ports          161.1      0.0        52.8      149.8
====================  =========  =========  ========  ================

The worst paths are inside the link clock domains: the transmit back end's CRC from the tx
FIFO's output register (``u_tx_fifo.read_data[64]`` to ``u_tx_back_end.crc_state[21]``) and the
receive front end's CRC (``u_rx_front_end.data_held[0]`` to ``u_rx_front_end.crc_state[27]``).
Both meet with 6% or more of the 1,280 ps period to spare before the clock tree. The shift mode
read clean on the same placement (worst setup slack 1,610 ps).

The placed netlist is equivalent to the RTL with scan_en held at 0, the floorplan check found
nothing, and the early sign-off passed. On a copy of the configuration that points at the placed
DEF, sign-off's design, structure, equiv, rtl, crossings, placement, macros and grid checks
passed as well. Views for the top (LEF and one Liberty a corner) were written from this
placement; they carry ideal clocks and are estimates until the partition has a clock tree.
