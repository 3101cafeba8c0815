cardston_nic: placement with the placed partition's views
=========================================================

The second top placement took the partition's layout abstract and timing views from the placed
``link_port`` (one session a corner, from its functional constraints without the driving cell).
The partition came out at 80.4 x 92.3 um against the 90.1 x 92.3 um stand-in, so the outline
shrank with it. The views have ideal clocks, and the placed partition is not routed, so the
timing figures below are estimates.

The real views showed a crossing that the stand-in had hidden. ``cfg_link_enable`` leaves a
core_clk register at the top, and inside the partition it also reaches the reset synchronizers of
the rx_clk and tx_clk FIFO sides. The timing view carries that as checks against rx_clk and tx_clk,
so the top timed it as a synchronous path between unrelated clocks, core_clk against
rx_clk0 with no common period, and ``u_link2/cfg_link_enable`` missed by 153.38 ps (the
timing report's lines are in ``tools/logs/cardston_nic-placed-partition-views.txt``).

Both SDCs now bound it with ``set_max_delay -ignore_clock_latency`` of one core period (one shift
period in shift mode) from core_clk through the partitions' ``cfg_link_enable`` pins to the link
clocks, with ``set_false_path -hold`` on the same paths. The flow's endpoint check was also made to
count, as sign-off does, endpoints that only a ``set_max_delay`` times (the partitions' reset pins)
and the forwarded clock's port.

A trial without timing-driven global placement used about 1,500 fewer buffers but left core_clk with
83 ps instead of 203 ps, so timing-driven placement stays.

=======================================  ===============  ===============
figure                                   stand-in views   placed views
=======================================  ===============  ===============
partition (um)                           90.1 x 92.3      80.4 x 92.3
box (um)                                 414.2 x 302.9    384.5 x 302.9
notch (um)                               210.6 x 148.5    190.6 x 152.3
core area (um2), utilization             92,653, 54.8%    85,967, 54.9%
top cells after placement (no taps)      33,735           39,862
core_clk setup slack (ps)                +140             +203
cfg_clk setup slack (ps)                 -168             -192
total negative slack (ps)                -819             -905
hold slack, ideal clocks (ps)            +22              +7
shift mode setup, hold (ps)                               +3340, +7
floorplan to placement, 4 threads (s)    17               26
=======================================  ===============  ===============

Clock control was then fenced into a 40 x 24 um box at the notch's inner corner, where core_clk
enters (an inclusive region for the ``u_clock`` cells). Unfenced, the placer had pulled the divider,
the enable flops and three of the gates some 100 um west, towards the register block. In the fence
core_clk keeps 151 ps. The AXI4-Lite outputs lose another 119 ps, since ``u_clock.cfg_rst_n`` now
sits at the corner, 190 um from the west edge; that path waits on the RTL in either case.

==============================  ===============  ===============
figure                          unfenced         fenced
==============================  ===============  ===============
core_clk setup slack (ps)       +203             +151
cfg_clk setup slack (ps)        -192             -311
total negative slack (ps)       -905             -1,541
hold slack, ideal clocks (ps)   +7               +23
shift mode setup (ps)           +3,340           +3,305
==============================  ===============  ===============

The only failing paths are still those from ``u_clock.cfg_rst_n`` to the AXI4-Lite outputs,
which wait on the RTL. Not checked: routing, the clock tree, hold with a built tree, and the
partition's routed views.
