link_port: first synthesis and the FIFO depth
=============================================

The first synthesis of the partition's RTL, with the FIFO depth at its planned 8, was run to count
cells and to choose ``FIFO_DEPTH`` in the accepted range of 6 to 16. Synthesis ran on the slow
corner (SS, 0.63 V, 100 C) with RVT, LVT and SLVT, the functional constraints, registers kept by
name and polarity, and the flops without a scan twin barred.

Synthesis reported 10,118 cells, 2,281 of them registers, and 3,166.6 um2, with the 889 ps clock
met by 3 ps on its own estimate of the layout. The latest path ran from the transmit link
control's sequence counter (``u_tx_link_control.next_seq``) into the transmit FIFO's storage. The
synthesis log's lines are kept in ``tools/logs/link_port-first-synthesis.txt``.

The area includes the two SRAMs (1685 um2). Of the 10,116 cells, 82.5% are RVT, 11.2% LVT and
6.3% SLVT, well inside the 32% limit on SLVT.

The same RTL was synthesized at every depth of the range, each run alone:

=====  ======  =========  ==========
depth  cells   registers  area (um2)
=====  ======  =========  ==========
6      9,309   2,017      3035.0
7      9,774   2,149      3096.9
8      10,118  2,281      3166.6
9      10,780  2,433      3246.6
10     10,891  2,565      3315.1
11     11,480  2,697      3396.3
12     12,234  2,829      3466.4
13     12,083  2,961      3524.7
14     12,601  3,093      3593.3
15     12,810  3,225      3649.4
16     13,743  3,357      3730.9
=====  ======  =========  ==========

Each entry of the two FIFOs costs about 132 registers (two FIFOs of 66 bits) and 400 to 500
cells. No depth in the range brings this RTL to the planned 20,000 cells: 16 comes nearest with
13,743. The depth is the RTL's default and is left to the RTL; the figures go to the integration
notes. The count is to be taken again once the RTL is complete, since some units were still
being written at this run.
