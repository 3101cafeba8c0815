link_port: first clock tree and route
=====================================

The placed partition (FIFO depth 16) was taken through the clock tree, global and detailed
routing, filler and the GDS merge, and then through sign-off's logic, timing, layout and LVS
checks.

Clock tree. The three trees were built with SLVT buffers, a skew bound of 40 ps and a 50 ps
slew aim. The three SRAM clock pins were taken off the core clock before the tree was built and
each SRAM then got a buffer of its own beside its pins, driven from the net above the nearest
ungated leaf, so that it is clocked with the registers around it. The constraints were read again
with the tree in place, and setup and hold were repaired at the slow and fast corners with 25 ps
of setup and 10 ps of hold in hand. Global routing on M2 to M5 ended with no overflow (20% of M4,
the fullest layer), and the detailed route ended with no violation.

Sign-off failed two checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 86 ports meet logic with no buffer or pad between: cfg_replay_timeout[0], ...
   FAIL  slack        45 of 48 items passed
           fail hold/shift/SS: -0.0083 ns (at least 0), rx_data[32] to u_rx_front_end.data_held[32]$_DFF_P_/D; 65 of 7283 endpoints miss
           fail hold/shift/FF: -0.015668 ns (at least 0), rx_data[47] to u_rx_front_end.data_held[47]$_DFF_P_/D; 66 of 7283 endpoints miss

Diagnosis. The placement buffered only the ports whose wires needed it, so 86 ports reached
logic directly. The hold misses are the link inputs in the shift mode: there every input may
change from 0 ps, while the functional constraints, which the flow repairs against, let the
link inputs change only from 60 ps. The functional hold at the same corners passed (+10 ps).

Fix. The placement now puts a buffer on every port that switches (clock ports get theirs from
the tree). The clock tree and global route stages repair against the functional constraints
with scan_en left free and the link inputs' earliest change moved to 0 ps, which covers the
shift mode's hold as well (``flow/link_port/repair_modes.tcl``). The rerun passed every check of
the four groups; its figures are in the record of the routed sign-off.

=================================  =========  =======
figure (sign-off)                  first run  rerun
=================================  =========  =======
setup slack, SS (ps)               57.4       75.9
hold slack, functional, FF (ps)    10.3       8.0
hold slack, shift, FF (ps)         -15.7      8.0
ports without a buffer             86         0
core clock mean arrival, SS (ps)   115.7      110.7
clock skew (ps)                    11.3       14.3
clock pin slew, TT (ps)            33.6       35.4
placed cells                       15,644     15,633
utilisation                        60.7%      60.5%
=================================  =========  =======
