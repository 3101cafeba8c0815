Scan chains ordered along the clock tree
========================================

The release 1.0 top stitched its chains by location in 10 um strips across the whole top,
so that consecutive flops hung on different leaves, gated subtrees and regions. Its routed
top carried 3,640 hold buffers at scan inputs, 42% of its 8,613. The clock stage now orders
the chains again once the trees are built (``flow/common/scan_order.tcl``): each chain takes
the flops of one clock region subtree by subtree and leaf by leaf, nearest first, and a
DLLx1 lockup latch on the clock of a region's last flop carries a chain into the next
region. The top's core_clk chains pass five latches. The partition's chains each stay on one
clock and need none.

Two builds were made from the release build's placed databases. Run ``scan-order-top``
reordered the top alone on the release partition views. Run ``scan-order`` reordered both
levels and rebuilt the top from synthesis on the new partition views. Hold buffers are
counted by ``make cardston_nic-hold-buffers`` and ``make link_port-hold-buffers``, with scan
inputs (SI) as their own class.

==============================  =================  =================  =================
figure                          release 1.0        scan-order-top     scan-order
==============================  =================  =================  =================
top hold buffers, clock stage   4,549 (SI 1,597)   2,789 (SI 19)      3,074 (SI 16)
top, global routes              6,022 (SI 2,360)   3,423 (SI 40)      3,846 (SI 31)
top, routed (eco)               8,613 (SI 3,640)   4,581 (SI 161)     5,157 (SI 198)
top setup, hold at the clock    +77.6, +10.0 ps    +79.6, +10.0 ps    +48.4, +10.0 ps
stage
top setup, hold, global routes  +94.6, +10.0 ps    +100.0, +10.2 ps   +42.9, +10.1 ps
top setup, hold, routed         +91.7, +10.4 ps    +88.2, +12.2 ps    +32.9, +12.6 ps
top router violations (eco)     0                  0                  45
link_port hold buffers, routed  699 (SI 44)        as release         651 (SI 6)
link_port setup, hold, routed   +50.8, +7.4 ps     as release         +75.0, +4.9 ps
==============================  =================  =================  =================

In ``scan-order-top`` flat timing passed in both modes at both corners (core_clk +63.9 ps
setup at the slow corner, +10.3 ps hold at the fast one), the shift simulation passed all 21
chains, the four-state netlist simulation passed, and the floorplan check found nothing on
the placed or the routed top.

In ``scan-order`` the eco stage left 45 router violations (shorts and spacing on M6 and V6
near the notch's inner corner, on repair buffer nets), so the top was not extracted and no
flat timing or shift simulation was run on it. The same netlist and partition views with
the reordering taken out left 47 violations and had +56.3, +109.1 and +74.2 ps of setup at
the three stages, so the unrouted corner comes with the resynthesized top, not with the
chain order. Its worst setup ends (``u_regs.timer[63]`` at global route, host1's
``out_last`` after the eco) are functional paths. Neither build includes the hold repair and
hold cell changes that followed release 1.0.
