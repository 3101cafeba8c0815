cardston_nic: first floorplan and placement
===========================================

The top was synthesized on its own, with ``link_port`` as a cell of a timing view, and taken
through floorplan, pins, macro and partition placement, power grid, global placement with scan
stitching, and placement with repair. The partition's layout view and timing view were stand-ins
of the planned partition (90.1 x 92.3 um, pins on the north and south edges, 330 ps inside the
partition on every core-side pin), since no abstract of the placed partition existed yet, so
every timing figure here is an estimate.

The outline is an L drawn as a polygon die. The place-and-route tool cut the rows to the
polygon, tapcell and the grid followed it, and global and detailed placement put no cell in
the notch (``check_placement`` clean, and sign-off's early run found every cell within tap distance).
No blockage over the notch was needed.

The floorplan made 1,204 rows in the polygon (log lines in
``tools/logs/cardston_nic-first-placement.txt``), and the flow's own scripts reported::

   scan: 8781 flops swapped, 1 kept plain
   scan chain 16: 2160 flops ... scan chain 20: 142 flops
   worst slack max -168.29
   tns max -818.59

The only failing paths start at ``u_clock.cfg_rst_n``, a core_clk register that gates the
AXI4-Lite ready and valid outputs, which are budgeted against cfg_clk. It is launched on the
core_clk edge in the middle of a cfg_clk period, so an 890 ps output budget leaves it no time.
This is a fault of the RTL structure, not of placement, and went to the RTL owner. core_clk
met with 140 ps to spare, its worst path from the register block's reset synchronizer to the
read snapshot register.

=================================  =================  =================
figure                             synthesis          after placement
=================================  =================  =================
cells (top alone, no taps)         27,444             33,735
registers                          8,804              8,804
standard-cell area (um2)           5,136              5,700
core_clk setup slack (ps)          (estimate, met)    +140
cfg_clk setup slack (ps)           -310               -168
total negative slack (ps)                             -819
hold slack, ideal clocks (ps)                         +22
global placement overflow                             0.098
run time, floorplan to placement                      17 s
=================================  =================  =================

The box at 54% of the core is 414.2 x 302.9 um with a notch of 210.6 x 148.5 um (25% of the
box). The height follows from three stand-in partitions and two 11.9 um channels on the east
edge, so the box will change with the real partition.

Not checked here: routing, the clock tree, hold with a built tree, shift-mode timing and the
real partition's timing view.
