cardston_nic: cfg_clk_out ahead of the AXI4-Lite registers
==========================================================

The AXI4-Lite master is clocked from ``cfg_clk_out`` and must bring it to its registers at
the mean arrival of cfg_clk at the block's AXI4-Lite registers. On a build of the main
line before this change, ``cfg_clk_out`` left the block after that mean, so the master had
no room for a tree (``make scripts-port-clocks``):

.. code-block:: text

   cfg_clk    AXI4-Lite port registers                   slow         84    288.0    287.1    289.0
   cfg_clk    cfg_clk_out port                           slow          1    306.8    306.8    306.8
   cfg_clk    AXI4-Lite master's insertion               slow     -18.8 ps, at least 100 ps: FAIL
   cfg_clk    AXI4-Lite master's insertion               fast     -11.6 ps, at least 50 ps: FAIL

``cfg_clk_out`` was a sink of cfg_clk's tree, behind a buffer at the west-edge port, and the
cfg_clk registers stood 85.1 ps ahead of their core_clk partners, far inside their 420 ps
insertion target.

In this run ``cfg_clk_out`` leaves ``u_clock.u_cfg_gate`` on a branch of its own, one SLVT
BUFx16f beside the gate that drives the port on M6 and M7 with the trunk's non-default
rule. The cfg_clk registers hang on a root buffer of their own, and the eco stage delays
them behind it on extracted wires to 385 ps from the core_clk pin. Before the eco they
stood at 343.5 ps (sampled mean). The global routes' estimate put cfg_clk's tree about 30
ps later than extraction (clock reports of the global-route and route stages), so the
delay is set only in the eco. Two delay buffers took them to 384.3 ps.

=========================================  ====================  ====================
figure (routed top)                        main before           this run
=========================================  ====================  ====================
master's budget, slow (at least 100 ps)    -18.8 ps              122.5 ps
master's budget, typical                   -14.2 ps              90.3 ps
master's budget, fast (at least 50 ps)     -11.6 ps              72.4 ps
``cfg_clk_out`` at its port, slow / fast   306.8 / 170.6 ps      260.8 / 142.1 ps
cfg_clk insertion from the core_clk pin    292.7 ps              388.1 ps
offset to core_clk partners, slow / fast   -85.1 ps / not read   +13.9 / +11.1 ps
gate outputs (280 +/- 20 ps)               271.4 to 291.0 ps     269.5 to 290.2 ps
insertion to any flop (595 ps)             451.8 ps              438.3 ps
skew across the hierarchy (100 ps)         95.1 ps               79.3 ps
flat setup slow, core_clk / cfg_clk        +29.4 / +168.9 ps     +6.0 / +198.9 ps
flat hold fast, core_clk / cfg_clk         +10.1 / +13.3 ps      +10.1 / +14.8 ps
hold buffers added by the eco              516                   416
router violations                          0                     0
=========================================  ====================  ====================

Partition insertion (122.9 ps), skew within a partition (13.0 ps), link clocks and the
gated share (97.9%) did not change. Flat timing of the shift mode was met and was run on
this run only. The eco stage's worst setup path (+3.0 ps, +28.3 ps before) runs from
``host2_out_ready`` into ``u_host2.u_receive`` through two of the hold buffers that the eco
chose anew, and has no cfg_clk register on it. The flat timing's worst core_clk path was
not listed. Sign-off was not run as a whole on this layout.
