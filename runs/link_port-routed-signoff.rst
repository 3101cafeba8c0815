link_port: routed partition and its sign-off
============================================

This run took the partition from its placement through the clock tree, global and detailed
routing, filler, the GDS merge and the views for the top, with the fixes of the first route (a
buffer on every port, shift-mode hold repaired in the flow), and then ran the whole sign-off on
it, both modes at the slow, typical and fast corners. The flow repeats exactly: a rebuild from
the RTL into an empty folder gave the same routed DEF and netlist.

Flow. Placement buffered 157 inputs and 140 outputs. The clock tree stage built the three trees,
hung the SRAMs on the core clock's register tree and repaired with 564 hold buffers; the global
route stage added 140 more for hold. Global routing on M2 to M5 ended with no overflow, the
fullest layer being M4 at 20%, and the detailed route ended with no violation. The flow's own
timing after extraction, at the slow corner for setup and the fast for hold, in ps:

=====================  =========  =========  ========
endpoints              setup WNS  setup TNS  hold WNS
=====================  =========  =========  ========
core_clk registers     71.2       0.0        10.8
rx_clk registers       77.6       0.0        9.0
tx_clk registers       88.3       0.0        12.8
output ports           128.3      0.0        26.1
=====================  =========  =========  ========

Clock trees at the slow corner with the 5% derates (earliest and latest register, so the spread
holds the derates too), in ps:

========  ==========  =========================  ======
clock     insertion   target                     spread
========  ==========  =========================  ======
core_clk  93 to 133   at most 280, skew 60       40
rx_clk    95 to 125   at most 280, skew 80       30
tx_clk    97 to 126   at most 280, skew 80       29
========  ==========  =========================  ======

Sign-off. Every check passed but mutants, which is open:

.. code-block:: text

   PASS  slack        48 of 48 items passed
           pass setup/func/SS: 0.07588 ns (at least 0), u_tx_link_control.window_seq[1]$_SDFF_PP0_/QN to u_tx_fifo.memory[14][22]$_DFFE_PP_/D
           pass hold/func/FF: 0.007989 ns (at least 0), scan_in[0] to u_rx_fifo.memory[9][34]$_DFFE_PP_/SI
   PASS  clocks       22 of 22 items passed
           pass slew/func/TT: 35.39 ps (at most 60), u_tx_fifo.memory[5][12]$_DFFE_PP_/CLK; 0 of 3508 pins over
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.32686 % (at most 1), 2.29 mV at u_rx_queue.u_queue_ram.u_ram (5.26, 18.048)
   PASS  drc          3 of 3 items passed
           note: 10518 markers lie in 12 rules that stock blocks break too, and are not judged
   FAIL  mutants      0 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
           fail control: 65 % (at least 70), 13 of 20 caught
   SIGNOFF OPEN link_port (not signed off): 26 passed; open: mutants

The mutant survivors are in the testbench's reach, not the layout's; both items stand in
signoff/pending with their figures. The run took 14.5 minutes with four cores. Its figures are
in runs/signoff.csv.

==================================  ========
figure (sign-off)                   value
==================================  ========
setup slack, SS (ps)                75.9
hold slack, FF (ps)                 8.0
mean core clock arrival, SS (ps)    110.7
clock skew (ps)                     14.3
port register skew (ps)             3.4
clock pin slew, TT (ps)             35.4
placed cells                        15,633
cell area (um2, without SRAMs)      2,556
utilisation                         60.5%
SLVT share of cells                 8.2%
wire length (um)                    82,108
power, workload (mW)                22.2
static drop (% of supply)           0.33
router and DRC violations           0
==================================  ========

Checked only by the deck's sample: the DRC deck ran on 36 of the die's 90 windows of 10 um. The
SRAMs have no layout, so drc and lvs take them as their LEF pins.
